Project checks on the reworked trees (project_checks_04)
========================================================

``make flat-timing bank-budgets clock-checks floorplan-figures latency
power-ratio`` on the working build: the bank of bank_route_08 (commit 4396d2a)
and the top of top_eco_08 (commit 3ca0d9c from its tree on), with the
parasitics of sign-off run top_signoff_08 and the bank's final extraction.
The first attempt read the top's SPEF while that sign-off run was rewriting
it and failed at ff; the flat checks were run again once the files stood.

================================== ================= =================
Figure                             project_checks_03 project_checks_04
================================== ================= =================
flat setup slack, func, ss         +0.355 ns         +0.370 ns
flat hold slack, func, ss          +0.057 ns         +0.362 ns
flat hold slack, func, ff          -0.061 ns         +0.047 ns
insertion delay, ss                5.651 ns          5.399 ns
port registers, top to bank, ss    0.965 ns          0.728 ns
port registers, top to bank, ff    0.314 ns          0.372 ns
port registers, bank to bank, ss   0.087 ns          0.215 ns
bank budget, u_bank1 setup         -0.702 ns         -0.402 ns
bank budget, u_bank3 setup         -0.394 ns         +0.013 ns
idle over workload, tt             0.230 (pc_02)     0.231
================================== ================= =================

Flat timing passes in both modes at both corners, and the insertion delay
keeps 0.6 ns of margin. The top's registers reach 3.965 to 5.399 ns at ss,
its SRAM clock pins 4.047 to 5.134 ns, and the banks' registers 3.988 to
4.867 ns.

The top-to-bank skew still fails. Its worst pairs are the hit bus registers
(``hit_bus[18]_reg`` at 5.110 ns against the banks' hit registers at 4.382 ns)
and the bank reset register (5.095 ns): both hang behind clock leaves that the
ECO added on the hit branch after the tree's balance. The bank-to-bank skew
now fails by 15 ps, because the bank's late-leaf repair left its port
registers at 4.38 to 4.59 ns. Bank budgets improved on both east banks, and
u_bank1 ``road_out[62]`` still misses by 0.402 ns; the path was not traced.

Floorplan figures and latency pass as before: bank 51.0% placed (58.4%
routed), flat 45.7%, aspect 1.80, channels 29.44 and 29.92 um, latency 10
cycles in every bank with no spread.

Power (second attempt at the idle ratio)
----------------------------------------

================== ========= ============ ============ =========
Level, idle (mW)   clock     sequential   combin.      total
================== ========= ============ ============ =========
top                5.360     3.378        0.977        9.716
each bank          0.198 to  0.160 to     0.577 to     0.935 to
                   0.203     0.165        0.588        0.956
all                6.163     4.028        3.307        13.497
================== ========= ============ ============ =========

The workload takes 58.450 mW, so the ratio is 0.231. Without the padding
chains the top's trunk has more cells (269: the stages of the balance and the
repeaters of long nets, against 153) at the same power, 5.0 mW, since the
clkbuf_16 levels and leaves of the builder still run every cycle to about 730
free flops. The gated-net test passes now that rates count against the root
clock: each bank's local gate passes 0.029 of the root's edges with its
enable high 0.029 of the time.
