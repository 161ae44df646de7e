Release run 06: release 1.3, the root-gated top
===============================================

``make signoff THREADS=8`` in a fresh clone of commit ``e135c1e`` with an
empty build folder, 2026-12-26 14:48 to 16:31, every step at that commit.
The bank's ``6_final.def`` and the top's ``6_final.def`` came out identical
to those of release run 05 (``runs/release_run_05.rst``); the top's ECO
stage and all after it are new.

Step summary as printed:

::

    ok    bank-final
    ok    top-eco
    ok    signoff-bank
    ok    signoff-top
    ok    scan-shift
    ok    flat-timing
    ok    bank-budgets
    FAIL  clock-checks
    ok    floorplan-figures
    ok    power-ratio
    ok    latency
    make signoff: failed: clock-checks

``clock-checks`` failed on the plan's port register skew alone (below), an
item open since release 1.0; the insertion delay in the same step passed.

Sign-off
--------

- bank_signoff_20, am_bank: SIGNOFF PASS, 29 groups; setup +0.104 ns, hold
  +0.047 ns, port skew 0.252 ns, power 1.236 mW. The bank is identical to
  release 1.2's and to release run 05's.
- top_signoff_17, kempten_am: SIGNOFF OPEN, 30 groups passed; open: the
  record alone (cell area, power and wire length of the root-gated tree
  against release 1.2's record, listed in ``signoff/pending``). Setup
  +0.181 ns at ss (``g_map[2].u_map.csb0_reg`` to the configuration gate's
  enable), hold +0.053 ns at ff, port skew 0.407 ns (0 of 122 port registers
  over 0.5 ns), clock-pin slew 108 ps at tt, no pin over the slew or
  capacitance limit, routing and drc clean, lvs, equivalence, gatesim, the
  bench 16/16, mutants 93.3% and 95.0%, coverage, crossings, IR drop 0.245%.
- top_record_06: ``signoff run --record`` on the same build (its own
  folder) wrote the top's 20 figures to ``runs/signoff.csv``: power
  72.0 mW (99.35 before), cell area 157,001 um2, wire length 1.326 m,
  setup +0.181 ns. The record row then left ``signoff/pending`` (commit
  ``6b06cc8``).

The top's ECO (``7_eco.log``, ``7_eco_last.log``):

- first round: 485 port registers (the ``clk`` scan chains' end registers
  now among them), 18 moved one stage up, 37 stages in front of early
  leaves;
- second round: the balance at the bank pins from 1.555 to 0.181 ns off
  the banks' window (the superstrip gate moved, two subtrees and four
  register groups), bank outputs +0.185 ns from their budget edge;
- last round, in its own session with the SDC read on the balanced layout:
  before it setup -0.140 ns, hold -0.279 ns and six pins over the slew or
  capacitance limit; the map data register at the head of scan chain 16
  taken from +0.593 to +0.092 ns off the mean by a clkbuf_16 beside the
  driver of ``clknet_1_0_0_config_clk`` and a clkbuf_8 beside it; after it
  setup +0.181 ns, hold +0.053 ns, nothing over, the port registers -0.382
  to +0.194 ns from the mean; 1,654 router patches in ``7_eco.def``.

Project checks (project_checks_13)
----------------------------------

==================================== ===================== ==================
Check                                Figure                Verdict
==================================== ===================== ==================
Flat setup / hold, func              +0.181 ns ss; hold    pass
                                     +0.336 ns ss,
                                     +0.047 ns ff
Bank budgets                         u_bank1 +0.166 ns,    pass
                                     u_bank3 +0.410 ns,
                                     west banks +0.447 ns
Clock insertion, flat                5.246 ns at ss,       pass (6.0)
                                     1.971 ns at ff
Port register skew top to bank       0.440 ns ss, 0.148 ns fail (0.2)
                                     ff (``u_cand.bitmap
                                     [253]`` against
                                     u_bank3)
Port register skew bank to bank      0.215 ns ss, 0.101 ns fail (0.2)
                                     ff
Floorplan figures                    flat utilization      pass
                                     45.7%, aspect 1.80,
                                     channels 29.44 and
                                     29.92 um, bank 51.0%
Idle to full power                   0.124 (7.00 / 56.40   pass (0.15)
                                     mW at tt)
Latency                              10 cycles in every    pass
                                     bank, spread 0
Scan shift                           every chain of both   pass
                                     levels
==================================== ===================== ==================

Power by level and group (mW at tt, from the power-ratio step):

::

    level    run          clock sequential combinational    total
    top      idle         2.395      1.497         1.274    5.166
    top      workload     6.906      4.567         4.880   16.353
    u_bank0  idle         0.198      0.142         0.107    0.447
    u_bank0  workload     2.046      2.186         5.719    9.951
    u_bank1  idle         0.198      0.141         0.115    0.454
    u_bank1  workload     2.108      2.251         5.738   10.097
    u_bank2  idle         0.203      0.146         0.112    0.461
    u_bank2  workload     1.993      2.116         5.661    9.771
    u_bank3  idle         0.203      0.147         0.120    0.469
    u_bank3  workload     2.119      2.273         5.788   10.180
    all      idle         3.198      2.072         1.728    6.998
    all      workload    15.172     13.393        27.787   56.352

    Idle over workload: 0.124

Against release 1.2 (project_checks_11) idle power fell from 13.806 to
6.998 mW and the workload from 59.153 to 56.352 mW. In the idle window the
configuration gate stood open in 16.9% of the cycles, the golden copy's and
the scrubber's read gates in 25%, the scrubber's group gate in 50%, and every
gate of the hit path and the candidate table in none.

Release bars and hand-off
-------------------------

After ``make signoff``, on the same build (``runs/top_release_bars_04.rst``):
``signoff run --record`` on the top (top_record_06), the clone moved to
commit ``6b06cc8`` (the recorded figures and the pending list; no flow file
changed, nothing rebuilt), then ``signoff run --release`` on both levels:
SIGNOFF PASS for ``kempten_am`` (31 groups) and for ``am_bank`` (29 groups),
no open item.

``make handoff`` (handoff_06), 17:01 to 17:17 at 8 threads: every view of
both levels written and read back. The timing read-back equals sign-off's
slack at ss: setup +0.104 ns and hold +0.394 ns for the bank, setup
+0.181 ns and hold +0.336 ns for the top.

``make bus-slack`` then ran on the same build (flat sessions at 4 jobs) and
gave the bus plan's flat slack column: worst setup at ss +1.100 ns (reset and
``threshold``), worst hold at ff +0.136 ns (configuration port 0 to the
maps), every bus through the bank pins at least +3.037 / +0.571 ns.

The layout picture of this top is ``runs/kempten_am_eco_09.png``, and the
sign-off excerpts are ``runs/kempten_am_signoff.txt`` and
``runs/am_bank_signoff.txt``.
