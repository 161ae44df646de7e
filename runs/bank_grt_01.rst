Bank global route: clock rules and layer cuts
=============================================

The first global route of the bank, with layer cuts of 0.60, 0.45, 0.20 and
0.15 on met1 to met4, had not finished after 30 minutes and was stopped.

::

   met1       Horizontal      79158         27763          64.93%
   met2       Vertical        87975         46873          46.72%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_road\[11\].u_road.pattern_clk
   [INFO GRT-0102] Start extra iteration 29/30

Diagnosis
---------

- At placement the bank already used 46% of met1 and 41% of met2 with no cuts,
  so a cut of 0.60 on met1 left less than its demand.
- The tree builder gave the 160 root nets of the gated trees a double-spacing
  rule. With overflow left, the router drops that rule from one net at a time
  and runs its 30 overflow rounds again after each, which never ends here.

Scratch routes from the same tree stage, with the rules taken off, both ended
without overflow in seconds:

============================== ============== ============== ==============
cuts on met1, met2, met3, met4  0.60 0.45      0.30 0.25      0.45 0.35
                               0.20 0.15      0.15 0.10      0.15 0.10
============================== ============== ============== ==============
clock rules                    double spacing none           none
overflow                       not finished   0              0
met1 / met2 / met3 / met4 (%)                 57 55 55 28    64 65 64 43
============================== ============== ============== ==============

Fix
---

The tree is built with ``-apply_ndr none``, and global routing cuts met1 by
0.45, met2 by 0.35, met3 by 0.15 and met4 by 0.10, which pushes the long wires
up to met3 and met4 and leaves the lower layers room for pin access.

The second run (bank_grt_02) routed with no overflow, repaired 2 setup
endpoints and inserted 867 diodes in three rounds of antenna repair. It left
WNS at +0.073 ns and hold at +0.048 ns (global-route estimate, two corners).
