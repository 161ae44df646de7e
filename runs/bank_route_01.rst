Bank detailed route 01
======================

The first detailed route of the bank, from the global route of bank_grt_02,
converged in ten iterations and 10 minutes on 8 threads.

::

   [INFO DRT-0199]   Number of violations = 9375.
   [INFO DRT-0199]   Number of violations = 4866.
   [INFO DRT-0199]   Number of violations = 4550.
   [INFO DRT-0199]   Number of violations = 1130.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 778745 um.
   Total number of vias = 119306.
   [INFO ANT-0002] Found 18 net violations.

Diagnosis
---------

The global route's antenna repair works on the global wires. The detailed
wires of 18 nets came out longer on a single layer and broke the ratio again.

Fix
---

The final stage checks antennas first, and while any net breaks the rule it
repairs them and routes again (at most three rounds). The first round put in 45
diodes and left one net, the second one diode and no net. Each round's
detailed route was incremental and ended with no violation.

================================= ================ ================
                                  5_route.odb      6_final.odb
================================= ================ ================
router violations                 0                0
antenna nets                      18               0
wire length (um)                  778,745          777,485
setup WNS, ss, max RC (ns)                         -0.383
================================= ================ ================

The last line is the final stage's own report, from its extraction with the
max rules. It agrees with sign-off (bank_signoff_01).
