Idle power, third attempt: clock gates for the top's free registers
===================================================================

After the banks' core gates (first attempt, project_checks_02) and the top's
tree without padding chains (second, project_checks_04), the top's 718 flops
on ``clk`` with no gate and the trunk that clocks them every cycle made most
of the idle power (project_checks_06):

================== ========= ============ ============ =========
Top, idle (mW)     clock     sequential   combin.      total
================== ========= ============ ============ =========
project_checks_06  5.360     3.378        0.977        9.633
gated trial        4.415     1.182        0.991        6.588
================== ========= ============ ============ =========

The trial (commit e19c3a5, working build, 8 threads) put the free register
groups behind 18 more ``am_clock_gate`` instances: u_config's request,
sequence, decode, result and register groups, the port-0 stations of the six
maps, the candidate and the golden copy, the hit valid bits, the scrubber's
road, the hit gate's pass count, the crossing counter and the dropped-road
sum. 37 flops stayed on ``clk``. Bench 16/16, coverage and mutants passed on
RTL (three new survivors: two gate enables stuck at 1, one missing reset).

Idle fell from 13.41 to 10.37 mW and the workload from 58.20 to 55.80 mW, a
ratio of 0.186 against 0.15. The rest is the top's trunk (3.11 mW), the 1.12
mW of clkbuf_1 stages that now balanced the bank branch against the later
gated register tree (eleven stages in front of the bank root), and the banks'
3.78 mW, which the top cannot gate.

The layout did not close. Each gate adds its own delay and a subtree below
it, so the top's registers moved about 1 ns later (mean 5.50 ns at ss against
4.46 ns), the bank branch was padded to match, and the tree builder's nets
under the new gates left 14 clock pins over the 150 ps slew limit at tt
(518 ps worst). Setup missed by 0.545 ns (SRAM ``dout1`` to ``hit_bus[7]``,
whose SRAM clock stands early) in a trial sign-off of slack, clocks and
electrical (top_gating_01). The insertion delay limit of 6.0 ns leaves no
room for a 1 ns later tree.

The release keeps the top without these gates. Closing a gated top needs a
tree whose gates stand next to the root with shallow subtrees, and a trunk
that does not run to every flop; that was not tried here.
