kempten-am plan
===============

kempten_am is the associative-memory road finder of one trigger sector. This
plan is its specification on the inside: the pipeline, the bank partition, the
internal buses, the memories and the resets. What is seen at the ports and
registers is in the interface note (Interface of kempten_am).

Pipeline
--------

Ek is the k-th rising edge of ``clk`` after the last hit of a crossing is on
the pins. West banks are ``u_bank0`` and ``u_bank2``, east banks ``u_bank1`` and
``u_bank3``.

===== ================================= ==================================
Edge  West bank path                    East bank path
===== ================================= ==================================
E1    hit pin registers, phase compare  same
E2    map SRAM port 1 takes the address same
E3    superstrip register, hit bus      same
E4    bank hit register                 
E5    match bits                        bank hit register (through west)
E6    road register (majority)          match bits
E7    east bank through register        road register
E8    top return register, parity       same
E9    candidate SRAM takes road A       same
E10   candidate output register (A);    same
      candidate SRAM takes road B
E11   candidate output register (B)     same
===== ================================= ==================================

Every bank path has the same 10 cycles from the last hit to the first
candidate. A west bank sees the hits one cycle early and its return spends one
cycle in the east bank's through register.

The SRAMs give read data after the falling edge, so each read uses a whole
cycle and is registered at the next rising edge.

Hit input
~~~~~~~~~

The pin registers take ``hit_valid``, ``hit_strip`` and ``hit_first`` at E1. The
phase logic of the interface note works on the pin registers. Each layer's map
is read on port 1 with the pin register's strip as address, chip select active
only for a valid hit of a crossing that is not already dropped.

A drop decided at the second cycle of a crossing (an early ``hit_first``) must
still remove the crossing's first cycle. The superstrip register of the first
cycle is loaded at the same edge at which the second cycle's pin register has
been compared, so the accept flag is applied to the valid bits there, at E3.

Hit bus
~~~~~~~

The hit bus is 48 bits, {valid, superstrip[6:0]} for each layer l in bits
[8l+7:8l], with ``first`` beside it as a 49th wire. The top drives ``first`` from
its own phase, delayed to the superstrip register. A bank judges a crossing
when the first cycle of the next crossing arrives, and the same ``first``
starts the new crossing's match bits afresh. The banks therefore get
``first`` in the first cycle of a crossing that follows one with a valid hit
on the bus (``bank_first``, a register beside the superstrip register). After
any other crossing their match bits are already clear, since the crossing
before it was judged, and a road register that was loaded clears itself one
cycle later. Before release 1.3 the banks got ``first`` in every crossing,
and at idle it toggled in every cycle into every match bit and the road
register's clear of all four banks, 0.46 mW of each bank's 0.58 mW of idle
logic power (``runs/idle_power_01.rst``). The candidate's crossing count
still takes ``first`` from every crossing.

Bank partition
--------------

``am_bank`` holds ``ROADS`` roads (default 64, at most 64). Road i of bank b is
road number 64b + i.

================== ===== ===== ======= =========================================
Port               Dir   Width Edge    Function
================== ===== ===== ======= =========================================
``clk``            in    1     south   core clock
``rst_n``          in    1     south   synchronous reset, active low
``bank_id``        in    2     south   b, tied at the top
``threshold``      in    3     south   from the ``THRESHOLD`` register
``hit_in``         in    48    west    hit bus
``hit_first_in``   in    1     west    ``first``
``hit_out``        out   48    east    hit register, to the east bank
``hit_first_out``  out   1     east    ``first`` register
``wr_in``          in    51    east    write bus {valid, road[7:0], pattern[41:0]}
``wr_out``         out   51    west    write register, to the west bank
``road_out``       out   66    east    {parity, valid, road bits[63:0]}
``thru_in``        in    66    west    west bank's ``road_out``
``thru_out``       out   66    east    through register
``scan_en``        in    1     south   scan shift enable
``scan_in``        in    4     south   chain inputs
``scan_out``       out   4     south   chain outputs, low until stitched
================== ===== ===== ======= =========================================

Registers of a bank:

- Hit register: ``hit_in`` and ``hit_first_in``, every cycle. The six valid
  bits and ``first`` load on every edge. The 42 superstrip bits load only when
  some valid bit of ``hit_in`` is set, behind one clock gate. It drives
  ``hit_out`` and ``hit_first_out``.
- Write register: ``wr_in``. The valid bit loads on every edge, the other 50
  bits only when ``wr_in`` is valid, behind one clock gate. It drives
  ``wr_out``.
- Local pattern register: {valid, index[5:0], pattern[41:0]}. Its valid bit
  loads on every edge with "write register valid and road[7:6] equal to
  ``bank_id`` and road[5:0] below ``ROADS``"; the rest loads only then. It alone
  drives the D pins of the pattern flops, so a write switches the road fanout
  in one bank and not in four.
- Pattern flops: six superstrips for each road. Road i loads the local pattern
  register when its valid bit is set and its index is i, behind one clock gate
  for each road. They have no reset. A road holds what the scrubber last sent.
- Match bits: one for each road and layer. Layer l's bit of road i sets when the
  hit register holds a valid hit on layer l whose superstrip equals the road's
  layer-l superstrip. When the hit register holds ``first``, the bits are loaded
  from the current cycle's matches alone, so they hold exactly the matches of
  one crossing. One clock gate for each layer, open when the hit register holds
  a valid hit on that layer, or holds ``first`` while some bit of the layer is
  set.
- Road register: when the hit register holds ``first``, each road's bit is
  loaded with "count of its match bits at least ``threshold``, and ``threshold``
  not 0". In other cycles it loads zero. Valid is the OR of the road bits and
  parity the XOR of bits [64:0]. The register loads only when the new value or
  the old one is nonzero, behind one clock gate.
- Through register: ``thru_in``, loaded only when the new value or the old one
  is nonzero, behind one clock gate.

The local pattern register, the pattern flops, the match bits and the road
register stand behind the bank's core gate (Clocking), which passes the clock
only while one of them can change.

``rst_n`` clears the valid bits, ``first``, the match bits, the road register and
the through register at the next edge. The pattern flops and the data parts of
the hit, write and local registers have no reset.

The west banks' ``thru_in`` is tied to zero at the top. The east banks'
``hit_out`` and the west banks' ``wr_out`` and ``thru_out`` are left open.

Return capture and candidates
-----------------------------

At E8 the top takes the east banks' ``road_out`` and ``thru_out`` (the west banks'
returns). A return whose 66 bits do not have even parity is counted in
``PARITY_ERRORS`` and its road bits are not used. The road bitmap is the 256 road
bits, bank 0 lowest.

Between E8 and E9 the lowest set bit A is found and sent to the candidate SRAM's
port 1. The bitmap without A is registered at E9, and between E9 and E10 its
lowest set bit B is found and sent to the SRAM. The bitmap without A and B is
counted into ``DROPPED_ROADS`` by a pipelined population count. At E10 the
output register takes {crossing, A, word}, at E11 {crossing, B, word}.

The crossing number leaves the pin stage with ``first`` and follows it through a
delay line of the same length as the bank paths, so the output stage counts
crossings exactly as the pin stage does.

Scrubber and write bus
----------------------

The scrubber visits roads 0 to 255 in turn, one every eight cycles. In the
first two cycles of a slot it reads words 2r and 2r+1 on the golden copy's
port 1. The words are registered, decoded and, for a single error, the word
that holds the error is written back on port 0 in the first cycle of the slot's
second half in which the ring does not use port 0. The road goes out on the
51-bit write bus {valid, road[7:0], pattern[41:0]} to the east banks' ``wr_in``,
and on through their write registers to the west banks.

A ring write of either word of the road in flight, from its first read to the
end of its slot, cancels the write-back and the bus word.

The hit gate counts visited roads from the event that closed it. After 256
visits and a drain of 8 cycles, so that the last bus word has reached the west
banks' pattern flops, it opens at the next crossing boundary.

Configuration controller
------------------------

The ring node passes each access to the core over a four-phase request and
acknowledge handshake with two-stage synchronizers. The node holds the
command, address and data, which have no reset, from before it raises the
request until the acknowledge has fallen. The controller holds the read data
and status stable while its acknowledge is high.

- Each domain's reset state is synchronized into the other. The node drops its
  request and ends the access with status 0x07 when it sees the core in reset,
  and refuses new accesses with 0x03 until it sees the core out of reset.
