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

The ``clk`` pin is placed on the south edge near the centre line of the block,
and the tree root is at the centre of the bank block. The insertion delay from
the ``clk`` pin to any register or SRAM clock pin is at most 6.0 ns, measured
flat across both levels. The receivers and the serializer should be balanced
to the figure reported for the routed block.

Both clocks must run while either reset is held.

Data ports and budgets
----------------------

All budgets hold in the functional mode at the ss corner (1.60 V, 100 C). They
count from the mean arrival of the clock at the block's port registers, not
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
last hit of that crossing, and the second one cycle later. A new crossing can
start every two cycles. ``cand_data`` is zero whenever ``cand_valid`` is low.

Resets
------

Both resets are active low, asserted asynchronously and released inside the
block through a two-stage synchronizer.

================ ============================================ ================
Reset            Minimum low time                             Clock domain
================ ============================================ ================
``rst_n``        8 ``clk`` cycles and 4 ``ring_clk`` cycles   core
``ring_rst_n``   8 ``clk`` cycles and 4 ``ring_clk`` cycles   ring node
================ ============================================ ================

The SRAM contents survive both resets, so no table has to be reloaded. A core
reset clears ``CONTROL`` and sets ``THRESHOLD`` to 4, so the host must set
``run`` again before candidates flow. After ``run`` rises, hits stay dropped
for up to 2,100 cycles while one scrub pass completes.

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
apart.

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

Hand-off views
--------------

The views below are built by make into ``build/``. The top's own LEF and
Liberty are not built yet, so chip integration cannot use the top as a hard
macro until they are.

=========== =============================================== ======================
View        Content                                         Make target
=========== =============================================== ======================
GDS         layout of the top with the four banks merged    ``top-eco``
            (``build/kempten_am/7_eco.gds``)
GDS         layout of the bank (``build/am_bank/6_final``)  ``bank-final``
LEF         abstract of the bank                            ``bank-abstract``
LEF         abstract of the top                             not built yet
Liberty     timing model of the bank at the slow, typical   ``bank-abstract``
            and fast corners
Liberty     timing model of the top                         not built yet
Netlist     final Verilog netlist of each level             ``top-eco``,
            (``7_eco.v``, ``6_final.v``)                    ``bank-final``
SPEF        extracted parasitics, the bank per corner, the  ``top-eco``,
            top at the max rules                            ``bank-final``
SDC         constraints of the ``func`` and ``shift`` modes committed in
                                                            ``constraints/``
=========== =============================================== ======================

The SRAM Liberty views are typical only and are derated by 10%. Timing figures
that depend on them, the Liberty view of the top included, are estimates.
