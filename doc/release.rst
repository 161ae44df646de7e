Releases of kempten-am
======================

Release 2.4 is the design that the current commit holds. It is release 2.3
(commit ``b80af54``) with both layouts rebuilt, and release 2.3 stays
buildable at its commit, as does release 2.2 (``2d33efe``). Release 2.1
(``f0fd5c6``), 2.0 (``1c5dfc7``), 1.4 (``afb0900``) and 1.3 (``e135c1e``)
stay buildable as they are. A release is the RTL, the constraints, the flow that
builds both levels from the RTL, the sign-off configurations, the project's
own checks and the documents. Views and layouts are built, not committed;
``make signoff`` builds them from a clean checkout, and ``make handoff``
writes the views that chip integration takes. The small hand-off views of
release 2.4's build are committed under ``views/``.

Contents
--------

============================== ===============================================
Item                           Where
============================== ===============================================
RTL, ``ROADS`` = 64            ``rtl/`` (release 2.1's) with the patch
                               ``eco/held_mark.patch``, applied by
                               ``make eco-rtl``
Testbench and model            ``tb/``, ``model/``, with the reset mark
Constraints, both modes        ``constraints/``
Flow, both levels              ``flow/``, ``Makefile``; spare cells in
                               ``flow/common/spares.tcl``, the routing grid in
                               ``flow/common/gcell_grid.tcl``, the metal-only
                               change in ``flow/kempten_am/metal_eco.tcl``,
                               the functional ECO in
                               ``flow/kempten_am/func_eco.tcl``
Sign-off configuration         ``signoff/``: ``kempten_am_eco.toml`` for
                               the top's final stage (``9_func_eco``),
                               ``kempten_am_metal.toml`` for
                               ``8_metal_eco`` and ``kempten_am.toml`` for
                               ``7_eco`` against ``rtl/``,
                               ``am_bank.toml``; the locked limits are
                               copied unchanged
Own checks and their self-test ``scripts/``, ``make check-selftest``,
                               ``make gate-enable-selftest``,
                               ``make spare-selftest``,
                               ``make antenna-gds-selftest``,
                               ``make pin-purpose-selftest``
Tests beside the bench         ``tests/parity``, ``tests/mutants``,
                               ``tests/proofs``: ``make parity``,
                               ``make mutant-tests``, ``make proofs``
Hand-off views                 ``views/`` (LEF, Liberty, SDC), ``make handoff``
                               for the rest (Integration notes, Hand-off
                               views)
Specification                  Interface of kempten_am, kempten-am plan, bus
                               plan, integration notes, design review
============================== ===============================================

Release 2.4
-----------

Release 2.4 is release 2.3 with both layouts rebuilt. The RTL, the patch and
the constraints are release 2.3's.

- The bank's GDS is streamed with the kit's layer map, so each block pin
  lies on its metal's drawing purpose too; ``make pin-purpose`` runs the
  kit's pin_label_purposes_overlapping_drawing deck on both final GDS as a
  step of ``make signoff``, and its self-test runs in CI (design review,
  W4; ``runs/pin_purpose_01.rst``).
- The bank's final stage balances its port registers against their own
  median (W5; ``runs/bank_port_skew_01.rst``).
- The top's copy of the bank abstract gives each input the gate area behind
  it less the share of the antenna rule that the bank's own metal takes,
  with no credit for the bank's diodes (W6; ``runs/antenna_02.rst``).
- The ECO's last round mends every clock net over the tt slew limit (W7),
  and the functional ECO feeds new loads of a distant start register
  through a buffer beside it (W8).

Release run 15 (``runs/release_run_15.rst``) made three builds. Build A
failed the GDS antenna check on one net into a bank pin; build B was a
trial of the bank's port tables at the top's 0.30 ns clock edge, set back
afterwards; build C at ``fb5f799`` failed the top's ``electrical`` on a net
that the functional ECO lengthened, and with ``9_func_eco`` and the views
built again at ``06d1a6f`` it passed ``make signoff`` whole: SIGNOFF PASS
for the bank (29 groups, bank_signoff_30) and the top (34 groups,
top_signoff_30), and every own check, ``antenna-gds``, ``pin-purpose`` and
``clock-checks`` included (project_checks_23). Its views are committed
under ``views/``. ``make handoff`` was not run, and no second build from an
empty folder was made.

Release 2.3
-----------

Release 2.3 is release 2.2 with its layouts rebuilt on a corrected view of
the antenna diode (design review, W1 to W3). The RTL, the patch, the
constraints and the three ECO stages are release 2.2's; the ECO stages ran
again on the new starts.

- Release 2.2 passed the router's antenna check and sign-off's, yet its
  streamed GDS broke the kit's antenna rule on 6 bank nets and 25 top nets.
  The kit's LEF gives the antenna diode a gate area, so every diode that
  the repair added was counted as a gate. The flow now reads a copy of the
  cell LEF in which the diode has diffusion only, and both levels were
  rebuilt from the floorplan on it (``runs/antenna_01.rst``).
- Antenna rounds after detailed routing go up to four; the top's diodes are
  legalized again after the repair; the bank's final stage makes a leaf one
  size smaller when all its registers stand 0.25 ns early, and repairs setup
  by sizing in its rounds.
- The metal-only change takes spare group 18's first inverter as a load on
  the trunk, since the tie net no longer has a diode to move (the plan,
  Release 2.1: the golden copy's port-0 clock).
- ``make antenna-gds`` measures the rule on both streamed layouts with the
  SRAMs' and banks' contents, as a step of ``make signoff``; its self-test
  runs in CI.

Both levels were built from an empty folder at ``a0830b1`` through
``7_eco``, and ``8_metal_eco`` and ``9_func_eco`` again at ``2c39920``; the
views were renewed at ``8d578d4``. On that build ``make signoff`` at 8
threads (release run 14) gave SIGNOFF PASS for the bank (29 groups,
bank_signoff_28), 33 passing groups for the top with ``record`` failing
alone on the cell area that the added diodes raise (top_signoff_25), no net
over the antenna limit on either streamed layout, and every project check
but ``clock-checks``, on the plan's port register skew (0.229 ns top to bank
and 0.274 ns bank to bank at ss, ``signoff/pending``; project_checks_20).
The top's record was written again (top_signoff_26), after which ``make
signoff-top`` gave SIGNOFF PASS with 34 groups (top_signoff_27), and ``make
handoff`` read both levels back (handoff_12). No second build from an empty
folder was made for release 2.3.

Release 2.2
-----------

Release 2.2 is release 2.1 with the golden copy's reset mark as a
functional ECO on the top (design review, V1).

- A core reset between the two frames of a golden pair, or early in the odd
  word's frame, dropped the held even word on release 2.1, and the odd word
  was stored alone with 0x01. The reset mark (interface note, Golden copy)
  makes such an odd write store nothing and end with 0x07, so the road keeps
  both old words and the host writes the pair again.
- The change is ``eco/held_mark.patch`` on release 2.1's RTL, and
  ``9_func_eco`` adds it to release 2.1's final top with one register and
  16 gates (the plan, Functional ECO; ``runs/top_func_eco_03.rst``).
  ``signoff/kempten_am_eco.toml`` keeps ports, pins, pin order, outline and
  placement against release 2.1's final database.
- The bench's ``reset_transfer`` ends with the sweep ``reset_pair``, which
  fails on release 2.1's RTL; the bench's model keeps a held word across an
  odd write of another road, as the RTL does (V2 to V4).
- The interface and integration notes give thirteen rules that release 2.1
  left out or stated wrongly, and the integration notes give release 2.2's
  clock, supply and power figures.

The bank and release 2.1's top through ``8_metal_eco`` were rebuilt from an
empty folder at ``f0fd5c6``. On that build, at ``c2d2406`` with the views
renewed (``7a3fe2c``), both levels gave SIGNOFF PASS (``am_bank`` 29 groups,
bank_signoff_27; ``kempten_am`` 34, top_signoff_24), and every project
check passed but ``clock-checks``, on the plan's port register skew alone
(0.469 ns at ss, ``signoff/pending``), and ``make handoff`` read both
levels back (``runs/top_func_eco_03.rst``). A second build, ``make
signoff`` in a fresh clone with an empty folder at ``79f9403``, gave the same
databases, netlists and layouts through ``9_func_eco`` and the views
committed at ``7a3fe2c``; there the top failed ``rebuilt`` alone, on the
views that commit still held.

Release 2.1
-----------

Release 2.1 is release 2.0 with one metal-only change on the top and the
tests and checks that found it. Its RTL, constraints and bank are release
2.0's, and its top is release 2.0's final database (``7_eco``), rebuilt
byte for byte, with one more stage (``8_metal_eco``).

- ``make sram-window`` holds every SRAM clock pin against the registers
  that take its ``dout``, at ss and ff with the derates and the common
  path's credit (the plan, SRAM read window; design review, G3). Release
  2.0 misses the window at the golden copy's ``clk0`` by 0.044 ns at ss
  (``u_config.gold_read[21]_reg``).
- The metal-only change puts the clock buffer of spare group 18 in front of
  the tap that drives that pin, and moves the antenna diode beside the
  buffer's input from the group's tie net to the trunk net with it. No cell
  is added, removed, resized or moved (the plan, Release 2.1;
  ``runs/top_metal_eco_01.rst``). Its sign-off configuration,
  ``signoff/kempten_am_metal.toml``, keeps ``base_layers``, ``pins``,
  ``pin_order`` and ``outline`` against release 2.0's final database.
- Tests of release 2.0's untested cases: ``make parity`` (bad-parity bank
  returns, at RTL and on the final netlists), ``make mutant-tests`` (mutant
  100 and the pass gate's reset term), ``make proofs`` (every proof, the
  two that crashed brought to the synchronous resets). The spare check
  counts a used spare as used.