- After its own reset the controller serves a request only once it has seen the
  synchronized request low, so nothing requested before or during its reset is
  served.
- The controller drives every SRAM's port 0 through registered stations next
  to the SRAM. The stations' chip select and write enable have a synchronous
  reset and the address and data none, so an asynchronous reset edge never
  reaches an SRAM pin inside its setup window. The second word of a golden pair
  is issued whether or not reset has come.

Resets
------

Each reset pin goes through a synchronizer whose first stage clears as soon
as the pin falls and which is released two edges after the pin rises. The
core's second stage samples the first, so the core reset acts from the first
edge after the pin falls; the ring's second stage clears at once, as both did
in release 1.3 (Gate enables at reset). While ``scan_en`` is high the synchronizer outputs are
forced inactive. The banks' ``rst_n`` is a register of the synchronized core
reset, since the bank resets synchronously.

Sizing
------

The first synthesis of ``am_bank`` at ``ROADS`` = 64 (``make synth``, slow-corner
Liberty) gives 9,656 cells and 113,757 um2, of which 3,353 flops and 75 clock
gates. The plan estimated 14,500 cells. Even the largest allowed ``ROADS`` stays
below that estimate, so we keep ``ROADS`` = 64, the value nearest to it and the
golden copy's full capacity. We neither pad nor cut the function to reach the
estimate. Scan replacement brings the bank to 134,733 um2, and placement with
its repair buffers to about 144,000 um2.

The top synthesizes to 7,987 cells and 82,449 um2 without the banks and SRAMs,
95,105 um2 with scan flops.

Utilization
~~~~~~~~~~~

Utilization of an outline is the standard-cell area, taps and tie cells
included and fill, decap and spare cells left out, over the core area, read on
the placed database after its repair (``3_place``). The spares' own share is
reported beside it (Spare cells). That is where the outline is set. The
clock tree, hold buffers and antenna diodes come later and are reported beside
it as the routed figure, not held to the target.

Bank outline
~~~~~~~~~~~~

The bank is sized from its scan netlist at 50% utilization, with a factor of
1.09 for placement buffers and taps found over three placement runs. With the
core gate and the two gates held open the scan netlist is 135,038 um2, which
gives a core of 542.80 x 544.00 um on the site and row grid and a die of
553.84 x 554.88 um (307,315 um2, under the 309,000 um2 outline goal). The
placed bank reads 51.0% (runs/project_checks_02.rst).

The die is the core plus 5.52 um on the west and east and 5.44 um on the south
and north for the end caps and the supply rings' vias, so the outline goal of
309,000 um2 allows a scan netlist up to about 135,800 um2 at 50%.

Top outline
~~~~~~~~~~~

The utilization target is flat: all standard-cell area of both levels and the
SRAMs over the top core area.

============================== ============
Item                           Area (um2)
============================== ============
top cells with scan            95,105
four banks (timing view area)  577,412
six maps                       1,219,640
golden copy                    284,539
candidate table                190,713
total                          2,367,409
============================== ============

At 45% this needs 5.26 mm2, which at 1.8:1 is 3,077 x 1,709 um. The core is
3,120.18 x 1,729.92 um (1.80:1), placed on the site and track grid, which gives
43.9% at the floorplan and about 44.4% once the top's repair buffers are
placed. With margins of 10.12 um west and east and 10.88 um south and north the
die is 3,140.42 x 1,751.68 um (5.501 mm2), under the outline goal of 5.53 mm2,
which leaves 0.5% for a change of the bank outline. The placement check of the
sign-off tool counts each bank's whole outline and reads higher. That figure is
recorded, not held to 45%.

Floorplan
---------

The floorplan follows the data flow from west to east.

- The six maps stand in two columns of three at the west, beside the hit pins.
  The rows are R0, MX and R0, so the gap between two rows carries the pins of
  one port only (40 port-0 pins or 22 port-1 pins). Each macro edge gets a band
  of two tracks of its running layer per pin, at least 20 um.
- The four banks stand in a 2x2 block in the middle, ``u_bank0`` north-west,
  ``u_bank1`` north-east, ``u_bank2`` south-west and ``u_bank3`` south-east. The
  south row is mirrored (MX), so every bank's clock pin faces the horizontal
  channel. The channels are 29.44 um (vertical) and 29.92 um (horizontal).
  Feedthrough pins stand at equal y on facing edges, so every hop between banks
  is a straight met3 wire across the channel.
- The golden copy (MX) and the candidate table (R0) stand at the east with their
  read ports facing one 95 um gap, which the scrubber and the candidate stage
  share. The encoder and return registers sit in the column between the bank
  block and these macros, beside the candidate pins.
- The ring node and the configuration controller sit in the south strip.
- Soft placement blockages cover the channels between banks and the bands
  between macros.

Clocking
--------

``clk`` enters on the south edge near the die's centre line. A clkbuf_16 at the
pin drives the top's trunk, which reaches the four bank clock pins in the
horizontal channel, the SRAM clock pins and the top's register groups. The
insertion delay from ``clk`` to any register or SRAM pin must be at most 6.0 ns
at the slow corner, measured flat. ``ring_clk`` has its own small tree in the
south strip.

Latency budget
~~~~~~~~~~~~~~

The first routed layout missed the 6.0 ns by 91 ps. The bank's tree took 2.7
to 3.5 ns at the slow corner for a 554 um outline, in ten stages: the tree
builder put two levels of clkbuf_16 above and below every sdlclkp_1 and three
above the gates, and padded the free branch with six clkbuf_16 delay buffers
to meet the gated ones. The top padded each of its register branches to the
banks' latency in turn (37 more delay buffers). The padding toggled every
cycle.

We now count stages. At the slow corner a clkbuf_16 stage takes 0.25 to 0.45
ns and an sdlclkp stage 0.3 to 0.5 ns, depending on its load, and the 5% late
derate adds to both.

============================================ ======== =========================
Segment                                      Budget   Stages
============================================ ======== =========================
top, pin to the bank clock pins              2.6 ns   pin buffer, 5 to 6 buffers
bank, pin to every register                  2.6 ns   6 (Bank tree)
margin for extraction and the SRAM branches  0.8 ns
total                                        6.0 ns
============================================ ======== =========================

The routed bank reaches its registers 2.43 to 2.89 ns after its pin at the
slow corner with derates (run bank_route_08, after its final stage's repair of
late leaves). Since release 2.4 the final stage also balances the port
registers against their own median arrival, in a band of 0.04 ns: late port
leaves move to a new buffer in its first round and port leaves are sized in
its second, which took the bank's port registers from 0.30 to 0.07 ns of
spread at ss (runs/bank_port_skew_01.rst). In the flat run the banks' registers stand 3.99 to 4.87 ns after
the top's pin and the top's own 3.97 to 5.40 ns, so the flat insertion delay is
5.399 ns (project_checks_04; 5.664 ns in project_checks_02). The bank keeps to
its share; the top's branches reach the banks' pins after five balancing
stages, and its own map columns in the far west come last.

The top's trunk runs about 900 um north from the pin and 600 um east or west
to a bank pin, so it needs a repeater about every 300 um. The map SRAMs of the
outer west column stand about 1,950 um from the pin and take one or two
stages more than a bank pin, which the bank's own six stages cover. They stand
on the top's register tree, not on a tree of their own.

Bank tree
~~~~~~~~~

The bank's tree is built by its own script, not by the tree builder. Every
register stands six stages below the clock pin:

============ ============================================ =====================
Stage        Core branch                                  Free branch
============ ============================================ =====================
1            root clkbuf_16 at the clock pin              same
2            core gate (sdlclkp_4)                        free gate (sdlclkp_1,
                                                          held open)
3            four clkbuf_16 trunk buffers, 19 gates       one clkbuf_2 trunk
             each                                         buffer
4            72 leaf gates: 64 pattern, 6 match,          hit, write, through
             local, road                                  and valid gates
5            clkbuf_16 beside each gate, one for every    same
             four leaves, and one more for late leaves
6            clkbuf_8 or 16 by span at each group of      same
             about 12 registers
============ ============================================ =====================

The core gate passes the clock to the roads, the local pattern register and
the road register. The free branch clocks the bus stations: the hit, write and
through registers behind their gates, and the valid bits (hit, first, write,
local) behind the valid gate, which is held open. The free gate and the valid
gate exist only so that both branches have the same stages and follow each
other over the corners. The free trunk is a clkbuf_2, so that its four gates
see about the delay that the core's four trunk buffers give their 72. Below
the leaf gates both branches follow the same rules, because the station
registers spread as far as a road's do.

