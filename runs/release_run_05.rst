Release run of the root-gated top (attempt at release 1.3)
==========================================================

``make signoff THREADS=8`` in a fresh clone with an empty build folder,
2026-12-26 10:55 to 13:02. The run was started at commit ``f65decb``. At
12:00, while the top's ECO ran, the clone was moved to ``6bfcc8e`` (the ECO's
last round at most twice, since the trial build had stopped in a third with
RSZ-0074), the run was stopped and ``make signoff`` started again in the same
folder; make's content hashes left every stage before the ECO as it was. At
12:05 the clone was moved to ``fb6ab7e``, which changes only the bank's
recorded power in ``runs/signoff.csv``, before the bank's sign-off read it.
The bank's sign-off of the first start had failed on that record alone
(1.236 mW against 1.683 recorded, since the banks now get ``first`` only
after a crossing with hits).

Step summary as printed:

::

    ok    bank-final
    ok    top-eco
    ok    signoff-bank
    FAIL  signoff-top
    ok    scan-shift
    FAIL  flat-timing
    ok    bank-budgets
    FAIL  clock-checks
    ok    floorplan-figures
    ok    power-ratio
    ok    latency
    make signoff: failed: signoff-top flat-timing clock-checks

``make handoff`` and ``signoff run --release`` were not run, since the top
did not sign off. Release 1.2 (commit ``cde4e50``, runs/release_run_04.rst)
stays the released design.

Sign-off
--------

- bank_signoff_19, am_bank: SIGNOFF PASS, 29 groups; setup +0.104 ns, hold
  +0.047 ns, power 1.236 mW. The bank is identical to release 1.2's.
- top_signoff_16, kempten_am: SIGNOFF FAIL, 25 groups passed; failed:

::

    FAIL  electrical   slew/func/ss_100C_1v60: 3 pins over; worst ANTENNA_1985/DIODE 2.299 ns,
                       eco_last_long_09464/A 2.299 ns; capacitance: eco_port_stage_59314/X 126 fF (at most 81.49)
    FAIL  slack        setup/func/ss_100C_1v60: -0.20129 ns, hit_valid[1] to u_hit.u_strip_gate.u_cell/GATE
    FAIL  clocks       port_skew/func/ss_100C_1v60/clk: 2.1131 ns (at most 0.5),
                       u_hit.pin_valid[0]_reg/CLK at 5.753, mean 3.64; 9 of 122 port registers over
    FAIL  routing      rules/Min_Area/met3: 605
    FAIL  drc          rule/m3.6: 605 of 'm3.6 : min. m3 area : 0.240um²'
    FAIL  record       cell_area_um2 1.5769e+05 (1.527e+05), power_mw 72.041 (99.35),
                       setup_slack_ns -0.20129 (0.16881), wire_length_um 1.3368e+06 (1.2269e+06)

Hold (+0.047 ns flat at ff), lvs, equivalence, gatesim, the bench 16/16,
mutants, coverage, crossings, IR drop and the macros' checks passed.

Causes:

- A clkbuf_1 that the ECO's first round put in front of the early
  ``pin_valid`` registers (PORT REGISTERS, "at most three stages") drove
  126 fF of wire. repair_design leaves clock nets alone, so the ECO's last
  round did not mend it. Those registers then stood at 5.753 ns, the
  electrical, port skew and insertion delay (6.041 ns) misses.
- The strip gate stands in the block at the ``clk`` pin, and its enable
  ``|hit_valid`` runs about 3 mm from the pins in the west. The ECO repaired
  setup before its last rounds, and the routes of those rounds left the path
  0.201 ns short.
- The 605 met3 minimum-area misses were not traced. A trial build of the
  same flow whose ECO ran its last round once, with the weak clock driver
  swapped (runs/top_tree_03.rst), had the same 605 at the same places, so
  the repeated round is not their cause. Release 1.2's ECO, with the same
  first and second rounds, had none.

Project checks (project_checks_12)
----------------------------------

==================================== ===================== ==================
Check                                Figure                Verdict
==================================== ===================== ==================
Flat setup / hold, func              -0.201 ns ss (strip   fail
                                     gate); hold +0.308
                                     ns ss, +0.047 ns ff
Bank budgets                         u_bank1 +0.159 ns,    pass
                                     u_bank3 +0.349 ns,
                                     west banks +0.464 ns
Clock insertion, flat                6.041 ns at ss        fail (6.0)
                                     (``pin_valid[0]``)
Port register skew top to bank       0.309 ns ss, 0.128 ns fail (0.2)
                                     ff (``threshold[1]``)
Port register skew bank to bank      0.213 ns ss           fail (0.2)
Floorplan figures                    flat utilization      pass
                                     45.7%
Idle to full power                   0.122 (6.98 / 57.00   pass (0.15)
                                     mW at tt)
Latency                              10 cycles in every    pass
                                     bank, spread 0
Scan shift                           every chain of both   pass
                                     levels
==================================== ===================== ==================

Power by level and group (mW at tt, from ``make power-ratio``):

::

    level    run          clock sequential combinational    total
    top      idle         2.374      1.497         1.276    5.148
    top      workload     7.532      4.566         4.907   17.005
    u_bank0  idle         0.198      0.142         0.107    0.447
    u_bank0  workload     2.046      2.186         5.719    9.951
    all      idle         3.177      2.073         1.730    6.980
    all      workload    15.798     13.392        27.813   57.004

    Idle over workload: 0.122

Against release 1.2 (project_checks_11) idle power fell from 13.806 to
6.980 mW and the workload from 59.153 to 57.004 mW. The top's clock at idle
fell from 5.669 to 2.374 mW (trunk 1.483 mW in 69 cells, the gates' subtrees
0.835 mW), its flops from 3.392 to 1.497 mW, and each bank's logic from about
0.58 to 0.11 mW once ``first`` stopped toggling.

The layout picture of this top is ``runs/kempten_am_eco_08.png``.
