Bank clock tree: the ungated branch arrives late
================================================

The tree builder treats the 75 clock gates as macro sinks of ``clk`` and
builds a separate tree below each gate. The few ungated registers (the valid
bits of the hit, write and local registers, ``hit_first``) hang on a branch of
their own, which it pads with ten delay buffers to meet the gated branches.

::

   [INFO CTS-0011]  Clock net "clk" for macros has 75 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 9 sinks.
   [INFO CTS-0036]  inserted 10 delay buffers
   network latency g_road[50].u_road.g_layer[0].match_bit_reg/CLK   2.369
   network latency hit_out[7]_reg/CLK                               2.919

Diagnosis
---------

The padding overshoots. The ungated registers come 0.34 ns after the mean
register arrival (2.58 ns, slow corner, placement estimate), while sign-off
holds registers on port paths to 300 ps of the mean. The hit valid bits and
``hit_first`` are such registers. ``-delay_buffer_derate 0.7`` changed nothing,
and ``remove_buffers`` on the chain reported a removal but left the buffer in
place.

Fix
---

After the tree, the stage walks back from the latest register to the nearest
delay buffer and takes it out in the database, as long as the latest register
stands further above the mean than the earliest stands below it. One buffer
came out. The latest registers are then the write register behind its gate.

============================ ============== ==============
slow corner, two corners     before         after
loaded (ns)
============================ ============== ==============
earliest register            2.604          2.604
latest register              2.916          2.855
mean                         2.691          2.691
WNS after repair             +0.127         +0.096
worst hold after repair      +0.092         +0.103
============================ ============== ==============

The figures are estimates from placement. The fast corner and the extracted
layout were not checked here.