The registers below a leaf gate are clustered by place into groups of about
twelve. A leaf buffer at the group's centre is a clkbuf_8 up to a span of
100 um and a clkbuf_16 beyond. A gate buffer whose registers stand more than
0.1 ns before the mean is made one size smaller. The core gate's trunk
buffers share the gates out by halving alone, so that each drives the same
number (19): with groups formed by place, one drove 22 gates and another 18,
and the gates on the larger one clocked their registers 0.17 ns later.

A gate buffer's leaves can lie in opposite corners of the bank, and the
leaves at the far end of such a star are the bank's latest registers. The
placement estimate after the tree does not show them, and global routes vary
from one run to the next by about as much as the miss. The bank's final stage
therefore extracts the routed bank corner by corner and moves each leaf whose
registers stand more than 0.2 ns after the mean to a second clkbuf_16 beside
its gate, driven by the gate in parallel with the gate buffer, with the gate
one size larger. Only the nets that this touches are routed again.

The placer groups the bank by layer, not by road, so the 42 pattern flops of
one road lie in six groups over the whole bank. All gates therefore stand in
one grid at the centre of the core, in rows of nine at 20 um, where the trunk
reaches them on short wires, and each gate's own buffer drives a star of leaf
buffers out to its register groups. A grid at 6 um packed the gates, their
buffers and some 300 clock wires into 50 um, and global routing overflowed
there (956 gcells on met3 and met4).

The core gate is enabled while any core register can change at the next edge:
during reset, when the hit register holds a valid hit, when it holds ``first``
while some match bit is set, and while a local pattern write or a road is in
the local or road register. With no hits, a bank's core sees the clock only
for the two edges of each scrubber write to one of its own roads.

The enable comes from the bank's registers, launched at stage 6, and from the
ports ``rst_n`` and ``bank_id``. Its longest path passes the six 64-input ORs
of the match bits. It must settle before the next rising edge at the core
gate, at stage 2, about 0.7 ns after the pin. From a bank register that
leaves 12.475 - 0.375 - 2.6 + 0.7 = 10.2 ns for about 2 ns of logic, and from
``rst_n``, whose budget is 3.0 ns outside, 7.3 ns. The latch in the gate is
closed while the clock is high, so an enable that changes after the rising
edge cannot cut a pulse. The gate's test enable is ``scan_en``, as at every
other gate, so shift reaches every flop.

The top's paths into a bank end on the free branch and the bank's returns
start on the road register, in the core. Both stand at the bank's latency in
its timing view, so the core gate does not lengthen the top-to-bank paths
beyond the bank's own latency, which the top's tree allows for.

Top tree and balance
~~~~~~~~~~~~~~~~~~~~

Every clock gate of the top stands in one block beside the ``clk`` pin,
directly on the root net, so that a closed gate stops its whole branch and an
idle cycle toggles only the pin buffer, the root and the free registers'
branch. Up to release 1.4 each gate got the tree builder's subtree from its
output. The builder roots a subtree at the centre of its sinks, and the
configuration group's registers and SRAMs stand from the west maps to the
east macros, so its tree ran from the block up over the bank block and back
(10 stages and 4.55 mm of routed net to a sink 2.72 mm away,
``runs/top_clock_trace_01.rst``). Its latest register reached 6.428 ns at ss
in release run 08 and needed a relay after routing.

The top's tree is now built in three parts (``flow/kempten_am/cts.tcl``):

- Regions. The core is cut into a 6 x 3 lattice of about 520 x 577 um. Each
  root net (the free registers on ``clk`` and each gate's output) gets one
  tap buffer for each region that holds its sinks, at the centre of those
  sinks and clear of the macros. The banks' clock pins and the SRAM clock
  pins stay off the taps (Bank tree, SRAM pins below).
- Trunk. A clkbuf_16 beside the root heads a trunk of clkbuf_16 stages to the
  taps. The farthest tap is reached first, and each later one starts from the
  trunk stage that gives it the shortest path from the root, preferring the
  stage farthest along the trunk where two paths are within 50 um. A path
  runs along the start's row to a column that is clear of the macros, up or
  down it and along the tap's row, with a stage at least every 1,000 um. A
  stage drives one long wire: a second branch from the same place gets a
  buffer of its own beside the stage, on the same input. Two such wires on
  one stage gave a 0.57 ns edge at ss in a trial.
- Local trees. The tree builder makes a tree below each tap only
  (``clock_tree_synthesis -clk_nets``), with a buffer at least every 400 um.
  It skips a net whose driver is in its buffer list, so the taps are buf_16
  while it runs and clkbuf_16 after it.

The stage count from the pin to a register is therefore set by its place, not
by the builder's choice of root:

========= ===================================== ==================================
Stage     Register behind a gate                Free register
========= ===================================== ==================================
1         pin buffer (clkbuf_16)                same
2         bank balance stage, where needed      same
3         one of three ``top_clock_root``       same
          buffers (clkbuf_16)
4         its gate (sdlclkp_4), in the block    the free trunk's head
5         the trunk's head (clkbuf_16)          trunk stages, one per 1,000 um
6 and on  trunk stages, one per 1,000 um, the   the tap and the builder's
          tap and the builder's local tree      local tree
========= ===================================== ==================================

The gates and the free trunk's heads share three root buffers, at most nine
loads each: one root for all 26 gave the gates' clock pins 0.190 ns of slew
at tt on the tree stage, against the 0.15 ns limit. The balance against the
banks puts one stage in front of the three roots or of the banks' root, of
the size (clkbuf_1 to clkbuf_16) that brings the two nearest.

A clkbuf_16 stage with 1,000 um of wire takes about 0.5 ns at ss on the
placement estimate, so the trunk costs about 0.5 ns per mm of path. The
farthest taps (the north-west maps, about 2,600 um of path from the block)
take three trunk stages. The budget at ss, with the tree stage of build A of
release 2.0 (``runs/top_tree_01.rst``):

=============================== =========== ===================================
Segment                         Budget (ns) Build A tree stage, latest register
=============================== =========== ===================================
pin buffer, bank balance, roots 1.4         1.291
gate and trunk head             0.5         0.343
trunk, three stages             1.6         1.925 (2,600 um)
tap and local tree              1.1         1.019
total at the tree stage         4.6         4.578
routing, extraction and ECO     1.1
plan figure (final, flat)       5.7
=============================== =========== ===================================

The plan's figure is 5.7 ns, 0.3 ns (5%) under the specification's 6.0 ns, and
the tree stage must leave at least 1.0 ns to it. Every register and gate clock
pin must be within the 0.15 ns limit at tt on the tree stage (0.144 ns on
build A).

The gates stay in the block beside the pin, so a closed gate still stops its
whole trunk and an idle cycle toggles only the ungated network: the pin
buffer, the roots, the free registers' trunk, taps and trees, and the banks'
star. On build A that is 114 cells at the top and 1.86 mW of the 7.41 mW idle
total at tt, the whole ungated network 0.14 mW more than release 1.4's, and
the idle ratio is 0.131 against the limit of 0.15 (``runs/release_run_11.rst``).
Gates cloned at the regional taps would have put the trunks of all gated
groups on the ungated network. In release 1.4 the latest
register moved 0.78 ns from the tree stage to the final layout, 0.36 ns of it
from balance stages that the ECO added in front of every gate.

The SRAM clock pins are taken off before the tree is built and join the
nearest leaf net of their own gate's subtree (of the free tree for a pin on
``clk``), never a net that also drives clock buffers, where an SRAM was
clocked 0.6 ns before the registers. A group's registers can stand far from
its SRAMs, so a pin more than 150 um from the nearest register of its
subtree gets a clkbuf_8 of its own beside it, fed from the net above that
register's leaf, which keeps the leaves' stage count without a long stub. A
pin whose gate clocks no register (the golden copy's) keeps its gate's net and
the builder's tree, and is balanced as a branch of its own.

Three balancing steps follow, each with clkbuf_1 stages. A stage drives a
single clock input beside it, so it costs little power, and it tracks the
tree's clkbuf cells over the corners.

1. Long nets. Around the macros the builder can leave a buffer far from its
   loads (one level buffer drove leaves 1.4 mm east of it, with a 0.99 ns
   edge at ss once globally routed). The loads of every builder net that spans
   more than 700 um are grouped within 400 um, and a group of two or more gets
   a clkbuf_16 at its load nearest the group's centre.
2. Register branches. A branch is the registers and SRAM clock pins behind
   one clock gate, or those of one free leaf. The builder balances each
   gate's subtree on its own, and the subtrees differ by the spread of their
   registers, from 3.0 ns at ss for a group beside the block to 5.2 ns for
   the configuration group in the far west. Every branch whose mean stands
   more than 0.15 ns before the median arrival of all of them gets one stage
   a round, below its gate (a clkbuf_4 beside the gate, in front of the
   subtree, where it stops with the gate) or in front of a free leaf's buffer.
3. Banks. The top's port registers (those that drive a bank input or take a
   bank output) are set against the banks' port registers, which the bank's
   view puts midway between its minimum and maximum clock tree paths after
   the bank's clock pin. The shorter branch gets stages in front of its root
   while the two stand more than 0.1 ns apart.

