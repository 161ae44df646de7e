Bank sign-off 01: first routed bank
===================================

The first routed bank (detailed route clean after 10 iterations, 18 antenna
nets left and mended in the final stage) went through a whole sign-off run.
The layout checks pass: placement, grid, routing, antenna, drc and lvs.

::

   FAIL  slack        setup/func/ss_100C_1v60: -0.4046 ns (at least 0), thru_in[15] to u_thru_gate.u_cell/GATE
   FAIL  electrical   slew/func/ss_100C_1v60: 235 pins over; worst ANTENNA_181/DIODE 3.454 ns (at most 1.5)
                      capacitance/func/ss_100C_1v60: 59 pins over; worst _07718_/Y 204.6 fF (at most 86.07)
   FAIL  clocks       slew/func/tt_025C_1v80: 190.83 ps (at most 150), g_road[9].u_road.pattern[31]_reg/CLK; 16 of 3353 pins over
   ERROR bench        Cannot find file containing module: 'sky130_sram_1kbyte_1rw1r_8x1024_8'

Diagnosis
---------

- Setup. The enable of the through register's clock gate is the OR of the 66
  ``thru_in`` bits, which arrive 6.3 ns after the mean register clock. The gate
  itself is clocked 1.3 ns before the registers, so the check loses that much.
  The global-route estimate had shown +0.073 ns here, the extracted layout
  -0.40 ns.
- Slew and capacitance. The worst nets are the road decoder's enables, each
  running from the local pattern register to one road's pattern gate with
  diodes on it. Extracted, they are far heavier than the estimate that the
  repair saw, and the diodes came after the last repair.
- Clock slew. Some leaf buffers (``clkbuf_16``, 8 flops and a dummy load) drive
  long leaf wires. The tree stage's estimate showed 146 ps at the slow corner,
  sign-off 191 ps at the typical one.
- The bank's bench is the top's, and the top's RTL instantiates the SRAMs,
  which the bank's configuration did not name.

Fix
---

- The tree and global-route stages repair setup with a 0.5 ns margin.
- The global-route stage repairs slew and capacitance once more after antenna
  repair, with 50% margin on both.
- The three SRAMs are named under ``[[macro]]`` in the bank's configuration.
- Leaf clusters were limited to 12 flops within 40 um. This changed nothing in
  the tree, which the tool's log shows as unchanged.

================================ ==================
sign-off figure                  bank_signoff_01
================================ ==================
setup slack, ss (ns)             -0.405
hold slack, ff (ns)              +0.047
clock latency, ss (ns)           3.00
clock skew (ns)                  0.41
port skew (ns)                   0.24
clock slew, tt (ps)              191
cell area (um2)                  164,116
utilisation (%)                  57.2
wire length (um)                 777,485
router violations, drc, lvs      0, pass, pass
================================ ==================
