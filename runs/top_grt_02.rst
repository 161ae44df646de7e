Hit inputs detoured around the map SRAMs
========================================

The first global route with the routed bank views, after the clock tree had
closed at the placement estimate (WNS +0.335 ns, hold +0.024 ns).

Diagnosis
---------

On the global routes the slow corner lost 4.5 ns on the hit inputs::

   worst slack max -4.154
   0.822    6.210    5.203   16.307 ^ hit_strip[22] (in)
   0.011    0.200    2.318   18.625 ^ hold8756/X (sky130_fd_sc_hd__dlygate4sd3_1)

``hit_strip[22]`` carried 0.82 pF, several millimetres of wire from its pin to
the input buffer. The overflow sat in the west band beside the first map
column (20.24 um) and in the port 1 gap between the lower map rows (29.92 um),
where the lower hit pins enter. Both were sized from the map pins alone, so
the 45 hit wires of layers 2 to 5 and the map port 1 pins of two maps
competed for one 30 um gap, and the router went around the maps. 226 antenna
diodes on such nets showed slews of up to 6.7 ns.

Fix
---

The floorplan now counts the hit wires in the bands that they cross. The
north band takes the 22 wires of layers 0 and 1, the port 1 gap the 45 wires
of layers 2 to 5 and ``hit_first``, and the west band is sized for the west
pins of all three maps in its column. Every band still follows from the pin
counts by the same rule of two tracks a wire.

=================== ============== ==============
band (um)           pins alone     with hit wires
=================== ============== ==============
west band           20.24          55.20
north band          21.76          46.24
port 1 gap          29.92          92.48
encoder column      203.32         168.36
south strip         250.24         163.20
=================== ============== ==============

A ``repair_design`` pass on the global-route parasitics, meant to take the
diodes' slew in hand, had not finished its first iteration over 12,909 nets
after five minutes and was dropped. Electrical repair stays at the placement
and tree stages.

=============================== ============== ==============
global route, ss_100C_1v60      narrow bands   wide bands
=============================== ============== ==============
WNS (ns)                        -4.154         see runs.csv
TNS (ns)                        -10.31         see runs.csv
hold WNS, both corners (ns)     -0.528         see runs.csv
total overflow                  164            see runs.csv
slew violations                 606            see runs.csv
=============================== ============== ==============