- Flow: every global route names its congestion report in the level's
  reports folder, which ends the stray files in the checkout; the ECO's
  last round reports the registers at the bank pins against their windows
  on the final extraction (``runs/top_port_skew_trace_02.rst``); the
  functional SDC's reset comment describes release 2.0's synchronizers.

Release run 12 built release 2.1 twice from empty folders at ``ce723c5``
(``runs/release_run_12.rst``), and the two builds gave the same 144 files,
with every database, DEF, netlist, SPEF and GDS up to release 2.0's final top
equal to release run 11's. In ``make signoff`` the bank passed, the top
failed ``rebuilt`` alone until ``views/`` was renewed (``2b0dd04``), and every
project check passed but ``clock-checks``, on the plan's port register skew
alone (0.469 ns at ss, ``signoff/pending``). ``signoff run --release`` then
gave SIGNOFF PASS on both levels (``am_bank`` 29 groups, ``kempten_am`` 34),
and ``make handoff`` read both levels back. A third build from an empty
folder at ``9125046``, with the renewed views, gave SIGNOFF PASS on both
levels in ``make signoff`` itself and the same files as the first. The SRAM
read window holds at every pin (least margin +0.248 ns at ss, +0.630 ns at
ff).

Release 2.0
-----------

Release 2.0 is the base of the block's next revision: the same function as
release 1.4, built from the RTL at both levels, with spare cells for
metal-only changes and a top clock tree whose insertion delay holds by
design (4.809 ns at ss on the final flat layout, 5.894 ns in release 1.4).

