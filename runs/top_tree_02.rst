Top clock tree: banks on their own branch
=========================================

The top of run top_eco_05 clocked its registers 3.7 to 5.6 ns after the pin
at ss, and sign-off found its port registers 0.840 ns from their mean (limit
0.5, top_signoff_05). Its tree was the builder's, which padded every register
branch towards the banks' view latency with chains of up to six clkbuf_16
delay buffers, and whose delay buffers the flow then took out one at a time.

Cause
-----

A clock path of the latest register (``hit_bus[20]_reg``, 5.65 ns) ran through
the pin buffer, the root, one level, four delay buffers, a leaf, another delay
buffer, the hit gate and three buffers below it. The earliest top port
registers (``cand_data``, 4.15 ns) passed five delay buffers and two levels.
The trim loop that took delay buffers out above the latest port registers had
looked the registers up by name with ``get_cells``, which reads a bus index
as a pattern, so every register with an index in its name (the hit bus, the
candidate outputs, the map addresses) was silently left out of the balance.

Trials at the tree stage
------------------------

All from the placed top of run top_eco_05 (``3_place``), bank views of
bank_route_06, estimate after placement, ss.

=============================================== =================== ===========
Tree                                            top registers       stages
=============================================== =================== ===========
builder with the banks as sinks (top_eco_05)    3.31-5.36 (ports)   padding
banks taken off, own branch, builder for the    3.82-4.79           3 at banks
rest
and register branches balanced by clkbuf_1      4.33-4.79           54 + 4
and long builder nets grouped, single loads too 4.03-5.17 (first)   not kept
and long nets grouped in twos or more, builder  4.15-4.81           53 + 5
asked for a buffer every 400 um
=============================================== =================== ===========

With the banks off the builder's sinks, it no longer inserts delay buffers
on every branch (7 in front of gated branches remain). Buffering a single far
load of a long net only added a stage to it; such groups are left alone. The
last line is the tree of the flow (``flow/kempten_am/cts.tcl``): the banks'
root at the centre of the four bank clock pins (1670.0, 874.5 um) behind five
clkbuf_1 stages, the top's port registers at 4.29 to 4.80 ns with a mean of
4.36 ns against 4.41 ns for the banks' port registers.

A global route of this tree with repair_design at a slew margin of 50% ran for
over 30 minutes without finishing its first pass and was stopped; the flow
keeps 30%.

Routed top (top_eco_06)
-----------------------

The flow from the tree to the ECO on the bank views of bank_route_07, with the
ECO's second round as first written (slew and hold repair on the rerouted
layout, then routing of the touched nets), gave, in a sign-off run limited to
slack, clocks and electrical (top_signoff_06):

- setup +0.178 ns, hold +0.054 ns; the scan link that missed hold in
  top_signoff_05 passes;
- port register skew 0.551 ns (limit 0.5): the map address registers at the
  far west end of the hit branch stood up to 5.14 ns, the candidate outputs at
  4.40 to 4.59 ns, mean 4.60 ns;
- slew: 89 pins over 0.75 ns at ss, worst 2.295 ns on ``wire8341/A``, a
  buf_12 driving a long net. The ECO's repair_design had sized the nets by
  wire load (EST-0027) and never saw that edge.

Both led to changes in the ECO: a repeater halfway on each net with a load
over the slew limit on the extracted layout, and one clkbuf_1 stage for each
branch of port registers more than 0.15 ns before their mean, judged on the
extracted layout. A trial of that ECO on the same database left slew only on
diodes and the repeaters' own inputs (16 pins, worst 0.85 ns), but its second
round had also put clkbuf_16 repeaters on two clock nets after the hold
repair, and hold then missed by 0.169 ns; the second round now leaves clock
nets alone.

Routed top on the bank of bank_route_08 (top_eco_07)
----------------------------------------------------

With those ECO changes and the bank views of bank_route_08 (view clock tree
paths 2.203 to 2.636 ns at ss), sign-off limited to slack, clocks, electrical
and routing (top_signoff_07) gave setup +0.485 ns, hold +0.058 ns, routing
clean (the ECO's second round kept the router's met3 patches: 1,779 in the
final DEF against 1,740 before the ECO), one slew pin (0.824 ns on the input of
an ECO clock buffer at a leaf 1.2 mm from its level buffer), and port register
skew 0.581 ns. The branch-wise stage had moved the candidate outputs (48
registers) up, but the map address registers in the far west still stood
0.58 ns after the mean, and within their own gated branch the leaves differ by
0.47 ns.

Two changes followed (commit 3ca0d9c): the tree puts a clkbuf_16 halfway to a
lone load more than 600 um from its driver, and the ECO stages port registers
leaf by leaf, up to three clkbuf_1 stages, wherever a leaf stands more than
0.25 ns before the latest port register. A trial of that ECO on the database
of top_eco_07 (33 stages on 15 leaves) passed sign-off's clock group with port
register skew 0.444 ns at ss, 0.250 ns at tt and 0.163 ns at ff, setup
+0.451 ns and hold +0.072 ns in the flow's report, and left the one slew pin
that the tree change addresses.

Final top (top_eco_08)
----------------------

The flow of commit 3ca0d9c from the tree on, on the bank views of
bank_route_08, built stage by stage at 8 threads. The tree put 29 buffers on
long builder nets (six of them halfway to a lone far load), 94 branch stages
and five stages in front of the banks' root. The ECO staged 15 leaves of port
registers (33 stages), repaired 12 long nets and 184 hold endpoints in its
first round, and 3 hold endpoints in its second. Flow report: setup
+0.370 ns, hold +0.087 ns, no pin over the slew limit.

Its sign-off (top_signoff_08, every group) gave SIGNOFF FAIL with 26 groups
passed: setup +0.370 ns, hold +0.087 ns, electrical (no slew or capacitance
miss), routing, equivalence, gate-level simulation, mutants (96.7% and 100%),
coverage and IR (0.343%). Failed: clocks (port register skew, below), and drc
and lvs on the bank inside it, whose met3 minimum area is open in its own
sign-off (bank_signoff_12), so that nothing shows the macro clean.

The port register skew failed: ``u_hit.pin_valid[0..1]_reg`` stood at
5.142 ns against a mean of 4.485 ns. The mean that sign-off uses is the
port reference of the SDC, the mean clock arrival of all the top's ``clk``
registers (``u_cand.crossing[0]_reg`` stands nearest it), not the mean of the
port registers, which stood at 4.72 to 5.14 ns after the ECO's stages (4.835 ns
on average for the 116 that the ECO counts). The ECO's stages therefore moved
the port registers away from the reference: its target should have been that
mean. On the database of top_eco_07 the same ECO had given 0.444 ns; what
differed between the two tops was not traced.

