Top global route and layer adjustments
======================================

The first global routes of the top after the clock tree, with met1 to met5
open to signals and the supply straps on met4 and met5.

Diagnosis
---------

With capacity cuts of 0.60, 0.45, 0.20 and 0.15 on met1 to met4 (0.15 on
met5), the router did not clear its overflow in 50 extra iterations and
stopped::

   met1            291517         51186           17.56%             1 /  0 / 57
   met2            393025         63437           16.14%             1 /  2 / 133
   Total          1419203        191849           13.52%             4 /  4 / 254
   [ERROR GRT-0116] Global routing finished with congestion.

Average use is low. The overflow sits in gcells that a map SRAM nearly covers
(for example x 27.6 to 34.5 um at the west edge of the first map column, and
the gaps between the map rows), where the cut leaves a capacity of 0 and a
single net overflows. Lighter cuts of 0.45, 0.35 and 0.10 on met1 to met3
(0.10 on met4 and met5) leave 7 to 61 gcells over by one track, depending on
the tree. Those are left to the detailed router, so global routing and the
antenna repair that follows it run with ``-allow_congestion``. Antenna repair
without it stopped on the same gcells (GRT-0232).

========================= ============== ==============
global route              heavy cuts     light cuts
========================= ============== ==============
met1 to met5 cut          0.60 to 0.15   0.45 to 0.10
total overflow            254            7 to 61
largest overflow per gcell 1             1
result                    stopped        routed
========================= ============== ==============

The antenna pass inserted 1,474 diodes and 410 jumpers on the tree that
first routed. Whether the one-track overflows clear is judged by the
detailed router's violation count in the routed record.