- ``rtl/`` is release 1.3's RTL with release 1.4's ``eco/reset.patch``
  applied and nothing else; it equals the output of release 1.4's
  ``make eco-rtl`` at ``afb0900`` (``diff -r``, no difference). The top is
  built from it, so the functional ECO stage, its sign-off configuration and
  the patch are gone. The function is release 1.4's.
- Spare cells at both levels: groups of 13 cells (two registers with
  asynchronous reset, a scan register, a clock gate, a clock buffer, two
  inverters, NAND, NOR, and-or-invert, mux, buffer and a tie cell) on a
  lattice over the core, tied low and FIRM (the plan, Spare cells).
  ``make spare-check`` reads each final database.
- The top's clock tree: a tap for each region of a 6 x 3 lattice and each
  root net, a trunk of clkbuf_16 from the gate block beside the pin, the
  tree builder below the taps only, and three root buffers (the plan, Top
  tree and balance). The ECO's last round no longer relays late registers,
  and no load estimate stands on a routed net.
- The routing grid that the detailed router reads keeps its lines off every
  signal pin (``runs/routing_grid_01.rst``), and the stage sums read a GDS
  without its dates (``runs/content_sums_01.rst``).

On build A of release run 11, ``signoff run --release`` gave SIGNOFF PASS on
both levels at ``741b4aa`` (``am_bank`` 29 groups, ``kempten_am`` 33), after
``--record`` had written both levels' figures. The project's checks pass but
for the plan's port register skew (0.470 ns at ss against the plan's 0.2 ns,
``signoff/pending``). Two more builds from empty folders at ``1d85d69`` gave
the same databases, DEF, netlists, SPEF, GDS and views as build A, byte for
byte. Release 1.4's commit ``afb0900`` stays buildable as it is, with its
functional ECO.

