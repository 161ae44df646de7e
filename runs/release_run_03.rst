Release run at commit 9719926
=============================

``make signoff THREADS=8`` followed by ``make handoff THREADS=8`` in a fresh
clone with an empty build folder, at commit ``9719926`` throughout,
2026-12-26 01:32 to 02:31. A first start at ``b66cbd4`` (00:56) was stopped
after the bank's final stage, when the second trial of the port balance
(runs/top_port_balance_01.rst) showed new buffers over the slew limit, and
the same clone was moved to ``9719926`` and started again; only the stages
whose inputs that commit changes (the top's ECO and all after it) differ
from what a start at ``9719926`` gives. Every step ran in the second start.

Step summary as printed:

::

    ok    bank-final
    ok    top-eco
    ok    signoff-bank
    ok    signoff-top
    ok    scan-shift
    ok    flat-timing
    FAIL  bank-budgets
    FAIL  clock-checks
    ok    floorplan-figures
    FAIL  power-ratio
    ok    latency
    make signoff: failed: bank-budgets clock-checks power-ratio

``make handoff`` then built and read back every view of both levels.

Same as release 1.0
-------------------

The bank's netlist, DEF and views, and the top's databases up to its final
stage (``6_final.def``), are identical to those of the release 1.0 run
(release_run_02): the commits between change only the top's ECO stage and
add the bank's port latency table.

Sign-off
--------

- bank_signoff_17, am_bank: SIGNOFF PASS, 29 groups; setup +0.104 ns, hold
  +0.047 ns, port register skew 0.252 ns, IR 0.006%. Same as bank_signoff_16.
- top_signoff_13, kempten_am: SIGNOFF PASS, 31 groups; setup +0.176 ns (ss),
  hold +0.071 ns (ff), port register skew 0.385 ns at ss (limit 0.5, mean
  4.439 ns), ``ring_clk`` 0.179 ns, worst clock slew 115 ps at tt, IR drop
  0.346%, drc, lvs, mutants, gatesim and record passed.

The top's ECO (top_eco_13): the second-round balance found 114 of the 363
top registers at bank pins more than 0.17 ns off their window (worst
1.141 ns) and left 46 (worst 0.632 ns) after moving 3 gates, 5 subtrees and
14 register groups; hold after the second round was +0.011 ns, and the third
round repaired it; the ECO's own extracted timing gave setup +0.176 ns and
hold +0.056 ns.

Project checks (project_checks_09)
----------------------------------

==================================== ===================== ==================
Check                                Figure                Verdict
==================================== ===================== ==================
Flat setup / hold, func              +0.176 ns ss; hold    pass
                                     +0.259 ns ss,
                                     +0.047 ns ff
Clock insertion, flat                5.356 ns at ss        pass (6.0)
                                     (5.649 in release 1.0)
Port register skew top to bank       0.649 ns ss, 0.301 ns fail (0.2)
                                     ff (``hit_bus[18]``)
Port register skew bank to bank      0.215 ns ss, 0.101 ns fail (0.2)
                                     ff
Bank budgets                         u_bank1 ``road_out``  fail
                                     -0.110 ns; u_bank3
                                     +0.036, west banks
                                     +0.422 ns
Floorplan figures                    flat utilization      pass
                                     45.7%, bank 51.0%
                                     placed (58.4%
                                     routed), aspect 1.80,
                                     channels 29.44 and
                                     29.92 um
Idle to full power                   0.233 (13.81 / 59.20  fail (0.15)
                                     mW at tt)
Latency                              10 cycles in every    pass
                                     bank, spread 0 (RTL
                                     bench; 10 in every
                                     bank on the final
                                     netlist's gate-level
                                     workload runs)
Scan shift                           every chain of both   pass
                                     levels
==================================== ===================== ==================

Bus slack (``make bus-slack``, flat, setup at ss / hold at ff): hit bus
+4.758 / +0.666 ns, write bus +5.578 / +0.902 ns, returns of u_bank1 and
u_bank3 +2.853 / +0.470 ns, returns of u_bank0 and u_bank2 +2.775 /
+0.456 ns, reset and threshold +0.792 / +0.862 ns.

Hand-off (handoff_04)
---------------------

Every view of both levels built and read back; the timing read-back of each
level equals its sign-off run (am_bank setup +0.104 / hold +0.394 ns at ss,
kempten_am +0.176 / +0.259 ns at ss).

Release bars
------------

``signoff run --release`` on both levels of this build: see
runs/top_release_bars_02.rst.
