Project checks on the signed-off bank and top
=============================================

``make flat-timing bank-budgets clock-checks floorplan-figures latency
power-ratio THREADS=8 -k`` on the working build: the bank of bank_route_09
and the top of top_eco_10 (commit 406086f), with the parasitics of their
recording sign-off runs (bank_signoff_14, top_signoff_10). This is the design
before the RTL clock gates of the top's free register groups.

================================== ================= =================
Figure                             project_checks_04 project_checks_06
================================== ================= =================
flat setup, ss                     +0.370 ns         +0.405 ns
flat hold, ss / ff                 +0.362 / +0.047   +0.394 / +0.047 ns
insertion delay, ss                5.399 ns          5.433 ns
port skew top to bank, ss          0.728 ns          0.789 ns
port skew bank to bank, ss         0.215 ns          0.213 ns
bank budget, u_bank1 setup         -0.402 ns         -0.404 ns
bank budget, u_bank3 setup         +0.013 ns         +0.010 ns
idle over workload, tt             0.231             0.230
================================== ================= =================

Flat timing, floorplan figures and latency pass. The ECO's new port-register
step moved 72 of the top's registers one stage up, which passes sign-off's
port skew (0.299 ns against 0.5), but the flat pairs at the bank pins still
reach 0.789 ns: ``hit_bus[14]_reg`` stands at 5.175 ns against
``u_bank0/hit_out[14]_reg`` at 4.385 ns. It was not among the late registers
that the ECO measured before its edits, and became late through the edits that
followed (long clock nets split after the moves). The stage steps of 0.25 to
0.5 ns are also coarser than the plan's 0.2 ns window.

The u_bank1 ``road_out[62]`` budget was traced: the path runs from the bank
pin through the 66-bit parity tree of the returns (seven XOR levels) into the
enable of the candidate's bitmap gate, whose clock stands 1.7 ns before the
registers' mean at the root of its branch. The RTL fix (the gate opens on the
valid bits) is in the next design.

Idle power is 13.41 mW against 58.20 mW under the workload. The top takes
9.63 mW of it, 4.97 mW in its clock trunk of 258 cells, which runs every cycle
to the 718 flops on ``clk`` with no gate.