Release 1.4
-----------

Release 1.4 keeps release 1.3's RTL and bank and changes the top:

- Every clock gate's enable now changes only just after a rising edge of its
  clock (the kempten-am plan, Gate enables at reset; design review, G10). The
  core reset synchronizer's second stage has no clear, so the core reset acts
  from the first edge after the pin falls; 119 registers that reach a gate
  enable, or the candidate outputs, reset synchronously; five synchronizer
  stages keep no reset (that second stage and both stages of the ring
  request's and the ring alive flag's synchronizers); ``bank_rst_n``
  samples the core reset; the pass gate and the candidate's output gate
  open in reset. The ring reset keeps
  its asynchronous assertion (K8). The change is a patch in ``eco/`` and
  reaches the layout as a functional ECO on the top's routed start, which
  keeps every start cell in place (the plan, Functional ECO).
- ``make gate-enable-check`` finds a gate enable with a path from a reset or
  a port that passes no register of the gate's clock. It reports 88 findings
  on 55 of the 332 gates of release 1.3 and none on release 1.4.
- The top's flow repeats exactly: its objects are ordered by name, not by
  the timer's handles, and two builds give identical databases, netlists,
  SPEF, GDS shapes and hand-off views through the functional ECO
  (``runs/top_repro_02.rst``, ``runs/release_run_08.rst``). The floorplan
  keeps every macro's pins off the global routing grid, which removed the
  DRT-1231 stop on the golden copy's pins (``runs/top_drt1231_trace_01.rst``);
  it moves the bank block up two rows. The ECO's balance measures the
  bank-pin registers as the flat check does
  (``runs/top_port_skew_trace_01.rst``), and its last round holds the clock
  pins within the slew limit at tt.
- The small hand-off views of both levels are committed under ``views/``,
  and the top's sign-off compares every rebuild with them.

- The ECO's last round holds the clock's insertion delay under the
  specification's 6.0 ns: a group of registers later than 5.8 ns at ss gets
  a relay of clkbuf_16 stages, clear of the macros and the channels, from an
  earlier net of its tree (5.894 ns flat, 6.428 ns in release run 08). It
  also moves an antenna diode left over the slew limit on a long net to the
  net of the gate that it guards, and repairs setup against the banks'
  output budgets. The functional ECO puts a reset gate beside its data net's
  driver where that stands within 30 um of the flop, uses buf_8 slew
  buffers and reports the bank budgets (the plan, Top tree and balance,
  Functional ECO; ``runs/top_eco_relay_01.rst``).

Release run 08 (``runs/release_run_08.rst``) failed the top's ``electrical``
on one net and two project checks (insertion delay, bank budgets). Release
run 09 (``runs/release_run_09.rst``) gave SIGNOFF PASS for the bank and for
the final top with its record renewed, and ``signoff run --release`` at ``a0ff4db`` gave SIGNOFF PASS on both levels; every project check
that passed in release 1.3 passes, and the plan's port register skew stays
open in ``signoff/pending``, as in release 1.3. Two builds from empty folders
gave identical layouts and views.

Release run 10 (``runs/release_run_10.rst``) built release 1.4 twice more,
each from an empty folder at one commit (``afb0900``) to the end, where
release run 09's two builds had been carried across the commits that fixed
the last round and the functional ECO. Both builds gave identical
databases, DEF, netlists and SPEF, GDS equal in every shape and views equal
to those committed, each equal to release run 09's. ``make signoff`` in it
gave SIGNOFF PASS for the bank (29 groups), the final top (34 groups,
``record`` within release run 09's figures) and the routed start (31
groups); every project check passed but ``clock-checks``, on the plan's port
register skew alone; ``signoff run --release`` gave SIGNOFF PASS on both
levels and ``make handoff`` read both levels back. No figure moved: ``signoff run
--record`` on the same build wrote a ``runs/signoff.csv`` equal to the one
recorded at ``a0ff4db``.