Balance is judged in the flat run with derates, at each corner:

- a top port register stands within 0.2 ns of the bank port registers that
  it meets;
- the port registers of any two banks stand within 0.2 ns of each other.

The star to the four bank pins makes the second hold by construction. The
top's own port registers (those on paths from and to its pins) must stand
within 0.5 ns of the mean clock arrival of all its ``clk`` registers in
sign-off, the arrival that the port budgets count from. The placement
estimate does not see the long routes to the map columns in the far west,
where the map address registers came out 0.70 to 0.76 ns after that mean
(late arrival at ss). The ECO on the routed top therefore measures the mean
on the extracted layout and balances the top's port registers and the top's
registers at the bank pins once more:

- the top's port registers include the first and last registers of its
  ``clk`` scan chains, which sign-off counts too (a map data register behind
  ``scan_in[16]`` stood 0.81 ns after the mean in a trial);
- a register more than 0.3 ns after the mean moves one stage up its branch.
  Its clock pin joins the input net of the clock buffer that drives it, or,
  where every load of that buffer is such a register, the buffer itself moves
  to the input net of the buffer in front of it. A stage takes 0.25 to 0.5 ns
  at ss. A register behind a gate stays behind it;
- a leaf of such registers more than 0.3 ns before the mean gets up to three
  clkbuf_1 stages, up to 0.1 ns short of the mean.

On the top of top_eco_09 this moved 72 registers, and sign-off's port skew
fell from 0.656 ns (top_signoff_08, where the ECO aimed at the latest port
register) to 0.299 ns at ss (top_trial_09).

The clock leaves and long-net buffers that the ECO adds after this balance
put stages in front of some registers at the bank pins again, and the hit
bus registers under the superstrip gate came out up to 0.97 ns after the
banks' port registers (project_checks_08). The ECO's second round therefore
balances the top's registers at the bank pins once more, on the layout
routed and extracted after its first round, and against the banks' own port
registers rather than a mean (``flow/kempten_am/port_balance.tcl``):

- the bank's final database gives, for each bank pin, the clock latency of
  the port registers behind it at ss (``am_bank_port_latency.tsv``). The
  clock arrival at a bank's clock pin plus that latency gives the window of
  bank registers that a top register meets, and its deviation is its distance
  to the window's farther end (limit 0.17 ns in late arrival, the plan's
  0.2 ns less a margin for the estimated wires);
