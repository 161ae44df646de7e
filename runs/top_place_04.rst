Top placement with the bank's own views
=======================================

The first top placement against the bank's abstract (553.84 x 554.88 um) and
its slow timing view, with the top synthesized from the committed RTL.

::

   worst slack max 0.69
   tns max 0.00
   Startpoint: threshold[1]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_bank0 (rising edge-triggered flip-flop clocked by clk)
                           -1.556   10.544   macro clock tree delay
                           -7.517    3.028   library setup time

The worst path is the threshold register to a bank, where the bank's view
asks for 7.5 ns of setup because ``threshold`` feeds the majority of every
road. The top uses 2.3 ns of its 6.3 ns share. The other bank crossings keep
several nanoseconds (setup slack at ss_100C_1v60, ideal clocks):

=============================== =========
path                            slack (ns)
=============================== =========
hit bus to the west banks       6.99
west to east hit hop            10.98
write bus to the east banks     7.57
east to west write hop          10.75
road hop west to east           8.88
returns to the top              8.03
threshold to the banks          0.69
=============================== =========

All 294 checked feedthrough pairs meet at the same y across the vertical
channel, and every bank met3 pin lies on a top met3 track.

Diagnosis
---------

The first pass left nine slew misses of 0.01 to 0.03 ns, where timing repair
and legalization had moved cells after ``repair_design``. A 10% slew and
capacitance margin on ``repair_design`` removed them for 97 more buffers.

============================= ============= =============
after placement               no margin     10% margin
============================= ============= =============
WNS (ns)                      +0.687        +0.687
TNS (ns)                      0.00          0.00
slew violations               9             0
repair buffers                2,617         2,714
global route overflow         0             0
cell area (um2, no taps)      124,772       125,570
============================= ============= =============

With ideal clocks the bank's view gives ``road_out`` a clock-to-output of
-0.785 ns, so five return registers miss hold by up to 0.26 ns. Hold is judged
after the clock tree, with the bank's own tree in its view, and was not
repaired here. The SRAM figures come from typical-only views and are estimates.
