Top clock tree: every gate beside the root
==========================================

Release 1.2 took 13.81 mW of standard-cell power at idle against 59.15 mW
under the workload, a ratio of 0.233 against 0.15 (project_checks_11). The
top's trunk of 291 cells ran to every flop and SRAM clock pin and took 5.3 mW
of it, and the top's 718 ungated flops 2.5 mW (``runs/idle_power_01.rst``).
This record covers the trials of the rebuilt tree on the grouped netlist
(Top tree and balance, Top clock groups in the plan), each a working build
from the release 1.2 bank and a fresh top at 8 threads.

First build
-----------

RTL of commit ``dec21da`` (six group gates, 20 top gates), tree stage as
first written. Three faults of the tree stage showed up on the way:

- ``clock_tree_synthesis -clk_nets`` with the gates' nets builds only the
  nets it is given, so ``ring_clk`` was left without a tree (330 flops on the
  pin buffer, 3.48 ns at ff and a removal miss of 1.148 ns). It is now named.
- The builder moves every gate to the centre of its first net (OpenROAD
  moves clock gaters since late 2025), so the gates stood among their
  registers again and the root net ran to all of them with a 1.55 ns edge.
  The gates now go back into the block after the builder, each with its
  first buffer beside it.
- The long-net step measured a net's span over its loads alone, so a first
  buffer in the block that drove two groups 1.1 mm away around the bank
  block was left alone, with 1.02 ns edges at ss.

The layout of that build, with the gates in the block, gave in the
project's checks (working build, not a clean run):

::

    FIGURE flat_setup_slack_func_ss_100C_1v60_ns 0.188
    FIGURE flat_hold_slack_func_ff_n40C_1v95_ns 0.047
    FIGURE bank_budget_margin_u_bank1_ns 0.308
    FIGURE clock_insertion_ns 4.796
    FIGURE port_skew_top_bank_ss_100C_1v60_ns 0.385
    FIGURE port_skew_bank_bank_ss_100C_1v60_ns 0.214
    FIGURE idle_power_ratio 0.178

==================== ========= ============ ============ =========
Idle (mW, tt)        clock     sequential   combin.      total
==================== ========= ============ ============ =========
top, release 1.2     5.669     3.392        0.964        10.025
top, first build     3.092     1.887        1.350        6.329
all, release 1.2     6.471     4.042        3.294        13.806
all, first build     3.894     2.536        3.680        10.110
==================== ========= ============ ============ =========

The workload fell from 59.15 to 56.72 mW. Two causes kept the ratio at
0.178. The configuration gate stood open in 36% of the idle cycles: the
bench's idle window carries ring reads, and the enable held the gate open
for the whole acknowledge. The banks' first flag still toggled in every
cycle into every match bit, 0.46 mW of each bank's 0.58 mW of idle logic
power. Both were taken out in the RTL (commit ``5aefac3``).

A trial sign-off of that build (slack, clocks, electrical) passed setup
(+0.188 ns) and hold (+0.065 ns) but failed 30 pins over the slew limit
and the top's port registers, which stood 0.96 ns after the mean. The ECO's
second round had moved the configuration gate, for its three threshold
registers at the bank pins, onto the pin buffer's net, which moved 615 other
registers and the mean 0.3 ns earlier.

Second build
------------

Same RTL, with the tree stage's fixes above and the ECO's gate move limited
to gates with at least half of their registers at bank pins. The second
round's balance left the worst register at a bank pin 0.230 ns off its
window (0.459 ns in the first build), and four pins over the slew limit
before the last round. A trial sign-off then found three faults of the ECO:

::

    fail setup/func/ss_100C_1v60: -0.24665 ns, hit_valid[1] to u_hit.u_strip_gate.u_cell/GATE
    fail slew/func/ss_100C_1v60: 3 pins over; worst ANTENNA_2182/DIODE 2.283 ns
    fail port_skew/func/ss_100C_1v60/clk: 2.078 ns (at most 0.5), u_hit.pin_valid[5]_reg/CLK at 5.916, mean 3.838

- The strip gate's enable runs about 3 mm from the ``hit_valid`` pins to
  the block. The tree stage buffered it on estimated wires, and the ECO,
  which repaired setup only against the bank budgets, left it 0.247 ns
  short once routed. The ECO now repairs setup in any case.
- The ECO's stages in front of early port registers put a clkbuf_1 beside
  the first register of a leaf, which drove 125 fF of wire to the others
  (1.76 ns through that stage for ``pin_valid[5]``). A stage in front of
  several registers is now a clkbuf_4 at their centre.
- The last round of the ECO repaired slew once and its own routes moved
  other pins over. It now repeats up to three times.

Third build
-----------

RTL of commit ``5aefac3`` (the banks' first flag only after a crossing with
hits, the configuration gate's acknowledge term narrowed), the fixes above,
placement at 4 threads. The second round's balance left the worst register
at a bank pin 0.238 ns off its window, and the budget repair brought the
worst bank output to +0.158 ns. The ECO's last round cleared hold (-0.472 to
+0.054 ns) in its first run and left 4 pins over the slew or capacitance
limit, and a third run stopped in repair_design:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_09367_/X' and net '_04734_'

The last round now runs at most twice. The release run (runs/release_run_05.rst)
followed with the same flow at 8 threads.

After the release run the ECO of the third build was run again with the
last round's swap of weak clock drivers (a clkbuf_1, 2 or 4 that drives a
clock net over the slew or capacitance limit becomes a clkbuf_16), at 4
threads from the same final stage. Its first run of the last round swapped
``eco_port_stage_29311``, cleared hold (+0.068 ns) and left no pin over,
and a trial sign-off of parasitics, slack, clocks, electrical and routing
gave:

::

    PASS  electrical   19 of 19 items passed
    FAIL  slack        setup/func/ss_100C_1v60: -0.70416 ns, threshold[1]_reg/Q to u_bank2/threshold[1]; 4 of 4924 endpoints miss
    FAIL  clocks       port_skew/func/ss_100C_1v60/clk: 0.81219 ns (at most 0.5), g_map[5].u_map.din0[7]_reg/CLK at 4.428, mean 3.616
    FAIL  routing      rules/Min_Area/met3: 605; rules/NS_Metal/met3: 1

The threshold registers, in the configuration group, stand late against
the banks, and this build's routes left their paths short. The same 605
met3 misses at the same places as in the release run show that the last
round's repetition is not their cause.

Not checked in these builds: drc, lvs, gate-level simulation, IR drop and
the scan shift, which the release run covers.
