Release run 11: release 2.0, first builds
=========================================

Release 2.0 builds both levels from ``rtl/``, which now holds release 1.4's
reset change, with spare cells at both levels, the top's regional taps and
trunk, and the routing grid that keeps its lines off the signal pins.

RTL
---

``rtl/`` was made by applying ``eco/reset.patch`` to release 1.3's RTL. We
compared it with the output of release 1.4's ``make eco-rtl`` in release
run 10's clone at ``afb0900`` (``build/eco/rtl``): ``diff -r`` gives no
difference in any of the 19 files. In a sign-off run of the top's CI groups
on the folded RTL, ``bench`` passed 16 of 16 and ``mutants`` left
survivors 100 and 105 (100% and 90%), as release 1.4's patched RTL did. The
proof ``tests/proofs/config_gate_mutants.sby`` passes both of its tasks
(abc pdr) on the folded RTL, mutant 105's among them.

Builds
------

Two clones of the repository, each with an empty build folder, at 8 threads:
build A ran ``make signoff``, build B ``make bank-final top-eco
handoff-views``. Both started at ``759b5e1`` and built the bank there
(17:45 to 18:15). The top's tree stage then left 20 gate clock pins over the
0.15 ns limit at tt, and both clones moved to ``498ad15`` (three root buffers)
before the top was built again. No input of the bank's stages differs between
the two commits, and the bank stages did not run again. A second make was
started in each folder while the first one's top sub-make was still running,
so both tops were deleted and built again from synthesis at ``498ad15``
(19:08 to 19:47); the banks had been built by one make alone and are the same
in both folders.

======================= ======== ========== =========================
Stage                   am_bank  kempten_am Note
======================= ======== ========== =========================
synthesis to tree stage 1 min    2.5 min
global route            1.5 min  4 min      no overflow on any layer
detailed route          11 min   12 min     0 violations
final stage, ECO rounds 15.5 min 21 min     ECO first rounds and last
======================= ======== ========== =========================

Builds A and B gave the same 133 files byte for byte: every database, DEF,
netlist and SPEF of both levels, the GDS of both levels, every stage's
``.inputs`` (the GDS stages' included) and the 12 hand-off views of
``build/handoff``. The hand-off views are committed in ``views/`` from build A
(``1d85d69``); the LEF views are release 1.4's.

Sign-off of build A
-------------------

``am_bank``: SIGNOFF PASS, 29 groups; setup +0.070 ns and hold +0.037 ns,
port register skew 0.257 ns (limit 0.3), IR drop 0.006%, mutants 96.7% and
75.0%, ``record`` within release 1.4's figures.

``kempten_am``: SIGNOFF FAIL, 31 groups passed; failed ``rebuilt`` and
``record``:

- ``rebuilt``: the committed views were release 1.4's, and 10 of 12 differ
  from the 2.0 build (the two LEF views are the same). They are now renewed
  from this build.
- ``record``: ``wire_length_um: 1.3051e+06, recorded as 1.3356e+06 (within
  2.67e+04)``. The 2.0 top has 2.3% less wire than release 1.4's record.

Every other group passed, among them ``slack`` (setup +0.079 ns, hold
+0.078 ns), ``electrical``, ``clocks`` (clock pin slew 147 ps at tt against
150, port register skew 0.342 ns against 0.5), ``equiv`` and ``rtl`` against
the folded RTL, ``gatesim`` 24 of 24, ``mutants`` 100% and 90%, ``ir``
0.246%, ``drc``, ``lvs``, ``levels`` and ``faults`` (2 of 2: the gate-enable
check on planted netlists and the spare check on a bank with one input
untied).

Project checks of build A
-------------------------

=================================== ======================= ===================
Check                               2.0, build A            release 1.4 (run 10)
=================================== ======================= ===================
flat setup / hold at ss             +0.079 / +0.337 ns      +0.074 / +0.394 ns
flat hold at ff                     +0.037 ns               +0.047 ns
bank budgets, worst                 +0.224 ns (u_bank1)     +0.232 ns
clock insertion at ss, flat         4.809 ns                5.894 ns
top register clocks at ss           2.458 to 4.809 ns
bank register clocks at ss          3.198 to 4.024 ns
idle over workload power, tt        0.131 (7.41 / 56.70 mW) 0.127
idle clock trunk                    2.001 mW                1.859 mW
port register skew, top to bank     0.470 ns (ss)           0.466 ns
port register skew, bank to bank    0.207 ns (ss)           0.213 ns
flat utilization, placed            45.7%                   45.7%
bank utilization, placed            51.0% (spares apart)    51.0%
channels between banks              29.44 and 29.92 um      same
latency and spread                  10 cycles, 0            same
scan shift, gate-enable check       pass, 0 findings        same
spare check                         pass at both levels
=================================== ======================= ===================

``clock-checks`` fails on the plan's port register skew alone, the open row
in ``signoff/pending``. The idle clock trunk (pin buffer, roots, the free
trunk, taps and their trees, the banks' star) costs 0.14 mW more than
release 1.4's.

Spare check: the bank holds 16 groups (208 cells, 1.54% of its standard
cells), every register within 128.6 um of a group; the top 23 groups (299
cells, 2.00%), every register within 296.4 um. Antenna repair put diodes on
some tie nets (up to 20 on one); every spare is FIRM.

Clock tree
----------

The top's tree stage built 51 taps, 95 trunk stages and 48 branch stages;
the balance against the banks put one clkbuf_4 in front of the three roots.
The ECO's first round moved 23 late port registers one stage up (among them
the leaves of the north-west map group, the latest at the tree stage) and
one group of registers at the bank pins; its last round added no stage for
the insertion delay and measured the latest register clock at 4.809 ns at ss,
the flat check's figure. By its own measure 12 clock pins stayed over
0.145 ns of slew at tt; sign-off's worst is 147 ps.

Record
------

With the views renewed (``1d85d69``), ``signoff run
signoff/kempten_am.toml --record`` on build A gave SIGNOFF PASS, 32 groups
(``rebuilt`` 12 of 12), and wrote the top's 20 figures to
``runs/signoff.csv``: setup +0.079 ns, hold +0.078 ns, 161,858 um2 of cells,
72.53 mW, 1,305,138 um of wire. The rows of release 1.4's routed start
(``kempten_am_start``) stay in the file; no configuration reads them now.

The bank's ``signoff run --record`` on the same build gave SIGNOFF PASS (28
groups) and wrote its 19 figures (``1d85d69``).

Release bars and hand-off
-------------------------

With both records committed (``741b4aa``), ``signoff run --release`` on
build A gave SIGNOFF PASS on both levels: ``am_bank`` 29 groups and
``kempten_am`` 33. ``make handoff`` then read both levels' views back:
``am_bank`` setup +0.070 ns and hold +0.337 ns at ss, ``kempten_am`` setup
+0.079 ns and hold +0.349 ns at ss, each equal to its sign-off run.

Builds G and H
--------------

To show the rebuild at one commit throughout, two more clones at ``1d85d69``,
each with an empty build folder, ran ``make bank-final top-eco
handoff-views`` at 8 threads side by side (20:07 to 21:28, beside the release
bars on build A). Neither checkout moved during the run. G and H gave the same
133 files as each other and as build A, byte for byte, and their 12 views
equal those committed in ``views/``. The ten files of ``make handoff`` (the
GDS copies and read-back reports) exist in build A only.

In each of the five clones OpenROAD left one file with a garbled name in the
checkout's root (``\001`` or ``sky130_fd_sc_hd__tapvpwrvgnd_1``), holding
the congestion report of an incremental global route; its name differs from
run to run, and no stage reads it.
