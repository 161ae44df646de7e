ECO on the routed top
=====================

The ECO stage (``make top-eco``, ``flow/kempten_am/eco.tcl``) starts from
``6_final.odb``, the best routed top, and writes ``7_eco.odb`` with its DEF,
netlist and GDS. It targets the three open items of the timing sign-off on
that database: clock-pin slew at the typical corner, signal slew and load at
the slow corner, and four candidate outputs that were driven straight from
logic.

Diagnosis
---------

The clock tree was read from the routed database with the extracted
parasitics of the sign-off run. Every branch of ``clk`` except one carries
8 to 14 ``delaybuf`` stages (clkbuf_16). The unpadded branch goes from
``clk_pin_buffer8105`` through ``clkbuf_0_clk``, ``clkbuf_1_0_0_clk`` and
``clkbuf_leaf_3_clk`` to the four bank clock pins, and the banks' own trees
(2.5 ns at ss in their views) come on top. That branch sets the latency that
the rest is padded to.

The slow clock pins sit on a few nets whose registers are far from their
driver::

   clknet_2_0_0_u_hit.superstrip_clk  clkbuf_16 at (841 1194), 12 registers at x 132 to 308, y 653 to 737
   clknet_2_3_0_u_hit.superstrip_clk  clkbuf_16 at (411 1240), 7 registers at x 869 to 1043, y 1681 to 1700
   clknet_3_3_0_clk_regs              branch net to x 2276, also clocks u_config.map_read[11]_reg

Fix
---

The stage extracts the routed database with the max rules, then (second round):

- puts a clkbuf_8 on each group of registers whose clock edge is slower than
  170 ps at any corner (``insert_buffer -load_pins``),
- puts a buf_4 at each SRAM ``dout`` pin over its load limit, and a buf_4 on
  each of ``cand_data[32]``, ``[35]``, ``[37]`` and ``[38]``,
- runs ``repair_design`` and ``repair_timing -hold`` on the extracted
  parasitics,
- legalizes with every unchanged cell locked, and routes again.

Tool lines::

   [INFO RSZ-0034] Found 181 slew violations.
   [INFO RSZ-0038] Inserted 53 buffers in 189 nets.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1683.83, 918.34) end=(1684.52, 919.02), layer met3 on net hit_west0\[8\]

The detailed router read 43 untouched wires of ``6_final.odb`` back as
diagonal and stopped (DRT-1010). The same wires are orthogonal in the DEF.
The stage therefore removes every signal wire and routes the whole top again
from the guides, which took about 10 minutes and converged from 6,245
violations to none. Two antenna rounds (65 and 2 diodes) followed and left
no violation.

Results
-------

Figures from ``signoff run signoff/kempten_am.toml --only timing``.

============================== ========== ========== ==========
func mode                      6_final    first ECO  second ECO
============================== ========== ========== ==========
setup WNS, ss (ns)             +0.759     +0.166     +0.710
hold WNS, ff (ns)              +0.015     -0.008     +0.027
clock pins over 150 ps, tt     47         16         0
worst clock-pin slew, tt (ps)  522        509        110
pins over 0.75 ns slew, ss     505        403        331
pins over load limit, ss       5          22         3
ports without a buffer         4          0          0
sign-off run                   top_02     top_11     top_12
============================== ========== ========== ==========

The first round was worse than the database it started from. Three things
went wrong:

- ``repair_design`` sized the buffers of new nets by wire load, since those
  nets had no parasitics (EST-0027). It put ``wire8305``, a clkbuf_1, on a
  long wire into ``u_cand_table.u_macro/addr1[2]``, with a 2.9 ns edge and
  2.2 ns of delay, which took setup from +0.759 to +0.166 ns. The other
  ``wire*`` buffers are the new load misses (up to 355 fF against 181).
- One clock buffer for each net placed some buffers in the middle of two
  separate register groups, over a macro. The placer moved one 160 um away,
  which left ``hit_bus[0]`` to ``[6]`` and ``[17]``, ``[22]``, ``[38]`` at
  490 to 510 ps.
- The two ``g_map[2].u_map.addr1`` registers that got their own leaf buffer
  now clock later than ``addr1[7]``, and the scan path into
  ``addr1[4]_reg/SCD`` misses hold by 8 ps.

The second round groups the registers of a net within 150 um and places each
buffer on the register nearest the group's centre (20 buffers on 11 nets),
keeps buf_1, buf_2, clkbuf_1 and clkbuf_2 out of the repair, and repairs hold
with a 50 ps margin. It closes the clock-pin slew and the port buffers, keeps
setup and hold within 50 ps of the start, and leaves fewer slew and load
misses. ``signoff/kempten_am.toml`` now points at ``7_eco``.

The three load misses left are ``u_golden.u_macro/dout1[8]`` and ``[9]``
(30.2 fF against 27.56), which were under the limit before the reroute and
so got no buffer, and one more at the slow corner. The remaining slew misses
are still the long nets with antenna diodes (``_10766_/B2`` at 1.93 ns).

Unchecked
---------

- The full sign-off run ``build/signoff_top_20`` judged ``6_final``, since
  the second round was not ready when it started. Its drc, lvs and levels
  passed, and it failed only on the open items above and on pending rows
  that no longer apply. Drc and lvs of ``7_eco`` were still running
  (``build/signoff_top_21``) when this note was written.
- ``check_placement`` after fill reports one padding miss beside the tie cell
  ``g_map[2].u_map.u_macro_7414``. Only the drc run would show whether npc.2
  is broken there.
- The insertion delay was not shortened. It would need the bank branch made
  faster and the same delay taken out of every padded branch at once, which
  changes hold at every bank edge. That belongs in the clock tree stage.
