Release run at commit cde4e50
=============================

``make signoff THREADS=8`` followed by ``make handoff THREADS=8`` in a fresh
clone with an empty build folder, at commit ``cde4e50`` throughout,
2026-12-26 03:37 to 05:14 (``make signoff`` took 93 min).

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
    FAIL  power-ratio
    ok    latency
    make signoff: failed: clock-checks power-ratio

``make handoff`` then built and read back every view of both levels.

Same as release 1.1
-------------------

The bank's DEF, netlist and port latency table and the top's final stage
(``6_final.def``) are byte for byte those of the release 1.1 run
(release_run_03); the bank's new output budget table is that of the trial
build (runs/top_budget_repair_01.rst). The top's ECO gave the same netlist
as that trial build's ECO, and a DEF that differs in one wire, whose via
to a cell pin stands 0.68 um from the trial's; the SPEF differs in that
net's nodes, and the figures below agree with the trial's to the third
decimal but for the flat hold of the reset and threshold bus (+0.863 ns here,
+0.865 ns in the trial).

Sign-off
--------

- bank_signoff_18, am_bank: SIGNOFF PASS, 29 groups; setup +0.104 ns, hold
  +0.047 ns, port register skew 0.252 ns, IR 0.006%. Same as bank_signoff_17.
- top_signoff_15, kempten_am: SIGNOFF PASS, 31 groups; setup +0.169 ns (ss),
  hold +0.071 ns (ff), port register skew 0.387 ns at ss (limit 0.5, mean
  4.437 ns), ``ring_clk`` 0.179 ns, worst clock slew 115 ps at tt, IR drop
  0.346%, drc, lvs, mutants, gatesim and record passed.

The top's ECO (top_eco_15): the second-round balance found 114 of the 363
top registers at bank pins more than 0.17 ns off their window (worst
1.141 ns) and left 46 (worst 0.631 ns) after moving 3 gates, 5 subtrees and
14 register groups. The bank outputs stood -0.137 ns from their budget edge
before the budget repair and +0.154 ns after it (five gates upsized, two pin
swaps), +0.199 ns after the ECO's last extraction. Hold after the second
round was +0.011 ns, and the third round repaired it; the ECO's own
extracted timing gave setup +0.169 ns and hold +0.057 ns.

Project checks (project_checks_11)
----------------------------------

==================================== ===================== ==================
Check                                Figure                Verdict
==================================== ===================== ==================
Flat setup / hold, func              +0.169 ns ss; hold    pass
                                     +0.260 ns ss,
                                     +0.047 ns ff
Bank budgets                         u_bank1 +0.183 ns     pass
                                     (``road_out[62]``),
                                     u_bank3 +0.185 ns,
                                     west banks +0.416 ns
Clock insertion, flat                5.356 ns at ss        pass (6.0)
Port register skew top to bank       0.649 ns ss, 0.301 ns fail (0.2)
                                     ff (``hit_bus[18]``)
Port register skew bank to bank      0.215 ns ss, 0.101 ns fail (0.2)
                                     ff
Floorplan figures                    flat utilization      pass
                                     45.7%, bank 51.0%
                                     placed (58.4%
                                     routed), aspect 1.80,
                                     channels 29.44 and
                                     29.92 um
Idle to full power                   0.233 (13.80 / 59.20  fail (0.15)
                                     mW at tt)
Latency                              10 cycles in every    pass
                                     bank, spread 0
Scan shift                           every chain of both   pass
                                     levels
==================================== ===================== ==================

Bus slack (``make bus-slack``, flat, setup at ss / hold at ff): hit bus
+4.758 / +0.666 ns, write bus +5.578 / +0.901 ns, returns of u_bank1 and
u_bank3 +3.158 / +0.472 ns, returns of u_bank0 and u_bank2 +2.937 /
+0.457 ns, reset and threshold +0.785 / +0.863 ns.

The flat sessions were run again on this build at commit ``e2d54df``, which
adds the table of slack at the SRAM pins and top ports and changes nothing
else, and ``make bus-slack`` then gave the buses that stay inside the top as
well (the bank buses' figures came out as above):

::

    inside the top
    map lookups                                   +1.883   +0.084
    candidate read                                +1.750   +0.670
    configuration port 0, maps                    +2.791   +0.071
    configuration port 0, golden and candidate    +3.842   +0.205
    ring, pins to node                            +9.522   +0.474
    scan, shift mode                             +23.851   +0.301

Power by level and group (mW at tt, from ``make power-ratio``):

::

    level    run          clock sequential combinational    total
    top      idle         5.669      3.392         0.964   10.025
    top      workload     8.604      6.179         4.360   19.143
    u_bank0  idle         0.198      0.160         0.577    0.935
    u_bank0  workload     2.046      2.187         5.724    9.956
    all      idle         6.471      4.042         3.294   13.806
    all      workload    16.870     15.006        27.276   59.153

    Idle over workload: 0.233

Hand-off (handoff_05)
---------------------

Every view of both levels built and read back; the timing read-back of each
level equals its sign-off run (am_bank setup +0.104 / hold +0.394 ns at ss,
kempten_am +0.169 / +0.260 ns at ss).

Release bars
------------

``signoff run --release`` on both levels of this build: see
runs/top_release_bars_03.rst.
