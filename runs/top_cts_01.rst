Top clock trees on the placed bank view
=======================================

The first clock trees of the top, built by ``clock_tree_synthesis`` with the
SRAM clock pins taken off before the tree and joined to the nearest register
leaf after it. The banks stayed on the builder's macro tree. The bank view was
still the one written from the placed bank, without its own tree, so its
clock path reads 1.56 ns at least and 3.45 ns at most at ss_100C_1v60.

Diagnosis
---------

The first tree left the wire from each clock pin to the tree root unbuffered.
Both pins stand on the south edge and the builder puts its root at the centre
of the sinks, about 850 um away, where the port's own buf_2 driver gave a slew
of 1.38 ns at the root buffer::

   2    0.183    1.379    1.033    1.033 ^ clk (in)
   2    0.105    0.200    0.801    1.834 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)

``repair_clock_nets -max_wire_length 200`` cut every long clock wire into
chains of plain buffers (197 buffers in 56 nets) and raised the largest
register latency to 9.9 ns. A clkbuf_16 placed at each pin before the tree
made the builder skip both clocks (CTS-0105, the net already drives a clock
buffer). The fix that held is a clkbuf_16 at each pin inserted after the tree,
which drives the same wire with a slew of 0.25 ns.

The builder balances the register tree against the bank's clock path. With
the placed bank view it delays the top's registers by more than 3 ns through
chains of clkbuf_16, and the clock gates, which it keeps on the macro tree
with the banks, come out about 2 ns earlier than the ungated registers. Both
follow from a bank view without its own tree, and were left for the routed
bank view.

============================= ============ ============ ============
ss_100C_1v60, placement RC    first tree   wire repair  pin buffer
============================= ============ ============ ============
WNS (ns)                      n/a          -1.591       -0.188
TNS (ns)                      n/a          -8.25        -1.14
hold WNS, both corners (ns)   n/a          -0.005       +0.011
hold buffers                  975          n/a          934
clk register latency (ns)     up to 7.48   up to 9.89   4.30 to 6.57
bank clock pin latency (ns)   n/a          n/a          2.74
ring_clk latency (ns)         1.58 to 2.62 up to 4.27   1.70 to 2.16
============================= ============ ============ ============

The worst setup path with the pin buffers is ``threshold`` into every bank,
where the placed bank view asks for 7.44 ns of setup behind its clock pin.
The first tree's report stopped on a wrong report option, so its slack was
not recorded. All SRAM figures rest on typical-only views and are estimates.