CI (``.ci/run``, which runs ``make ci``) passed in a fresh clone with an empty
HOME at commit ``f8b2466`` in 613 s; the commits after it change run records
and documents only.


Release 1.3
-----------

Release 1.3 keeps release 1.2's bank, identical, and rebuilds the top for
idle power:

- Six group gates for the top's formerly free registers, the SRAM clock
  pins on group gates, the bitmap gate's enable on the returns' valid bits,
  and the banks' ``first`` only after a crossing with hits (the kempten-am
  plan, Top clock groups, Hit bus). 42 top registers stay free, each listed
  with its reason in the plan.
- Every top clock gate stands in a block beside the root at the ``clk`` pin
  with a subtree of its own (the plan, Top tree and balance).
- The top's ECO runs its last round in a session of its own that reads the
  constraints on the balanced layout, repairs setup there, keeps the
  router's patches, and brings the port registers to sign-off's mean
  (``runs/top_eco_split_01.rst``).
- The idle-to-full power ratio fell from 0.233 to 0.124 (7.00 of 56.40 mW at
  tt; the workload from 59.15 mW), and the flat insertion delay from 5.356
  to 5.246 ns (project_checks_13).

The design review's fourth pass (G1 to G12) covers the changed plan.

Release run
-----------

``make signoff`` ran in a clean clone at 8 threads at commit e135c1e
(``runs/release_run_06.rst``). ``signoff run --record`` then renewed the
top's figures in ``runs/signoff.csv`` (commit 6b06cc8), and
``signoff run --release`` and ``make handoff`` ran on the same build at that
commit, whose flow files equal e135c1e's.

============================ ============================= ====================
Run                          Verdict or figure             Record
============================ ============================= ====================
bank_signoff_20              am_bank SIGNOFF PASS, 29      runs/release_run_06.rst
                             groups passed
top_signoff_17               kempten_am SIGNOFF OPEN, 30   runs/release_run_06.rst
                             groups passed, the record
                             open
top_record_06                ``signoff run --record`` on   runs/release_run_06.rst
                             the top
top_release_bars_04          ``signoff run --release`` on  runs/top_release_bars_04.rst
                             both levels
project_checks_13            flat timing, bank budgets,    runs/release_run_06.rst
                             insertion delay, floorplan
                             figures, latency, scan shift
                             and the idle power ratio
                             pass; port register skew top
                             to bank and bank to bank fail
handoff_06                   every view of both levels     runs/release_run_06.rst
                             built and read back
============================ ============================= ====================

CI (``.ci/run``, which runs ``make ci``) passed in a fresh clone with an empty
HOME at commit 4ba6c87 in 476 s. The commits from e135c1e to it change
documents, run records, the recorded figures and the pending list, and add
and revert the name order of the ECO's port registers
(``runs/top_eco_repeat_01.rst``), so the flow there equals e135c1e's.

Open at release
---------------

Every open item stands in ``signoff/pending`` with its figure, its attempts
and what limits it, and the README lists them with the known weaknesses. In
short: the plan's port register skew, 0.440 ns top to bank and 0.215 ns bank
to bank at ss against 0.2 ns, open since release 1.0; sign-off's own port
register skew passes at both levels. The top's ECO does not repeat itself
exactly from run to run (README, Known weaknesses).

Release 1.2
-----------

Release 1.2 keeps release 1.1's RTL, constraints, bank and top up to the
top's final stage, all identical, and adds to the top's ECO stage:

- The bank's port latency step also writes the latest arrival within each
  output's budget (``am_bank_port_budget.tsv``), and the ECO's second round
  times every bank output as if the bank delivered at that edge and repairs
  the top's paths from it to 0.15 ns of slack (the kempten-am plan, Clock
  gates). The repair upsized five gates of the returns' parity tree and
  swapped the pins of two.
- The u_bank1 return's budget went from -0.110 to +0.183 ns at ss, and the
  bank budgets check passes in all four contexts (project_checks_11).

