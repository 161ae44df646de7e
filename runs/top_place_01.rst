Top placement: first-set chain, scan enable and tie nets
========================================================

Three placement runs of the synthesized top against a provisional bank view,
written from the bank's placed database (ss_100C_1v60, ideal clocks). The SRAM
views are typical only, so every figure here is an estimate.

Run 01 read the top before its candidate stage was pipelined::

   worst slack max -16.35
   tns max -1315.47
   Startpoint: u_cand.bitmap[13]_reg
   Endpoint: u_cand.u_rest_gate.u_cell (rising clock gating-check end-point clocked by clk)
                                    28.001   data arrival time

All 168 failing endpoints were in the candidate stage, behind 55 levels of
nor4 and nand4 that search the 256-bit bitmap in one chain. No placement
setting reaches that, and the RTL was changed to search in a tree. The same
run showed ``scan_en`` with a slew of 90 ns at 2,006 pins: the case analysis
of the functional SDC holds it constant, so ``repair_design`` left the net
alone. The flow now lifts that case analysis after reading the SDC.

Run 02 read the changed RTL and met timing, but the through inputs of the
west banks, which are tied to zero, broke the slew limit::

   u_bank2/thru_in[65]                     0.75    3.39   -2.64 (VIOLATED)

Synthesis leaves one tie cell for each constant, and that one cell fed 132
bank pins across the die. Run 03 added ``repair_tie_fanout`` after global
placement, which puts a tie cell beside each load.

============================= ============= ============= =============
after placement               top_place_01  top_place_02  top_place_03
============================= ============= ============= =============
WNS (ns)                      -16.345       +0.013        +0.009
TNS (ns)                      -1315.47      0.00          0.00
slew violations               2,006         132           2 (0.02 ns)
global route overflow         not read      not read      0
cell area (um2, no taps)      131,744       not kept      123,152
============================= ============= ============= =============

In runs 01 and 02 the global route printed nothing to the log, because it ran
after a quiet ``tee``. It now runs before the area report. The two remaining
slew misses are on map data inputs (``din0``) and are left to the repair after
clock tree synthesis. Hold was not judged at this stage.
