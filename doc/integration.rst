Integration notes
=================

kempten_am is the road finder of one trigger sector. It takes hits from the
link receivers on its west edge, sends at most two candidates per crossing to
the serializer on its east edge, and is configured over the crate ring on its
south edge. These notes list what the chip must provide around it. Port
functions, frames and registers are given in the interface note (Interface of
kempten_am).

Clocks
------

============ ========= ================================================== ==========
Clock        Period    Source                                             Pin edge
============ ========= ================================================== ==========
``clk``      12.475 ns the chip's core clock, shared with the link         south
                       receivers and the candidate serializer
``ring_clk`` 25 ns     the crate ring clock, asynchronous to ``clk``       south
both, shift  50 ns     the scan clock, with ``scan_en`` high               south
============ ========= ================================================== ==========

The ``clk`` pin is placed on the south edge near the centre line of the block.
The insertion delay from the ``clk`` pin to any register or SRAM clock pin must
be at most 6.0 ns, measured flat across both levels. The routed block reaches
its own registers 2.864 to 4.704 ns after the pin at ss_100C_1v60 and 1.062 to
1.762 ns at ff_n40C_1v95, its SRAM clock pins 3.038 to 4.323 ns at ss and
1.126 to 1.618 ns at ff, and the banks' registers 3.213 to 4.024 ns at ss and
1.173 to 1.466 ns at ff (flat run project_checks_20).

The port budgets of ``clk`` count from one register,
``u_cand.bitmap[219]_reg``, which the clock reaches 3.614 ns after the pin
at ss and 1.345 ns at ff. Those of ``ring_clk`` count from
``u_ring.line_slot[7]_reg``, 2.051 ns after its pin at ss and 0.791 ns at ff
(each the mean of its early and late arrival, project_checks_20).
The hand-off SDC names both. The port registers of the block lie within
0.318 ns of their mean arrival at ss (top_signoff_27). The receivers and the
serializer should be balanced to these figures.

Both clocks must run while either reset is held.

Data ports and budgets
----------------------

All budgets hold in the functional mode at the ss corner (1.60 V, 100 C). They
count from the clock's arrival at the reference registers given in Clocks, not
from the clock pin, so the chip side must be timed against that arrival.

=============== ======= ============ ================ ========================
Ports           Edge    Clock        Budget outside   Delay
=============== ======= ============ ================ ========================
``hit_*``       west    ``clk``      5.6 ns           input, max
``cand_*``      east    ``clk``      6.2 ns           output, max
``ring_din``    south   ``ring_clk`` 10 ns            input, max
``ring_dout``   south   ``ring_clk`` 11 ns            output, max
scan ports      south   shift        40% of 50 ns     input and output, max
=============== ======= ============ ================ ========================

Minimum delays are 0 ns. Every port is timed with a
``sky130_fd_sc_hd__buf_2`` driver and a 20 fF load.

The first candidate of a crossing is on the pins 10 ``clk`` cycles after the
crossing's second cycle, whether or not that cycle carries hits, and the second
one cycle later. A new crossing can start every two cycles. ``cand_data`` is
zero whenever ``cand_valid`` is low.

Resets
------

Both resets are active low and may be asserted at any time. Inside the block
the core reset acts from the first rising edge of ``clk`` after ``rst_n``
falls, and the ring
reset from the pin; each is released through a two-stage synchronizer, two
edges after the pin rises. A candidate launched at the core reset's first
edge leaves whole.

================ ============================================ ================
Reset            Minimum low time                             Clock domain
================ ============================================ ================
``rst_n``        8 ``clk`` cycles and 4 ``ring_clk`` cycles   core
``ring_rst_n``   8 ``clk`` cycles and 4 ``ring_clk`` cycles   ring node
================ ============================================ ================

The SRAM contents survive both resets, so no table has to be reloaded. A golden
pair whose odd frame got status 0x07 is written again, even word first. A core
reset clears ``CONTROL`` and sets ``THRESHOLD`` to 4, so the host must set
``run`` again before candidates flow. After ``run`` rises, hits stay dropped for
up to 2,100 cycles while one scrub pass completes.