The root-gated top's first release run
--------------------------------------

After release 1.2 the root-gated top's release run at commit ``fb6ab7e``
(``runs/release_run_05.rst``) failed the top's sign-off (a clock net of the
ECO with a 2.30 ns edge, setup -0.201 ns on the strip gate's enable, port
register skew 2.113 ns, 605 met3 minimum-area misses, the record). Release
1.3 carries the ECO's fixes for all four.

Release 1.2's release run
-------------------------

``make signoff`` and ``make handoff`` ran in a clean clone at 8 threads at
commit cde4e50 (``runs/release_run_04.rst``).

============================ ============================= ====================
Run                          Verdict or figure             Record
============================ ============================= ====================
bank_signoff_18              am_bank SIGNOFF PASS, 29      runs/release_run_04.rst
                             groups passed
top_signoff_15               kempten_am SIGNOFF PASS, 31   runs/release_run_04.rst
                             groups passed
top_release_bars_03          ``signoff run --release`` on  runs/top_release_bars_03.rst
                             both levels
project_checks_11            flat timing, bank budgets,    runs/release_run_04.rst
                             insertion delay, floorplan
                             figures, latency and scan
                             shift pass; port register
                             skew top to bank and bank to
                             bank and the idle power ratio
                             fail
handoff_05                   every view of both levels     runs/release_run_04.rst
                             built and read back
============================ ============================= ====================

CI (``.ci/run``, which runs ``make ci``) passed in a fresh clone with an empty
HOME at the release commit cde4e50 in 404 s, and again at 7bc71b0 in 382 s,
after the commits that add the table of flat slack at the SRAM pins and top
ports to ``make bus-slack`` (e2d54df, 2d3fe5c). The commits after that
change documents, run records and the pending list.

Open at release 1.2
-------------------

Every open item stood in ``signoff/pending`` with its figure, its three
attempts and what limits it, and the README lists them with the known
weaknesses. In short:

- The skew between the top's registers at the bank pins and the banks' port
  registers, 0.649 ns at ss against the plan's 0.2 ns, after three attempts.
  The hit bus registers stand in seven groups 700 to 950 um (Manhattan) from the
  superstrip gate that clocks them, and the buffers that reach them put them
  0.3 to 0.7 ns late. The port registers of two banks stand 0.215 ns apart,
  the spread of the bank's own port registers. Sign-off's own port register
  skew passes at both levels.
- The idle-to-full power ratio, 0.233 against 0.15 after three attempts.
  The best, 0.186, came from clock gates for the top's free registers on a
  layout that did not close.

Release 1.1
-----------

Release 1.1 keeps release 1.0's RTL, constraints, bank and top up to the
top's final stage, all identical, and changes the top's ECO stage:

- The bank's final database gives the clock latency of the port registers
  behind each bank pin (``am_bank_port_latency.tsv``), and the ECO's second
  round balances the top's registers at the bank pins against those
  registers on the routed and extracted layout (the kempten-am plan, Top
  tree and balance). A third round repairs slew, capacitance and hold on the
  routed result.
- The top-to-bank port register skew fell from 0.974 to 0.649 ns at ss and
  the flat insertion delay from 5.649 to 5.356 ns.

Its release run at commit 9719926 (``runs/release_run_03.rst``) gave
SIGNOFF PASS at both levels (bank_signoff_17, top_signoff_13) and
``signoff run --release`` on both (``runs/top_release_bars_02.rst``); its
project checks (project_checks_09) missed the port register skew top to bank
(0.649 ns) and bank to bank (0.215 ns), the u_bank1 ``road_out[54]`` budget
(-0.110 ns) and the idle ratio (0.233).

Release 1.0
-----------

Release 1.0 was the design at commit 1efa2ec, whose release run
(``runs/release_run_02.rst``) gave SIGNOFF PASS at both levels (bank_signoff_16,
top_signoff_12), ``signoff run --release`` on the bank, and project checks
that missed the port register skew top to bank (0.974 ns), the u_bank1
``road_out[54]`` budget (-0.136 ns) and the idle ratio (0.233)
(project_checks_08). ``signoff run --release`` on its top was run later, on
the release run's build, and passed (``runs/top_release_bars_01.rst``).
