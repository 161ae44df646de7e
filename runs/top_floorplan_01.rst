Top floorplan: macro rows, bands and supply feed
================================================

The first top floorplan placed the real SRAM views around a 565 x 565 um bank
outline with the planned pins, before the bank had an abstract. It fixed the
band widths, the position of the bank block and the power grid, and was
repeated unchanged with the bank's own abstract (553.84 x 554.88 um).

Bands come from the pin count of each macro edge, two tracks of the band's
running layer per pin and at least 20 um. The floorplan log gives the edge
counts and the resulting widths::

   map pins by edge: N 11 S 20 E 9 W 10
   golden copy pins by edge: N 35 S 72 E 6 W 10
   candidate table pins by edge: N 34 S 74 E 4 W 9
   map bands: west 20.24, columns 34.96, north 21.76, port 0 54.40, port 1 29.92, south 27.20 um
   east bands: edge 20.24, port 1 gap 95.20, golden port 0 97.92, table port 0 100.64 um
   encoder column: 203.32 um (needs 100.00)
   south strip: 250.24 um (needs 100.00)

The gap between two map rows would carry 31 pins if the maps were stacked
alike. With R0 above MX above R0 it carries 40 pins of port 0 or 22 pins of
port 1, never both. The golden copy and the candidate table face each other
with their read ports, so the scrubber and the candidate register share one
95 um gap centred on the clock channel.

Diagnosis
---------

``check_power_grid`` found every VPWR and VGND shape connected, and every SRAM
(vccd1, vssd1) and bank (VPWR, VGND) supply pin reached the met5 straps. Two
met4 strap ends, at the foot of the lowest map and in the clock channel, get
no via to met5::

   [WARNING PDN-0110] No via inserted between met4 and met5 at (501.9800, 282.6400) - (503.5800, 283.8800) on VGND
   [WARNING PDN-0110] No via inserted between met4 and met5 at (1636.3400, 883.7600) - (1637.9400, 883.8800) on VGND

Both straps are fed through their other crossings and the met1 rails, so the
warnings were left. The 14 VPWR and 15 VGND met5 straps end on the west and east edges,
which gives 28 and 30 feed points (``reports/power_sources.txt``).

============================= ================= =================
floorplan                     565 um outline    bank abstract
============================= ================= =================
bank (um)                     564.88 x 565.76   553.84 x 554.88
core (um)                     3120.18 x 1729.92 3120.18 x 1729.92
taps                          31,327            32,023
flat utilization (%)          not measured      43.9
============================= ================= =================

The flat figure counts the synthesized top (95,105 um2 with scan flops), four
banks at the 144,353 um2 of their timing view and the SRAMs. The IR drop was
not run.
