Top tree: regional taps and trunk
=================================

Release 1.4's top hung each clock gate's registers on the tree builder's
subtree from the gate's output, in the block beside the ``clk`` pin. The
builder puts a subtree's root at the centre of its sinks, so the
configuration group, whose registers and SRAMs reach from the west maps to
the east macros, was clocked through the middle of the bank block and back
(``runs/top_clock_trace_01.rst``). Its latest register stood at 5.114 ns at
ss on the tree stage and 5.894 ns on the final layout, after a relay.

We built the top's tree stage (``4_cts``) of the 2.0 netlist again and again
on one placement, with the bank's views from its own tree stage
(``ABSTRACT_SOURCE=4_cts``), 4 threads, and changed only
``flow/kempten_am/cts.tcl``. Figures are late arrivals at ss with the 5%
derate on the placement estimate, at the register and SRAM clock pins of the
top's ``clk`` tree, in ns. The first column is the latest one before the
branch balance, the second after the tree stage's repair.

========================================================== ======= ======= ====== ===========
Trial                                                      Before  Final   Trunk  Trunk edge
========================================================== ======= ======= ====== ===========
release 1.4, builder subtree from each gate (relC build)   5.114                  
taps on a 6 x 3 lattice, 400 um chains, builder skipped    5.950                  
the same with buf_16 taps, a chain per tap                 5.340   5.383   247    
one trunk per root, each tap from the nearest stage        6.557                  
each tap from the stage on its shortest path, 1,000 um     4.399   4.402   63     0.59
the same, at most two long wires a stage, 800 um           4.693                  
at most two long wires a stage, 1,000 um                   4.437   4.430   77     0.57
one long wire a stage, a second buffer beside it, 1,000 um 4.320   4.223   94     0.33
========================================================== ======= ======= ====== ===========

The trunk edge is the worst slew at ss on a trunk stage's input.

- In the second trial the tap of 397 configuration registers got no tree:
  the builder skips a net whose driver is in its buffer list (CTS-0105), and
  the long-net step then hung all 389 registers on one clkbuf_16
  (1.8 ns). Taps are buf_16 while the builder runs and clkbuf_16 after it.
- A chain of its own for every tap left each gate driving up to 15 chain
  heads (0.80 ns through the gate) and put 247 stages on the die.
- Taken from the nearest stage, a tap 1,100 um from the root was clocked
  through the far west loop of another tap, 3,500 um of path.
- On the placement estimate a clkbuf_16 stage takes about 0.33 ns of its
  own and 0.18 ps per um of wire, so 1,000 um stages cost about 0.5 ns per
  mm against 0.9 ns per mm at 400 um. Two 1,000 um wires on one stage gave a
  0.57 ns edge; one wire a stage, with a second buffer beside the stage for
  a second branch, keeps it at 0.33 ns.

On the bank's tree-stage views the last form's latest register was a map address register
of the north-west maps behind the strip gate, 4.223 ns: pin buffer and
``top_clock_root`` 0.97 ns, the gate 0.40 ns, the head and three trunk
stages over 2,600 um 1.92 ns, the tap and two levels of the local tree
0.94 ns. The tree stage's repair left setup at +0.127 ns and hold at
+0.021 ns on the estimate. No layout was routed in these trials.

On the final bank views
-----------------------

Build A of release 2.0 placed the top on the final bank's views, whose port
registers stand 0.43 ns later after the bank pin than the tree-stage views'.
The balance against the banks then puts a stage in front of the top's root,
and with one root buffer for the 20 gates and six trunk heads in the block
the gates' clock pins read up to 0.190 ns of slew at tt (20 pins over the
0.15 ns limit). Split over three roots of at most nine loads, and with the
balance stage sized to the gap, on the same placement:

=================================== ============== ==============
Figure (tree stage, estimate)       one root       three roots
=================================== ============== ==============
balance stage in front of the roots clkbuf_1       clkbuf_4
top port registers, mean at ss      3.476 ns       3.461 ns
banks' port registers at ss         3.450 ns       3.466 ns
latest register clock at ss         4.581 ns       4.578 ns
worst clock pin slew at tt          0.190 ns       0.144 ns
clock pins over 0.15 ns at tt       20             0
=================================== ============== ==============

A clkbuf_1 in front of the three roots moved them 0.89 ns against a gap of
0.44 ns, so the balance tries every size and keeps the nearest. The latest
register of build A's tree stage (``g_map[1].u_map.addr1[9]_reg``) takes
1.291 ns to its gate (pin buffer, balance stage, root), 0.343 ns through the
gate, 1.925 ns along the head and three trunk stages over 2,600 um and
1.019 ns through its tap and local tree. Builds A and B gave the same
``4_cts.odb``.