A ring reset drives ``ring_dout`` to 0x00 while it is held. Every frame that
passes through the block in that time is lost for the nodes further down the
chain.

Ring
----

The block is one node of the crate's ring chain. ``ring_din`` comes from the
previous node and ``ring_dout`` goes to the next one. Every byte is passed on
with a fixed delay of 16 ``ring_clk`` cycles, and the hop byte of every frame
is decremented. A frame is served by the node that receives it with a hop byte
of 0, so the host addresses this block by the number of nodes ahead of it in
the chain. Frames for this block must start at least 16 ``ring_clk`` cycles
apart, and a read frame at least 18 cycles after a write frame.

Scan
----

Shift mode has ``scan_en`` high and both clocks at 20 MHz. Internal resets are
held inactive and every clock gate is open while ``scan_en`` is high. Each
chain holds at most 1,000 flops. The bank chain lengths below are estimates
from the review's count of 3,304 scan flops per bank, and the exact lengths
are given here once scan is inserted.

=============== ================================ ============ ==============
``scan_in`` bit Chain                            Clock        Flops
=============== ================================ ============ ==============
4b + k          bank b, chain k (b, k = 0 to 3)  ``clk``      about 826
16 to 18        top                              ``clk``      at most 1,000
19              top                              ``ring_clk`` at most 1,000
=============== ================================ ============ ==============

``scan_out`` uses the same bit numbering. It stays low until the chains are
stitched in the layout.

Supply
------

The top grid has horizontal met5 straps across the whole core and met4 straps
outside the SRAMs and banks. The met5 straps end on the west and east edges.
The chip must connect the supply and ground at the west and east ends of every
met5 strap. These ends are the sources of the IR analysis, and there is no
feed point on the north or south edge.

The static drop is held to 3% per rail from those feed points, 1.0% inside a
bank and 2.0% at the top. The chip grid's own drop comes on top of that. The
analysis assumes 6 mW for each map SRAM and 10 mW for each 32-bit SRAM.
The drop is 0.0065% of the supply inside a bank and 0.246% at the top
(bank_signoff_28, top_signoff_27).

Power
-----

The project's power check (``make power-ratio``) times the final netlists of
both levels with their sign-off SPEF at tt_025C_1v80 and the switching
activity of two bench runs on the patched RTL: idle (no hits, scrubber and ring
running), the window from 426,520 to 481,398 ns of ``+test=idle``, and the
sustained workload, the window from 429,577 to 467,376 ns of
``+test=workload``. Standard-cell power in mW, SRAMs aside (project_checks_20):

======== ======== ======= ========== ============= =======
Level    Run      Clock   Sequential Combinational Total
======== ======== ======= ========== ============= =======
top      idle     2.852   1.481      1.165         5.498
top      workload 7.861   4.542      3.958         16.361
u_bank0  idle     0.209   0.140      0.112         0.461
u_bank0  workload 2.060   2.186      5.828         10.075
u_bank1  idle     0.209   0.140      0.119         0.468
u_bank1  workload 2.122   2.251      5.850         10.222
u_bank2  idle     0.214   0.145      0.116         0.475
u_bank2  workload 2.010   2.116      5.771         9.897
u_bank3  idle     0.214   0.145      0.124         0.484
u_bank3  workload 2.131   2.273      5.902         10.306
all      idle     3.699   2.050      1.637         7.386
all      workload 16.184  13.369     27.309        56.861
======== ======== ======= ========== ============= =======

