First routed top
================

The top from the widened map bands through detailed routing, fill and GDS,
against the bank views written from the routed bank.

Tool lines
----------

::

   [INFO GRT-0015] Inserted 1351 diodes.
   [INFO GRT-0302] Inserted 428 jumpers for 351 nets.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 3 net violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Detailed routing converged from 1,059 violations in its first pass to none.
Three nets still broke the antenna rule after it, and one round of diodes and
a second detailed route cleared them.

Results
-------

The placement, tree and global-route figures use the flow's own RC estimate.
The final column is from an OpenRCX extraction with the max rules at both
corners, which the flow writes only to see where the layout stands.

=============================== ========= ========= ========= =========
ss_100C_1v60 / ff_n40C_1v95     place     tree      grt       final
=============================== ========= ========= ========= =========
setup WNS (ns)                  +1.51     +1.233    +1.080    +0.291
setup TNS (ns)                  0         0         0         0
hold WNS (ns)                   n/a       -0.003    +0.015    -0.237
global route overflow           0         n/a       0         n/a
router violations               n/a       n/a       n/a       0
clk latency at ss (ns)          n/a       4.59-5.72 n/a       4.39-6.19
slew violations                 0         n/a       391       473
=============================== ========= ========= ========= =========

Open points
-----------

- The largest clk latency at the slow corner is 6.19 ns on extracted wires,
  over the 6.0 ns limit. The tree balances the top's registers against the
  bank's own clock path of 2.82 to 3.24 ns, so the bank clock pins must be
  reached in about 2.8 ns at most for the limit to hold.
- The antenna diodes sit on nets that are already long, and 162 of them
  carry slews of up to 1.38 ns against the 0.75 ns limit. ``repair_design``
  on the global routes did not finish, so these were not repaired.
- Four SRAM outputs (``dout``) exceed the 0.03 pF that their view allows.
- The SRAM figures rest on typical-only views and are estimates.
