Release run 12: release 2.1
===========================

Release 2.1 is release 2.0 with one metal-only change on the top, which the
new SRAM read window check asked for, and with tests of the cases that release
2.0 left untested. Two clones of commit ``ce723c5`` with empty build folders
ran side by side at 8 threads: build I with ``make signoff``, build J with
``make bank-final top-eco top-metal-eco handoff-views``. Neither checkout
moved while its flow ran.

Build I: make signoff
---------------------

Every step passed but two:

::

    FAIL  signoff-top
    FAIL  clock-checks
    make signoff: failed: signoff-top clock-checks

- ``signoff-top`` (``signoff/kempten_am_metal.toml``) passed 33 groups and
  failed ``rebuilt`` alone: the top's Liberty and SDC views had changed with
  the metal-only change, and ``views/`` still held release 2.0's. They were
  renewed from build I in ``2b0dd04``. ``frozen`` passed with no cell added,
  removed, resized or moved, and counted 164 nets rerouted. ``record``
  passed 22 of 22 items against release 2.0's record, so no figure moved
  beyond its tolerance and the record was not written again.
- ``clock-checks`` failed on the plan's port register skew alone (0.469 ns
  at ss, ``signoff/pending``), as in release 2.0.
- ``signoff-bank``: SIGNOFF PASS, 29 groups (setup +0.070 ns, hold
  +0.037 ns), on a bank identical to release 2.0's.

The new steps of ``make signoff``:

::

    spare_check: passed            (top: info  used: spare_18_clock_buf (inputs on clock_trunk_408919), FIGURE spare_used 1)
    PARITY PASS 17 cases, clk cycle 21737        (parity-netlist, final netlists of both levels)
    FIGURE sram_window_margin_ss_100C_1v60_ns 0.248
    FIGURE sram_window_margin_ff_n40C_1v95_ns 0.630
    sram_window: every SRAM clock pin lies within its window

The golden copy's ``clk0`` now leads ``u_config.gold_read[21]_reg`` by
0.954 ns at ss against a bound of 1.112 ns (margin +0.251 ns, -0.044 ns on
release 2.0); the least margin at ss is the candidate table's ``clk0``
(+0.248 ns), which the change does not touch.

Figures
-------

================================== ============== ==============
Figure                             Release 2.0    Release 2.1
                                   (run 11, A)    (run 12, I)
================================== ============== ==============
Top setup / hold, sign-off         +0.079 / 0.078 +0.076 / 0.077
Top port skew, clock pin slew (tt) 0.342 / 147 ps 0.342 / 147 ps
Flat setup / hold at ss            +0.079 / 0.337 +0.076 / 0.337
Flat hold at ff                    +0.037         +0.037
Clock insertion, flat, ss          4.809 ns       4.809 ns
Bank budgets (u_bank1)             +0.224 ns      +0.223 ns
Port skew, top to bank, ss / ff    0.470 / 0.137  0.469 / 0.137
SRAM read window, ss / ff          -0.044 / 0.525 +0.248 / 0.630
Idle over workload                 0.131          0.131
Top wire length                    1.3051e+06 um  1.3052e+06 um
Mutants, all / control             100% / 90%     100% / 90%
================================== ============== ==============

Release 2.0's window figures come from ``make sram-window``'s script on
build A of release run 11; the check did not exist when that run was made.

Repeatability
-------------

Builds I and J gave the same 144 files byte for byte: every stage database,
DEF, netlist, SPEF and GDS of both levels (a GDS compared shape by shape),
the stage sums, the metal-only stage's outputs and the hand-off views. Build
I against build A of release run 11 (``runs/release_run_11.rst``): every
database, DEF, netlist, SPEF and GDS of both levels up to and including the
top's ``7_eco`` is the same, so the flow changes of this release (the named
congestion reports, the ECO's report at the bank pins, the SDC's reset
comment) moved nothing. What differs:

- the stage sums (``*.inputs``), since the content of their scripts and of
  the functional SDC changed;
- the bank's latency table, in its header line alone, which now names the
  clock edge it was timed with (``clock edge 0.245 ns``);
- the top's hand-off views, netlist and SPEF, which now come from
  ``8_metal_eco``.

No congestion report was written outside the build folder; the top's ECO
wrote six into ``build/kempten_am/reports``.

Release bars and hand-off
-------------------------

With ``views/`` renewed from build I (``2b0dd04``), build I's checkout was
moved to that commit, whose other changes since ``ce723c5`` are tests and
documents, and the release bars were run on build I, one level after the
other. A first try ran them side by side and the top's ``lvs`` found the
bank's sign-off folder emptied by the bank's own run (``inside/am_bank:
nothing shows that this macro is clean``); it was stopped and run again
after the bank's.

::

    signoff run signoff/am_bank.toml -j 4 --release
    SIGNOFF PASS am_bank: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    signoff run signoff/kempten_am_metal.toml -j 8 --release
    PASS  frozen       4 of 4 items passed
    PASS  rebuilt      12 of 12 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS kempten_am: 34 passed
    make handoff
    pass: read-back of the am_bank views
    pass: am_bank read-back within the record's tolerance of the sign-off run
    pass: read-back of the kempten_am views
    pass: kempten_am read-back within the record's tolerance of the sign-off run

``frozen`` counted no cell added, removed, resized or moved and 164 nets
rerouted. The full outputs are in ``runs/kempten_am_signoff.txt`` and
``runs/am_bank_signoff.txt``.

Build K: make signoff at the final views
----------------------------------------

A third clone, at ``9125046`` with ``views/`` renewed, ran ``make signoff``
from an empty build folder at 8 threads, alone on the machine:

::

    SIGNOFF PASS am_bank: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS kempten_am: 34 passed
    FAIL  clock-checks
    make signoff: failed: clock-checks

``clock-checks`` failed on the plan's port register skew alone (0.469 ns at
ss), and every other figure of the table above came out the same. Its 144
files equal build I's byte for byte, and its hand-off views equal
``views/``.

Pictures
--------

``runs/kempten_am_metal_eco_01.png`` is build I's final top (metal 2 to 5).
``runs/kempten_am_metal_change_01.png`` shows only the shapes of li1 to met5
that differ between build I's ``7_eco.gds`` and ``8_metal_eco.gds`` in the
window from 2,150 to 2,550 um by 400 to 1,400 um, drawn by
``scripts/change_picture.py`` (li1 6, met1 228, met2 177, met3 41, met4 13,
met5 0 shapes). The trunk's old route runs up the east side at about
2,420 um and its new one up the west side at about 2,300 um, with the
neighbouring nets that the router moved along both.

What was not run
----------------

- ``make proofs`` ran once, from the working checkout at ``7884699``'s
  files, outside this build: every proof passed (about 42 minutes at 2
  threads). It is not a step of ``make signoff``.
- ``make mutant-tests`` and ``make parity`` ran in CI (``f2223f4``), not in
  this build.
- The release's figures hold at 8 threads on this machine; other thread
  counts give other layouts.