Idle power is 0.130 of the workload's (limit 0.15). Over both levels, the
clock buffers with no gate above them (the top's pin buffer, bank star, root
and free tree, the ring's tree and each bank's trunk above its gates) take
1.932 mW in both runs, the gate cells 0.187 mW idle and 1.064 mW under the
workload, and the buffers below the gates 1.580 and 13.188 mW. In the idle
window the configuration gate stands open in 16.9% of the cycles, the
scrubber's gates in 12.5 to 50%, the golden copy's in 25%, and the gates of
the hit path and the candidate table in none. The chip's supply budget should
take the workload figure plus the SRAMs (6 mW for each map SRAM and 10 mW for
each 32-bit SRAM in the IR analysis).

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/am_bank/``
and ``build/handoff/kempten_am/``. They come from the final database of each
level, which is the bank's final stage and the top's functional ECO stage
(``9_func_eco``, the reset mark on release 2.1's final database). The
small views (LEF, Liberty and SDC of both levels) are also committed under
``views/`` by ``make commit-views``, and the top's sign-off checks that every
rebuild gives the same (``rebuilt``). The top is
handed off as one hard macro with the four banks and the eight SRAMs inside.

============== ======= ============================ ==========================================
View           Target  File in ``build/handoff/L/`` Read back with
============== ======= ============================ ==========================================
GDS            handoff ``am_bank.gds``,             not read back by ``make handoff``. They
                       ``kempten_am.gds``           are copies of ``6_final.gds`` and
                                                    ``9_func_eco.gds``, the files that
                                                    sign-off reads for DRC and LVS.
LEF            handoff ``L.lef``                    OpenROAD, with the kit's LEF. The macro
                                                    must have a pin for every port of the
                                                    netlist, a power and a ground pin, and
                                                    obstructions on every routing layer of
                                                    the level, and must link in a wrapper.
Liberty        handoff ``L_ss_100C_1v60.lib``,      OpenROAD, all three at once in the same
                       ``L_tt_025C_1v80.lib``,      wrapper. Every port must be a pin of the
                       ``L_ff_n40C_1v95.lib``       cell, and the latest output after ``clk``
                                                    must come later at ss than at tt, and
                                                    later at tt than at ff.
Netlist        handoff ``L.v``                      OpenSTA, in the timing read-back.
Netlist with   handoff ``L.pg.v``                   not read back.
supply pins
SPEF           handoff ``L_ss_100C_1v60.spef``      OpenSTA, in the timing read-back. Every
                                                    driver of a loaded net must be annotated.
SPEF           handoff ``L_tt_025C_1v80.spef``,     not read back.
                       ``L_ff_n40C_1v95.spef``
SDC            handoff ``L.func.sdc``               OpenSTA, in the timing read-back, with no
                                                    name that matches nothing.
SDC            handoff ``L.shift.sdc``              not read back.
============== ======= ============================ ==========================================

``L`` stands for the level, ``am_bank`` or ``kempten_am``. Each view has its own
rule, so that it is written again only when the content of its inputs changes.
The results of the two read-backs are written to ``readback_views.txt`` and
``readback_timing.txt`` beside the views. The target fails when a read-back
misses or cannot run.

- Each Liberty view and SPEF is written in an OpenROAD session with its own
  corner alone, because a session with several corners loaded gives the fast
  view the slow clock-to-output. The SPEF is extracted with that corner's
  rules: max at ss, nominal at tt and min at ff.
- The Liberty views are written without the SDC's ``buf_2`` driver on the clock
  ports, since the chip's own tree drives those pins. The clock arcs therefore
  hold the insertion delay of the level's tree alone.
- The top's Liberty views hold the banks and the SRAMs as macros with the views
  that its flow read: the bank's own timing view of the same corner and the
  SRAMs' typical view.
- The SDC files are the constraints of each mode as written out by OpenROAD,
  and not the source files in ``constraints/``. A source file takes its helper
  from the sign-off installation and picks the register that the port budgets
  count from each time it is read, which depends on the parasitics loaded at
  that moment. The written file is read after the slow corner's SPEF, as
  sign-off reads it, and names that register, so it stands alone.

The timing read-back loads the netlist, the slow corner's SPEF and the ``func``
SDC in OpenSTA at ss_100C_1v60, and the worst setup and hold slack must lie
within the record's tolerance (2% of the period, 0.249 ns) of the level's own
sign-off run at the same corner and mode (``build/signoff/L/report.json``,
which ``make signoff-bank`` and ``make signoff-top`` write). It was seen to
fail on a sign-off report whose setup slack differed by 4.956 ns. The flow's
own final reports would not serve as the reference, because they read the SDC
before extraction and so count the port budgets from another register.

In run handoff_12 (``8d578d4``) both levels' views were built and read back.
The timing read-back gave setup +0.195 ns and hold +0.337 ns at ss for the
bank, and +0.111 ns and +0.355 ns for the top, each equal to its sign-off
run.