- a gate whose registers at bank pins stand late on average is first made
  larger (its weak output stage drives the branch's first long wire), then
  moved up the free tree; then every clock cell whose registers are all such
  registers, and last the registers of each leaf, in two passes;
- each unit tries its own net and the nets above it, up to five buffer
  stages and never past a gate, through a new clkbuf_1 to clkbuf_16 beside
  the tap's driver, or a clkbuf_16 there and a second buffer beside the
  registers. The timer measures each trial with the new wires' capacitance
  set from their half-perimeter, judged on every register at a bank pin below
  the tap, and keeps the best one that cuts the deviation over the limit by
  0.03 ns, keeps the registers' clock pins within 0.17 ns of slew and the
  new buffers' pins within 0.5 ns, and leaves setup above 0.1 ns;
- a third round repairs slew, capacitance and hold on the routed and
  extracted result. In the first trials a scan link from a scrubber bus
  register, whose clock the balance had moved earlier, missed hold at ff by
  0.062 ns once routed, and two pins of the new buffers came out 0.02 ns over
  the 0.75 ns slew limit at ss.

The third round runs in an OpenROAD session of its own
(``flow/kempten_am/eco_last.tcl``). The SDC counts the port budgets from the
register that ``at_mean_arrival`` finds nearest the mean clock arrival when
the SDC is read, and OpenSTA cannot replace an input delay that has a
reference pin within a session. Read once on the routed database before the
clock edits of the first two rounds, the ECO's budgets counted from a
register at 3.199 ns at ss while sign-off's counted from one at 3.816 ns, and
the strip gate's enable passed in the ECO by 0.416 ns and missed sign-off by
0.201 ns (``runs/release_run_05.rst``). The last session extracts the
balanced layout, reads the SDC on it and repairs setup as well as slew,
capacitance and hold. Every extraction before a database is written runs in
a session apart (``extract_apart``), since OpenRCX drops the detailed
router's patches from the wires it extracts: the release run's top lost all
of them and sign-off found 605 met3 shapes under the minimum area.

The last session reports the latest register clock at ss and adds nothing
for the insertion delay. Release 1.4 hung its late configuration group on a
relay of clkbuf_16 stages after routing, with the new wires' capacitance set
from their half-perimeter in the trials. A load set on a net stands in the
timer in place of its extracted parasitics, and the last session read the
relay's and the port registers' new nets at zero load after routing them.
Each edit that the last session keeps is now made again without an estimate
once its trial is judged. The second round's balance sets its estimates to
zero before its repairs, which see those nets unrouted, and that session
writes its database without timing them again. Every repair on routed nets
therefore sees the wires that sign-off sees.

The long-net buffers of the first rounds take a net's late loads and leave
its antenna diodes on the driver's wire: on release run 08's ``net8159``
three diodes stayed 475 um from their buf_16 at up to 0.979 ns of slew. The
last session moves each diode over the slew limit to the net, among its own
and those of the buffers on it, whose nearest load stands nearest the diode;
the route's antenna check adds a diode wherever a gate then needs one.

The balance undoes an edit when setup falls below 0.1 ns and below the
setup that the layout had before the edit. A late register at a bank pin can
itself cause the setup miss: in a trial the move of the two late threshold
registers took setup from -0.58 to +0.057 ns, was undone against the fixed
floor, and every later edit of that balance was undone with it.

Clock gates
~~~~~~~~~~~

Leaf gates stand in each bank (one per road for the pattern flops, one per
layer for the match bits, one each for the local, road, hit, write and through
registers) and at the top for each gated register group. Every gate is
``sky130_fd_sc_hd__sdlclkp`` with ``scan_en`` on its test enable. The flow
chooses its drive strength.

A gate's enable must settle before the next rising edge at the gate. In
release 1.2 a top gate stood near the root of its branch, about 1.7 ns before
the registers' mean at ss, and the candidate's bitmap gate opened on the
parity check of the four returns, a 66-input XOR tree from the bank pins, and that path leaves the
banks' output budget for ``road_out`` 0.404 ns short at u_bank1
(project_checks_06). Opening the gate on the returns' valid bits alone gives
the same registers, since a return with bad parity loads zeros into a bitmap
that is already zero. That change was tried, but the top that synthesis made
of it did not close in the flow as it stands (``runs/release_run_02.rst``),
so release 1.2 kept the parity check in the enable. The root-gated tree
opens it on the valid bits (Top clock groups). A return budget of its
own for ``road_out`` and ``thru_out`` (7.30 ns outside the bank) was tried
next, and the bank built with it did not close in its final stage
(``runs/bank_budget_02.rst``). In release 1.1 the u_bank1 return missed the
6.30 ns budget by 0.110 ns (project_checks_09).

The third attempt leaves the RTL and the bank as they are and repairs the
top's side of that path against the budget. The top's own runs time a path
from a bank output with the bank's real delay, which comes about 3.3 ns
before the edge that the 6.30 ns budget allows, so they saw +3.2 ns of slack
at the gate's enable and had no reason to speed the parity tree up. The
bank's final stage now writes, for each output, the latest arrival within
its budget at the pin's driver, counted from the bank's clock pin
(``am_bank_port_budget.tsv``: the output delay taken from the mean clock
arrival at the bank's registers, late at ss). The top's ECO gives every
bank output that arrival (the clock pin's late arrival plus the table's
figure, as an assigned delay at ss) and repairs the top's paths from it to
0.15 ns of slack, then removes the assigned delays
(``flow/kempten_am/port_budget.tcl``). The margin covers the 0.02 ns by
which this view, timed from the bank's clock pin, reads later than the flat
run, and the tens of ps by which the later rounds' routes move it. In the
ECO of the release run the repair upsized five gates of the parity tree's
tail and swapped the pins of two, and the worst bank output went from
-0.137 to +0.154 ns against its budget edge (+0.199 ns after the ECO's last
extraction); the flat check gives u_bank1 +0.183 ns and u_bank3 +0.185 ns
(``runs/top_budget_repair_01.rst``).

Top clock groups
~~~~~~~~~~~~~~~~

Release 1.2 left 718 flops of the top on ``clk`` with no gate (the
configuration controller, the map, candidate and golden port-0 registers and
the hit valid bits), and every SRAM clock pin on the free tree. They are now
grouped by activity, each group behind one gate in the block:

=============================== ====== ===================================== =====================================
Gate                            Flops  SRAM clock pins                       Open while
=============================== ====== ===================================== =====================================
``u_config.u_group_gate``       618    ``clk0`` of the six maps and the      reset, a request taken, a step
                                       candidate table                       running, a golden pair pending,
                                                                             an acknowledge whose request has
                                                                             fallen, an event at the inputs or
                                                                             held, a port-0 select low
``u_hit.u_lookup_gate``         12     ``clk1`` of the six maps              a valid bit set in the pin, lookup
                                                                             or superstrip register
``u_cand.u_group_gate``         13     ``clk1`` of the candidate table       road A or B found, or any valid
                                                                             flag or the dropped-road sum set
``u_golden_gate``               0      ``clk0`` and ``clk1`` of the golden   a select of either port low
                                       copy
``u_scrub.u_group_gate``        17                                           reset, the slot's read, result and
                                                                             end steps, a golden read or a
                                                                             write-back pending, a ring access to
                                                                             port 0
``u_gate.u_pass_gate``          16                                           the gate not yet opened, or ``run``
                                                                             changed
=============================== ====== ===================================== =====================================

The 14 gates that release 1.2 already had (the strip and superstrip
registers, the candidate's bitmap, rest, road, output, count and sum
registers, and the scrubber's read, low, high, result and bus words) stand in
the same block with their own enables, except that the bitmap gate now opens
on the returns' valid bits. Opening it on the parity check of the four
returns, a 66-input XOR tree from the bank pins, would leave that path about
3 ns less at a gate beside the root. A return with bad parity loads zeros
into a bitmap that is already zero, so the registers are the same.

Only registers that must see every edge stay free (42 flops after synthesis):

- the synchronizers (core reset, the ring request and the ring's alive flag)
  and the request arming, because they sample another clock's signals or
  count edges before any request can open the configuration gate;
- the bank reset register, which must follow ``core_rst_n`` at the next edge;
- the scrubber's slot counter and its pass flag, which run in every cycle and
  make the scrubber's enables;
- the candidate's first-flag delay line and the crossing number, which move
  with the crossing phase whether or not hits arrive;
- the candidate's parity error flags, which take the returns' parity in every
  cycle, since an enable that covers them would need the parity tree;
- the hit path's first flags, phase logic and pin valid bits, whose inputs are
  the ``hit_first`` and ``hit_valid`` pins and which make the lookup gate's
  enable.

The idle window of the bench carries ring traffic in the background (status,
identity, candidate and map reads), so the configuration gate opens for every
request. An acknowledge is held until the ring's request falls, which takes
several cycles through the synchronizers, but it changes only at that edge,
so the gate opens for that edge alone. With the acknowledge in the enable as
a whole the gate stood open in 36% of the idle cycles (``runs/top_tree_03.rst``).

A gate latches its enable while ``clk`` is low, so an enable must settle
before the next rising edge at the gate, which stands at stage 3, about 1.7
ns after the pin at ss. The registers that launch the enables stand at about
3.6 ns, so an enable from a top register has 12.475 - (3.6 - 1.7) - 0.4 =
10.2 ns for its logic, the 0.4 ns being the register's clock-to-output and
the gate's setup. Two enables come from outside the top's registers:

- the bitmap gate's, from the returns' valid bits through one OR level. A
  return leaves the bank 5.80 ns after the bank's mean register clock (its
  budget inside the bank), which stands at about 3.6 ns, so the path has
  12.475 + 1.7 - (3.6 + 5.80) - 0.375 - 0.2 = 4.2 ns less the derate on the
  clock paths. The ECO's budget repair (Clock gates) times this gating check
  against the budget edge;
- the strip gate's, ``|hit_valid`` from the pins in the west. The pins'
  budget puts the data 5.60 ns after the mean register clock, so the path has
  12.475 + 1.7 - (3.6 + 5.60) - 0.375 - 0.2 = 4.4 ns for about 3 mm of wire
  from the west edge to the block, buffered by the flow's repair.

The gate at the root adds a stage in front of every register behind it, but
the builder's subtrees below the block are shallower than its single tree
was. In trials of this tree on the grouped netlist (``runs/top_tree_03.rst``)
the top's registers came out at 3.0 to 5.2 ns at ss at the tree stage, with a
median of 3.6 ns, against 3.6 to 4.8 ns in release 1.2, the banks' branch
needed one balance stage where it had five, and the flat insertion delay of
the first build was 4.796 ns (5.356 ns in release 1.2). In the release run of
this tree at ``fb6ab7e`` (``runs/release_run_05.rst``) it came out at
6.041 ns, at ``pin_valid`` registers behind a clkbuf_1 that the ECO left on a
long clock wire. The ECO's last round now swaps such a driver for a
clkbuf_16, and release 1.3 reaches its registers 2.803 to 5.246 ns after the
pin at ss (project_checks_13, ``runs/release_run_06.rst``); the latest are
the configuration group's, whose subtree spans the die.

Sign-off holds the clock pins of the registers and clock gates within
0.15 ns of slew at tt, a corner at which the ECO's slew checks, against the
cells' own limits at ss, look at nothing. The ECO's second round judges a
new buffer's wire from its half-perimeter at 0.18 fF/um, and on the floorplan
of release 1.4 one such wire, 405 um from a clkbuf_16 to
``u_scrub.bus_valid_reg``, took 151 fF once routed and left that pin at
0.198 ns at tt. The ECO's last round therefore measures every such pin at tt
after each extraction. A pin over 0.145 ns behind a weak clock buffer gets a
clkbuf_16 in that buffer's place; at most four pins of one net, each more than
100 um from a strong driver, get a clkbuf_4 of their own beside them, which
cuts the long wire off the pins. Pins near their driver are left: the 19
gates on the root net read 0.147 ns, and a stage in front of them would move
every gated clock (``runs/release_run_08.rst``).

The hit bus registers stand behind three gates: the superstrip bits behind
the superstrip gate, the valid bits behind the lookup gate and the first bit
on the free tree. Each of these subtrees now starts in the block and runs to
the west on its own, and the ECO's second round balances all three against
the banks' window as before.

Gate enables at reset
^^^^^^^^^^^^^^^^^^^^^

A gate latches its enable while ``clk`` is low, so a term that changes
shortly before a rising edge can cut that edge short or pass a runt pulse to
its registers and SRAM clock pins. Every term of an enable must therefore
change only just after a rising edge of the gate's clock: a register of that
clock, or logic of such registers, which the gating check at the gate times.
An asynchronous clear or set counts as such a term where the register's
output reaches an enable. The hit pins are the one input that reaches an
enable (``|hit_valid`` at the strip gate). They are launched on ``clk``
outside the chip and held to their input budget, so they follow the rule too.

Release 1.3 broke the rule at reset. Both stages of the reset synchronizer
cleared as soon as the pin fell, so ``core_rst_n`` fell at any time in the
cycle. It reached the enables in two ways:

- as a term. ``!rst_n`` opens the configuration gate, the candidate's bitmap
  and rest gates and the scrubber's group gate, and in each bank the match,
  core, road and through gates, whose ``rst_n`` is the top's ``bank_rst_n``
  with an asynchronous clear from ``core_rst_n``;
- through registers with an asynchronous clear or set whose outputs reach an
  enable, such as the controller's acknowledge, arming and event registers,
  ``run`` and ``THRESHOLD``, the candidate's valid flags, the hit path's
  valid bits and the scrubber's slot.

``make gate-enable-check`` finds both kinds in a netlist, and it counts every
asynchronous clear or set in an enable's cone. On release 1.3's netlists it
reports 88 findings on 55 of the 332 gates.

Release 1.4 takes the reset to the enables through registers of ``clk``:

- The second stage of the core reset synchronizer (``u_core_reset``,
  ``am_reset_sync`` with ``EDGE_ASSERT``) has no asynchronous clear. It
  samples the first stage,
  which still clears at once, so ``core_rst_n`` is a register output: it falls
  just after the first edge after the pin falls and rises two edges after the
  pin rises, as before. Every ``!rst_n`` term and every synchronous reset of
  the domain then sees the reset at the same edge.
- Every register whose output reaches an enable resets synchronously, to its
  old value. The timer does not time a path through a clear or set arc, so a
  clear, even one driven by a register, could still change an enable at any
  time at the slow corner. ``cand_data`` resets with ``cand_valid``, so that a
  candidate on the pins leaves whole.
- ``bank_rst_n`` is a plain register that samples ``core_rst_n``, so each
  bank's gates see their reset term from a register too.
- The synchronizers of the ring request and the ring's alive flag keep no
  reset. The controller trusts a low from them only after its refill steps,
  which reset.
- The hit gate's pass gate gets the term ``!rst_n``, since its registers can
  hold a set value while it is shut, and so does the candidate's output gate,
  since ``cand_data`` resets behind it and holds it open only through the
  valid flags. Every other register that resets synchronously behind a gate
  either opens that gate with such a term (the bitmap, rest, configuration
  and scrubber group gates) or holds it open while it is set (the
  candidate's group gate and the lookup gate), so each takes its reset from
  any start state.

The table follows a core reset whose pin falls between the edges E0 and E1
and rises between R0 and R1.

============= ======================= ===================================================
Edge          ``core_rst_n``          Configuration group, SRAM port 0 and outputs
============= ======================= ===================================================
E1            falls just after E1     Everything clocked at E1 runs as without reset. An
                                      access in progress takes its edge, and a station
                                      may issue an access that was taken before E1. A
                                      candidate may be launched. The registers that keep
                                      a clear start clearing, and the ``!rst_n`` terms
                                      open their gates for E2.
E2            low                     Every register with a synchronous reset takes it,
                                      the candidate outputs among them, so the candidate
                                      launched at E1 leaves whole and none follows. An
                                      access issued at E1 completes, the second word of
                                      a golden pair too. No station issues a new access.
E3 to R2      low                     The banks take their reset (``bank_rst_n`` falls
                                      just after E2). The gates of the group stay open
                                      and ``clk0`` toggles with every select high.
R3 on         rises just after R2     The group leaves reset at R3, the refill steps
                                      run, and the controller is armed at R5 and takes
                                      the first request as in release 1.3.
============= ======================= ===================================================

This is what the function needs. A write that has started completes, and no
write starts after E1. Release and the first ring access are timed exactly as
in release 1.3. The reset now acts from the first edge after the pin falls,
where release 1.3 acted from the pin itself, so the interface note states it
that way (Interface of kempten_am, Resets): the candidate launched at that
edge leaves whole, and an access that a station issues at that edge
completes.

The ring reset keeps its asynchronous assertion (``u_ring_reset`` without
``EDGE_ASSERT``). The ring domain has no clock gate, and its reset reaches
the core only through the synchronizers of the ring's alive flag and
request, which keep no reset, so the gate check finds nothing on it. The
interface clears ``ring_dout`` while the pin is held: with the ring's second
stage sampling as the core's does, sign-off's gate-level simulation from a
ones and a random start state found ``ring_dout`` still 0xff one ring cycle
into the first ring reset (``runs/release_run_08.rst``).

``sync_stage2`` samples the first stage's asynchronous fall, so a pin that
falls within its setup and hold window at E1 can leave it metastable. Its
loads sample it at E2 at the earliest, and its least slack among them is
about 1 ns at ss (the scrubber's group gate), so a metastable stage has about
1 ns to settle before a load can see it. The registers that keep an
asynchronous clear see a slow or late fall just after E1. The window is a few
tens of ps in a 12.475 ns cycle and the reset is applied rarely, so we accept
the risk and list it among the design's weaknesses.

In scan shift ``scan_en`` holds ``core_rst_n`` high and opens every gate
through its test enable, as before. The two changed stages are synchronizer
stages and stay off the chains.

Release 1.3's RTL and flow stay as they were released, so that make rebuilds
its routed layout. The change is a patch in ``eco/``, which make applies to a
copy of the RTL, and a functional ECO stage edits the routed top to match the
copy's synthesis (Functional ECO).

SRAM read window
~~~~~~~~~~~~~~~~

An SRAM port takes its address at the rising edge of its clock pin and gives
dout after the falling edge, and the capture register takes the data at the
next rising edge. The kit's Liberty has falling-edge arcs from the clock to
dout only. The kit's Verilog model also drives dout unknown ``T_HOLD`` = 1
time unit after every rising edge of the port's clock, whether the port is
selected or not. The model has no timescale of its own, so the unit is the
bench's 1 ns. Static timing times the falling-edge arc against the next
edge, and its hold check against the edge before is half a cycle wide, so it
never sees where the data ends. We therefore hold every SRAM clock pin to a
window against each register whose D cone reaches that port's dout.

With t_S the rising clock arrival at the SRAM clock pin and t_R the one at the
capture register, the skew s = t_S - t_R must lie within::

    s_early = t_S(early) - t_R(late) + c  >=  t_hold + U_hold - T_X
    s_late  = t_S(late) - t_R(early) - c  <=  T/2 - t_cq - d - t_setup - U_setup

    c = t_C(late) - t_C(early)

========= ================ ================================================
Term      Value            Source
========= ================ ================================================
T         12.475 ns        ``clk`` period
T_X       1.0 ns           ``T_HOLD`` of the kit's model
t_cq      0.53 to 0.58 ns  falling-edge arc at the largest load (0.484,
                           0.508 and 0.529 ns for the 256x32, 1024x8 and
                           512x32 macros) with the SRAM's late derate 1.10
t_hold    see below        sky130_fd_sc_hd Liberty at the corner
t_setup   see below        sky130_fd_sc_hd Liberty at the corner
U_hold    0.050 ns         hold uncertainty of the SDC
U_setup   0.375 ns         setup uncertainty of the SDC
d         per path         wires and logic from dout to D
c         per register     common-path credit at pin C
========= ================ ================================================

The clock arrivals carry the SDC's derates of 0.95 early and 1.05 late. C is
the last pin that the SRAM clock pin's early path and the register's late path
share, found by walking both back to the ``clk`` port. One clock edge cannot be
early and late at once on that shared part, so the spread of the rising
arrivals at C is credited back, as the timer removes common-path pessimism at
sign-off. A register whose clock path shares no pin with the SRAM's gets no
credit and fails. The lower edge takes no credit for the path from dout to D,
so it holds for any path. Every capture register on build A is an sdfxtp cell,
whose setup and hold the timer reads from the ss and ff Liberty at the paths'
own slews:

====== ================ ============== ========== ==================
Corner t_hold           t_setup        Lower edge Upper edge (d = 0)
====== ================ ============== ========== ==================
ss     -0.32 to -0.16   0.37 to 0.56   -1.11 ns   +4.73 ns
ff     -0.10 to -0.04   0.08 to 0.16   -0.99 ns   +5.12 ns
====== ================ ============== ========== ==================

An SRAM clock pin can therefore trail its capture registers by several ns,
but lead them by about 1 ns at most. The upper edge is the falling-edge path,
which sign-off's setup check already times with its own common-path credit.
The check takes the upper margin as that setup slack and does not add c a
second time. The lower edge is held by this check alone. Both edges are
estimates, because the SRAM arcs are typical only and the model's own comment
calls ``T_HOLD`` arbitrary. In a zero-delay simulation the model's read delay
of 3 ns puts the data at 9.24 ns, before the next edge, so the bench never
samples the unknown.

The check assumes that the SRAM clock rises at the capture edge. A closed
gate would remove that edge, but the golden copy's gate is open while either
port is selected, so a ring read on port 0 followed by a scrubber read on
port 1 gives it.

``make sram-window`` times the top's sign-off netlists and parasitics at ss
and ff in ``func`` mode. For each port of the eight macros it searches forward
from the dout pins through wires and combinational cells to the data pins that
a clock pin checks, and reads the rising clock arrivals, pin C with its
arrivals, the hold time of each register and the setup slack of the path from
dout. It prints a table per SRAM and corner and fails on a pin outside its
window, a register without pin C, a port without capture registers, a missing
or cut-off table, or a model whose ``T_HOLD`` it cannot read. Its self-test
clocks the golden copy's port-0 register 1.1 ns late against a credit of
0.05 ns.

On build A of release 2.0 the worst port of each kind at ss is:

================================ ==== ================================ ====== ===== ===================================== ====== =======
SRAM clock pin                   Regs Worst register                   Skew   c     Pin C                                 Lower  Margin
================================ ==== ================================ ====== ===== ===================================== ====== =======
``u_golden.u_macro/clk0``        32   ``u_config.gold_read[21]_reg``   -1.248 0.093 ``clock_balance_09053/X``             -1.112 -0.044
``u_cand_table.u_macro/clk0``    32   ``u_config.cand_read[1]_reg``    -1.045 0.172 ``u_config.u_group_gate.u_cell/GCLK`` -1.119 +0.246
``u_cand_table.u_macro/clk1``    32   ``cand_data[29]_reg``            -0.625 0.126 ``top_clock_root_08987/X``            -1.114 +0.615
``u_golden.u_macro/clk1``        49   ``u_scrub.u_decode.word[2]_reg`` -0.566 0.093 ``clock_balance_09053/X``             -1.175 +0.701
``g_map[5].u_map.u_macro/clk0``  8    ``u_config.map_read[47]_reg``    -0.427 0.172 ``u_config.u_group_gate.u_cell/GCLK`` -1.106 +0.850
``g_map[5].u_map.u_macro/clk1``  8    ``hit_bus[47]_reg``              -0.334 0.162 ``u_hit.u_lookup_gate.u_cell/GCLK``   -1.166 +0.993
================================ ==== ================================ ====== ===== ===================================== ====== =======

Skew is t_S(early) - t_R(late) before the credit, and the margin is
s_early less the lower edge. At ff the worst is again the golden copy's
``clk0``, 0.525 ns inside against ``u_config.gold_read[20]_reg`` with c =
0.035 ns. The least margin at the upper edge is 2.687 ns (``g_map[4]``
``clk0`` at ss).

Build A therefore misses the window at the golden copy's port 0 by 0.044 ns
at ss, and by 0.136 ns without the credit. The golden copy's clock pins are a
branch of their own (Top tree and balance) and arrive at 3.16 to 3.49 ns,
while the configuration group's ``gold_read`` registers arrive at 3.99 to
4.41 ns. The two paths part at ``clock_balance_09053/X``, 0.88 to 0.97 ns from
``clk``, so about 2.3 ns of the SRAM's path and 3.4 ns of the register's are
derated apart. With mean arrivals the skew is -0.873 ns, 0.239 ns inside, so
the miss comes from those derates. Release 2.1 delays that pin in metal
alone (Release 2.1: the golden copy's port-0 clock), which leaves it 0.251 ns
inside at ss. The candidate table's port 0 shares the configuration group's
gate with its registers and keeps 0.246 ns (0.248 ns on release 2.1), the
least margin at ss of release 2.1. A base change would rather balance the
golden copy's branch against the registers that take its read data.

Port budgets and skew
~~~~~~~~~~~~~~~~~~~~~

The bank's budgets count from the mean clock arrival at its registers. Its port
registers stand within 0.1 ns of that mean, and a register outside the bank
within 0.2 ns of them, so a register on the other side of a port can see its
clock up to 0.3 ns before or after the mean. Every port of the bank (buses,
controls and scan) therefore has minimum input and output delays of -0.30 ns,
so that the bank's own hold repair covers the flat case with every neighbour
and the top. The maximum delays are unchanged.

Power
-----

The bank has met1 rails and met4 straps, with its supply pins on met4. The top
has met4 straps outside the macros and banks and met5 straps across the whole
die, joined to the banks' and SRAMs' met4 supply pins. In sky130 met5 runs
horizontally, so the met5 straps end on the west and east edges. The supply is
fed at those strap ends, and chip integration must connect there. The IR-drop
limit of 3% per rail is shared out as 1.0% inside a bank and 2.0% at the top,
since the drops add.

Antenna rule
------------

The kit's rule limits, per metal, the side area of the metal that a gate
sees while that metal is etched, over the gate's area, with a limit that
grows with the diffusion joined to it by that metal or a lower one.

- The flow reads a copy of the kit's cell LEF whose antenna diode has
  diffusion only. The kit gives its DIODE pin a gate area as well, with
  which the router's check counted each added diode as a gate (design
  review, W1). Every other input of the kit's cells has its gate area;
  the SRAM LEF copies give each input 0.06 um2, since the views have none.
  The bank LEF copy gives each input the gate area behind it inside the
  bank, less the share of the rule that the bank's own metal on the pin's
  net takes, never below a tenth of it, and counts none of the bank's
  diodes (design review, W6; ``bank_pin_antenna.tcl``).
- Diodes are added after global routing with a 30% ratio margin, and after
  each detailed route in up to four rounds: with a 10% margin at the top's
  route and in the ECO routing, 30% in the bank's final stage.
- The router's check sees macros through their LEF. ``make antenna-gds``
  measures the rule on the streamed GDS of both levels, with the metal and
  transistors inside the SRAMs and the bank instances, once as drawn and
  once with the pin purpose merged into each metal, and reports the cluster
  nearest its limit on each metal.

Scan
----

Every flop except the synchronizer stages is a muxed-D scan flop. Each bank has
four chains of about 840 flops, stitched by location. The top's ``clk`` flops
form chains 16 to 18 and its ``ring_clk`` flops chain 19. While ``scan_en`` is
high the reset synchronizers hold their outputs inactive and every clock gate is
open.

Spare cells
-----------

Both levels carry spare cells, so that a fix found after the base layers are
made can be wired in with new metal masks alone. The changes this design has
needed so far set the kinds: synchronous reset terms and reset gates (release
1.4: an and2 or or2b in front of a register and a term at two gate enables), a
status register with its capture mux, and a term in a clock gate's enable. A
metal-only fix is small, so each level holds about 1 to 2% of its standard
cells as spares, in groups spread over the core so that every register has a
group of every kind within a stated distance.

Every group is the same 13 cells in two rows, the registers in the lower row:

============= ========================== ===== ===========================================
Cell name     Cell                       Count Use
============= ========================== ===== ===========================================
``reg_0/1``   sky130_fd_sc_hd__dfrtp_1   2     register with asynchronous reset
``scan_reg``  sky130_fd_sc_hd__sdfrtp_1  1     scan register (data and scan inputs, reset)
``gate``      sky130_fd_sc_hd__sdlclkp_1 1     clock gate with test enable
``clock_buf`` sky130_fd_sc_hd__clkbuf_4  1     clock buffer for a spare register's leaf
``inv_0/1``   sky130_fd_sc_hd__inv_2     2     inverter
``nand``      sky130_fd_sc_hd__nand2_2   1     NAND
``nor``       sky130_fd_sc_hd__nor2_2    1     NOR
``aoi``       sky130_fd_sc_hd__a21oi_2   1     and-or-invert
``mux``       sky130_fd_sc_hd__mux2_2    1     2:1 mux
``buf``       sky130_fd_sc_hd__buf_4     1     buffer or repeater
``tie``       sky130_fd_sc_hd__conb_1    1     tie cell for the group's inputs
============= ========================== ===== ===========================================

Cells are named ``spare_NN_<name>`` after their group ``NN``. Every input of
a group is tied to the LO output of its own tie cell (net ``spare_NN_lo``),
the HI output and every spare output stay open, and the register clock and
reset pins are tied low as well, so a spare register sits in reset with its
clock stopped.

Placement
~~~~~~~~~

The groups are inserted after global placement and before the first
legalization (``flow/common/spares.tcl``), from the registers' places:

- the core is cut into a lattice, 4 x 4 in the bank and 8 x 4 at the top;
- each lattice cell with at least 10 registers gets a group at the mean place
  of its registers, moved to the nearest point on a 10 um grid that clears
  every macro and the core's edge by 15 um;
- while any register stands farther than a target distance from every group
  (140 um in the bank, 350 um at the top, Manhattan), the registers within
  half that distance of the farthest one get a group of their own at their
  mean.

Legalization spreads a group's cells over about 40 x 20 um. After it the
spares are FIRM, so that no later legalization, tree or ECO step moves them.
The limits that the project's check holds each final database to are:

=============================== ============== ================
Figure                          ``am_bank``    ``kempten_am``
=============================== ============== ================
groups, at least                16             18
register to nearest group       150 um         400 um
spare share of standard cells   1.0 to 2.5%    1.0 to 2.5%
=============================== ============== ================

Fill, decap and tap cells are counted out of the share, and clock gates out of
the distance, since the top's stand in one block beside the clock pin. At the
top a spare can stand 400 um from the logic it serves. A spare register's
output drives about 290 um of wire within the 0.75 ns slew limit at ss, and a
clock stub of that length on a leaf net breaks the 0.15 ns clock-pin limit,
so a change that takes a distant spare register clocks it through the
group's clock buffer, fed from the net above its leaf, and drives a distant
load through the group's buffer. Each of the four bank
instances carries the bank's groups, so the chip holds 64 bank groups besides
the top's.

Keeping spares out of the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No spare carries ``dont_touch``: the sign-off notes for sky130hd record that
a spare register with it stops the tree builder. The ties keep them out
instead:

- a spare register's or gate's clock pin is on its tie net, never on a clock
  net, so the tree builder never reaches it; the bank's own tree script skips
  cells named ``spare_*`` as well, because it picks its gates by cell type;
- inputs are constant and outputs open, so no timed path starts or ends at a
  spare and timing repair has nothing to do there, and a tie net spans only
  its group, so slew and capacitance repair leave it alone;
- the spares are inserted after the scan chains are stitched, so no spare
  register is on a chain. A spare on a chain would have to be cut out of it
  before it could be used, and it would shift a constant;
- FIRM placement keeps them where the plan puts them.

Scripts that collect registers take them by clock (``all_registers -clock``),
which leaves the spare registers out.

A metal-only change
~~~~~~~~~~~~~~~~~~~

A change that uses spares keeps every base-layer shape: the same cells in the
same places, fill, decap and taps included, as sign-off's ``frozen`` table
judges with ``keep = ["base_layers"]``. It may change mcon, met1 to met4 and
via to via3 in the bank, and up to met5 and via4 at the top. The cells' own
li1 stays, but every new contact on a cell pin brings a li1 enclosure of its
own, which sign-off's ``frozen`` table counts as a change of li1, so li1 is
not listed as kept. A spare input is freed by removing the met1 wire and
mcon that tie it, and its new net is routed to the pin; an output pin has no
wire to remove. The fill cells need no change, because the change adds no
cell. Release 1.4's change of 249 cells would not have fitted in spares: it
touched 126 registers. The spares are meant for a change of a few gates and
registers in one place.

Release 2.1: the golden copy's port-0 clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 misses the SRAM read window at one pin (SRAM read window): at ss
the golden copy's ``clk0`` leads the configuration group's ``gold_read``
registers by 0.044 ns more than the window allows. Its branch ends in one
clkbuf_16 (``clock_tap_208916``) beside the pin, which drives ``clk0`` alone
from a trunk net that reaches it 640 um from the south. Release 2.1 delays
the pin in metal alone.

- The clock buffer of spare group 18 (``spare_18_clock_buf``, a clkbuf_4 at
  2,301 um, 1,314 um) goes in front of the tap. The trunk net ends at the
  buffer's input instead of the tap's, and a new net (``eco_golden_tap``)
  takes the buffer's output to the tap, about 120 um east. Group 18 is the
  group nearest the pin (137 um, the next is 262 um away).
- The tap keeps driving the 9 um net to the pin, so the pin keeps its sharp
  edge. A buffer driving the pin itself would have given it about 0.28 ns of
  slew at ss over 137 um of met3, and its wire broke the antenna rule against
  the pin's gate area in a trial.
- The buffer's input gate (0.213 um2) is too small for the trunk's long met4
  wires: on release 2.3's layout the trunk, routed with that input alone,
  broke the side-area ratio (4880 against 3872). Diodes are cells of the base
  layers, so a metal-only change can add none, and the group's tie net
  carries none. The group's first spare inverter (``spare_18_inv_0``, an
  inv_2 with 0.495 um2 of gate) therefore joins the trunk net as a load with
  its output open. Releases 2.1 and 2.2 moved a diode that the antenna
  repair had put on the tie net instead; that repair counted each diode as a
  gate (design review, W1), and with the corrected cell view it leaves the
  tie net without one.
- The trunk net, the new net and ``spare_18_lo`` lose their wires and are
  routed again by an incremental global route and the detailed router. A
  net over the antenna ratio stops the stage.
- In a trial on build A of release 2.0, the change put ``clk0`` 0.29 ns later
  at ss (early arrival 3.450 ns). The window's margin at ss went from
  -0.044 to +0.251 ns and its upper edge from 4.114 to 3.799 ns, and the
  least hold slack at the golden copy's port-0 inputs at ff from 0.327 to
  0.211 ns (``addr0[3]``). The changed nets carry no bank pin, so the bank
  port budgets do not see the change, and port 1 keeps its own tap.
- The RTL does not change, so no patch is needed. The change is a stage on
  release 2.0's final database (``8_metal_eco``,
  ``flow/kempten_am/metal_eco.tcl``) that make rebuilds from the same RTL and
  scripts. It writes the spares that it uses beside the database.
- Sign-off judges the stage with ``signoff/kempten_am_metal.toml``: the same
  limits, ``[frozen]`` against ``7_eco.odb`` with ``base_layers``, ``pins``,
  ``pin_order`` and ``outline`` kept, ``equiv`` against the same synthesis,
  ``rtl`` and ``gatesim``. The spare check counts the buffer and the
  inverter as used.
- The detailed router moves the wires of neighbouring nets to clear its own
  violations. In the trial it rerouted 164 nets along the trunk's new path,
  and their new pin contacts changed li1 in 87 places, each an enclosure
  under a new contact.

Functional ECO
--------------

Release 2.2 adds the golden copy's reset mark (interface note, Golden copy)
as a functional ECO on release 2.1's final top. The RTL of the frozen design
stays in ``rtl/``, so that make rebuilds release 2.1's database, and the
change is the patch ``eco/held_mark.patch``, which ``make eco-rtl`` applies
to a copy in ``build/eco/rtl``. The bench, the model, the RTL tests, the
proofs and the top's sign-off read that copy.

The patch was written so that the layout takes it with few cells:

- One register is added, ``u_config.held_mark_reg``. A core reset sets it
  and a held even word clears it.
- An odd golden write while it is set is not issued to the station, and its
  status is 0x07. The address and data registers load as for a refused
  write, so their next state is unchanged.
- The next state of the station's select and write enable
  (``cfg_gold_csb0_reg``, ``cfg_gold_web0_reg``) becomes the old one OR'd
  with the cut term, except while the second word of a pair is issued. The
  next state of ``status_held[1]`` and ``status_held[2]`` becomes the old
  one OR'd with the cut term, since 0x07 differs from 0x01 in those bits
  alone. Each of these is an exact identity on the RTL, so the start's
  logic stays and one OR gate goes in front of each D pin.

The ECO stage (``flow/kempten_am/func_eco.tcl``, ``9_func_eco``) decodes the
golden odd and even writes afresh from the configuration registers (command
0x26, address bits 15 to 9 low, step 1, ``run`` clear) with 16 new gates
beside the register, takes the core reset from the nearest buffer of its
active-high tree, and stitches the register into the scan chain of
``status_held[2]``, in front of it (chain 17, 567 flops). The station's two
gates stand beside the station, some 250 um north of the status registers,
and drive at size 2, since at size 1 their nets reached 0.80 and 1.12 ns of
slew against the 0.75 ns limit. Every start cell keeps its master and
place, and only new cells are legalized. Sign-off judges it with
``signoff/kempten_am_eco.toml``: ``[frozen]`` against release 2.1's final
database keeps ports, pins, pin order, outline and placement, with no cell
removed, resized or moved, and ``equiv`` compares with the synthesis of the
patched RTL.

Release 1.4's functional ECO (``afb0900``) and its description stay at that
commit.
