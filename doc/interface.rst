Interface of kempten_am
=======================

kempten_am takes six layers of strip hits from the link receivers, finds the
roads among 256 stored patterns that reach the programmed majority, and sends
at most two candidates per bunch crossing to the serializer. A daisy-chained
8-bit ring loads the strip maps, the road patterns, the candidate table and the
control registers. This note gives everything that is seen at the ports and
registers. Times are in cycles of ``clk`` (12.475 ns) unless ``ring_clk``
cycles (25 ns) are named.

Ports
-----

Inputs are sampled, and outputs change, at the rising edge of their clock.

============== ===== ===== ========== ==========================================
Port           Dir   Width Clock      Function
============== ===== ===== ========== ==========================================
``clk``        in    1                core clock, 80.16 MHz
``rst_n``      in    1     async      core reset, active low
``hit_valid``  in    6     clk        one hit per layer and cycle, bit l = layer l
``hit_strip``  in    60    clk        strip of layer l in bits [10l+9:10l]
``hit_first``  in    1     clk        high in the first cycle of each crossing
``cand_valid`` out   1     clk        a candidate is on ``cand_data``
``cand_data``  out   48    clk        {crossing[7:0], road[7:0], word[31:0]}
``ring_clk``   in    1                ring clock, 40 MHz, asynchronous to clk
``ring_rst_n`` in    1     async      ring reset, active low
``ring_din``   in    8     ring_clk   ring bytes from the previous node
``ring_dout``  out   8     ring_clk   ring bytes to the next node
``scan_en``    in    1     static     scan shift enable, low in functional mode
``scan_in``    in    20    scan       chain inputs, see `Scan`_
``scan_out``   out   20    scan       chain outputs
============== ===== ===== ========== ==========================================

``cand_data`` is zero in every cycle in which ``cand_valid`` is low. ``scan_out``
is low until the chains are stitched in the layout. The ring timing holds for
``ring_clk`` within 0.2% of 25 ns, at any phase to ``clk``.

Normal operation
----------------

A crossing is two cycles long. The receivers mark its first cycle with
``hit_first``. Each layer can deliver one hit in each of the two cycles, so a
crossing carries at most 12 hits.

Each layer's strip map (1024 words of 8 bits, see `Strip maps and candidate table`_) turns the
strip into a superstrip. A road holds one superstrip per layer. A road's layer
matches when some hit of that layer in the crossing has the road's superstrip.
At the end of the crossing a road fires when its number of matching layers is
at least ``THRESHOLD``.

Road numbers run from 0 to 255. Of the firing roads of one crossing, the two
lowest-numbered leave as candidates, the lower one first, in two consecutive
cycles. Each candidate carries the 32-bit word that the candidate table holds
at the road's number. Further firing roads are dropped and counted in
``DROPPED_ROADS``.

``cand_data`` fields:

============ ========== =====================================================
Bits         Field      Meaning
============ ========== =====================================================
[47:40]      crossing   crossing number, see `Crossing phase`_
[39:32]      road       road number, 0 to 255
[31:0]       word       candidate table word at address ``road``
============ ========== =====================================================

Latency
~~~~~~~

Let the second cycle of a crossing be on the pins in cycle T (so that it is
sampled at the rising edge that ends cycle T), whether or not it carries hits.
The first candidate of that crossing is on the pins in cycle T+10 and the second
in cycle T+11. The latency is 10 cycles for roads of every bank. A new crossing
can start every two cycles, with no gap.

Superstrips
~~~~~~~~~~~

A map word is {mapped, superstrip[6:0]}. A hit takes part in matching only
when ``hit_valid`` is set, its map word has ``mapped`` set, and its superstrip
is not 127. Superstrip 127 is reserved: a road layer that holds 127 never
matches, and a road that holds 127 on every layer is unused.

Threshold
~~~~~~~~~

``THRESHOLD`` values 1 to 6 fire a road whose count of matching layers is at
least the value. Values 0 and 7 fire no road.

Crossing phase
~~~~~~~~~~~~~~

kempten_am keeps its own crossing phase and does not follow ``hit_first``
blindly. After the core reset the phase is unaligned and every hit is dropped.
The first cycle with ``hit_first`` high starts crossing number 0 and aligns the
phase. This crossing is always dropped. From then on the phase alternates
between a first cycle and a second cycle, and the crossing number increases by
one (modulo 256) at each first cycle, whether the crossing is accepted or
dropped.

While the phase is aligned, ``hit_first`` is compared with it in every cycle:

============ ============== ====================================================
Phase says   ``hit_first``  Outcome
============ ============== ====================================================
first        1              normal
second       0              normal
first        0              mismatch: the crossing that starts in this cycle is
                            dropped
second       1              mismatch: the crossing in progress is dropped and
                            lasts one cycle more, so that this cycle counts as
                            its second cycle again
============ ============== ====================================================

Each mismatch cycle adds one to ``PHASE_ERRORS``. The second rule realigns the
phase to a ``hit_first`` that arrives one cycle early or late: the crossing
after the stretched one starts where the receivers' next ``hit_first`` is
expected. Examples:

- ``hit_first`` missing once: that crossing is dropped, one error.
- ``hit_first`` high in two adjacent cycles, with the receivers' next crossing
  two cycles later: the second high cycle and the receivers' next first cycle
  are both mismatches, so the crossing started by the first high cycle is
  stretched to four cycles and dropped. Two errors, the receivers' two crossings
  lost, the crossing number advanced by one, and the phase follows again.
- ``hit_first`` stuck high: every cycle after the first is a mismatch and the
  crossing in progress never ends. All hits are dropped until ``hit_first``
  behaves.

A crossing never lasts less than two cycles, so the candidate stage never has
to serve more than one read per cycle.

Acceptance
~~~~~~~~~~

A crossing is accepted or dropped as a whole. It is accepted when, in its first
cycle at the pins, the phase is aligned, ``run`` is set and the hit gate is
open, and no mismatch drops it later. A dropped crossing gives no candidate but
still takes its crossing number.

The hit gate closes at the core reset and at every rise of ``run``. It opens
again at the first crossing boundary at least nine edges after the end of the
slot of the last road of a full scrub pass that began after that event (see
`Scrubber`_). The first crossing accepted then has its first cycle on the pins
10 or 11 cycles after the end of that slot (cycle 2061 or 2062 after a core
reset, counted as in `Scrubber`_). While the phase is unaligned, every cycle
counts as a crossing boundary. A full pass is 256 roads visited, so a road with
a double error cannot hold the gate shut. The gate opens within 2,100 cycles of
the event. ``STATUS`` shows the gate.

When ``run`` clears, the crossings that start from then on are dropped.
Crossings already accepted still complete, so candidates can leave for up to 11
cycles after ``run`` clears. No candidate leaves from a crossing that starts
while ``run`` is clear.

Ring
----

The ring connects the nodes of the sector crates in a chain, one byte per
``ring_clk`` cycle. Each node copies ``ring_din`` to ``ring_dout`` with a fixed
delay of 16 ``ring_clk`` cycles, changing only the bytes of a frame that it
serves and the hop byte of every frame.

Frame
~~~~~

A frame is ten bytes, sent in consecutive cycles. Outside a frame, any byte
other than 0xA5 is idle. The byte 0xA5 outside a frame starts one.

====== ============ ============================================================
Byte   Field        Meaning
====== ============ ============================================================
0      start        0xA5
1      hop          served by the node that receives it as 0; every node
                    forwards it decremented by one, modulo 256
2      command      [7:4] operation (1 read, 2 write), [3:0] target
3      address high address [15:8]
4      address low  address [7:0]
5 to 8 data         data [31:24], [23:16], [15:8], [7:0]; a read that is done
                    (status 0x01) returns its data here, and any other read or
                    a write passes them unchanged
9      status       sent as 0x00; set by the serving node
====== ============ ============================================================

Targets and addresses:

======= ================== ========== ===========================================
Target  Resource           Addresses  Data
======= ================== ========== ===========================================
0 to 5  strip map of layer 0 to 1023  [7:0] map word {mapped, superstrip[6:0]}
        0 to 5
6       golden copy        0 to 511   [31:0] raw word, see `Golden copy`_
7       candidate table    0 to 255   [31:0] candidate word
8       registers          0 to 15    see `Registers`_
======= ================== ========== ===========================================

Read data bits that a resource does not have read as zero, and written ones are
ignored.

Status codes:

====== ===========================================================================
Code   Meaning
====== ===========================================================================
0x00   not served (sent by the host)
0x01   done
0x02   write refused because ``run`` is set; counted in ``REFUSED_WRITES``
0x03   refused because the core is in reset
0x04   refused because the previous access of this node is not finished
0x05   not finished when the status byte left; the access still completes
0x06   bad command: unknown operation or target, address out of range, or a
       write to a read-only register
0x07   cut off by a core reset while in progress, or an odd golden word written
       while the reset mark is set, with nothing stored (see `Golden copy`_)
====== ===========================================================================

While the node sees the core in reset every access gets 0x03, whatever its
command.

Frame timing
~~~~~~~~~~~~

A read is requested from the core when byte 4 arrives and a write when byte 8
arrives. The core answers within 9 ``ring_clk`` cycles, so read data fills
bytes 5 to 8 and the status fills byte 9 on their way out. A node starts a new
access only when the previous one has finished in both clock domains, which
takes at most 14 ``ring_clk`` cycles from the request. Frames for one node must
therefore start at least 16 ``ring_clk`` cycles apart (ten frame bytes and six
idle bytes), and a read frame at least 18 cycles after a write frame, because a
read is requested four bytes earlier in its frame. A frame for another node can
follow at once.

Registers
---------

The registers are 32 bits wide. Bits not listed read as zero.

===== =================== ====== ========== =======================================
Addr  Name                Access Reset      Bits
===== =================== ====== ========== =======================================
0     ``CONTROL``         rw     0          [0] ``run``
1     ``THRESHOLD``       rw     4          [2:0] majority threshold
2     ``STATUS``          ro     0          [0] ``run``, [1] hit gate open,
                                            [2] phase aligned, [3] golden word held
3     ``PHASE_ERRORS``    rc     0          [15:0] ``hit_first`` mismatch cycles
4     ``PARITY_ERRORS``   rc     0          [15:0] bank returns with bad parity
5     ``DROPPED_ROADS``   rc     0          [15:0] firing roads beyond two
6     ``REFUSED_WRITES``  rc     0          [15:0] writes refused with ``run`` set
7     ``CORRECTED``       rc     0          [15:0] single errors corrected
8     ``DOUBLE_ERRORS``   rc     0          [15:0] roads found with a double error
9     ``DOUBLE_ROAD``     ro     0          [7:0] last road with a double error,
                                            [8] set once one was found
10    ``SCRUB_PASSES``    rc     0          [15:0] full scrub passes ended
15    ``ID``              ro     0x4B410040 [31:16] 0x4B41, [15:8] 0, [7:0] roads
                                            per bank
===== =================== ====== ========== =======================================

Counters (rc) stop at 0xFFFF. Reading a counter leaves it alone. A write of any
value clears it, and is a configuration write like any other. ``DOUBLE_ERRORS``
counts each double-error road in every pass, so it grows each pass by the number
of such roads in the golden copy. Addresses 11 to 14 read as zero; a write to
them, to ``STATUS``, ``DOUBLE_ROAD`` or ``ID`` gets status 0x06.

Each bank return whose 66 bits have odd parity adds one to
``PARITY_ERRORS``, whatever its valid bit, so one crossing can add up to four.
The road bits of such a return are not used. They give no candidate and are
not counted in ``DROPPED_ROADS``, and the other banks' roads leave as if that
bank had fired none.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

Every write to a map, the golden copy, the candidate table or a register other
than ``CONTROL`` is a configuration write. A bad command (status 0x06) is
rejected before this rule applies, so it is never counted as refused. It is done only while ``run`` is
clear. With ``run`` set it is refused with status 0x02 and counted in
``REFUSED_WRITES``. A write to ``CONTROL`` is always done. So ``THRESHOLD`` and
the tables are constant while crossings are accepted, and every bank judges a
crossing with the same threshold.

Reads are done at any time. A read of the golden copy returns the stored word.

Golden copy
~~~~~~~~~~~

Road r is kept in golden words 2r (bits [31:0]) and 2r+1 (bits [63:32]) of a
64-bit road word W:

========== ==================================================================
Bits of W  Content
========== ==================================================================
[41:0]     pattern: superstrip of layer l in [7l+6:7l]
[47:42]    Hamming check bits c[5:0]
[48]       overall parity p
[63:49]    zero; ignored when read, written as zero by a correction
========== ==================================================================

The code is a (49,42) SEC-DED Hamming code. Pattern bit k sits at the k-th
Hamming position, counting from 1 upward, that is not a power of two
(positions 3, 5, 6, 7, 9 and so on up to 48). Check bit c[j] is the XOR of the
pattern bits whose position has bit j set. p is the XOR of W[47:0], so that
W[48:0] has even parity. The ring writes words raw, check bits included, so
single and double errors can be planted.

A write of an even word 2r is held inside kempten_am and not yet stored.
``STATUS`` bit 3 shows a held word. The following write of word 2r+1 stores
both words in consecutive cycles. An odd write of another road is stored alone
and leaves the held word in place. An even write replaces a held word of
another road, which is then lost. With no word held, an odd write is stored
alone unless the reset mark is set.

A core reset drops the held word and sets the reset mark. Power-up passes
through a core reset, so the mark is set after it too. Only an even write that
is done (status 0x01) clears the mark. While the mark is set, an odd write with
``run`` clear and a valid address stores nothing and ends with status 0x07.
The mark stays set, and every such write gets 0x07 until an even word is held.
This keeps an odd word from completing a pair whose even word a reset dropped.
With ``run`` set the write is refused with 0x02 as usual, a bad command still
gets 0x06, and reads are not affected.

For the host the outcome of a core reset during a pair is as follows:

- A core reset between the even word's frame and the odd word's frame gives
  0x07 on the odd frame, and the road keeps both old words.
- A core reset during the odd word's frame gives 0x01 with both new words,
  0x03 or 0x07 with both old words, or 0x07 with both new words. A pair that
  has started is always written whole.

The road is never torn. After any status other than 0x01 on either frame of a
pair, the host writes the pair again, even word first.

Scrubber
~~~~~~~~

The scrubber reads one road every eight cycles, so a full pass of the 256 roads
takes 2,048 cycles (25.5 us). After a core reset its slots end at the rising
edges 8k + 3 of ``clk`` after ``rst_n`` rises, counting the first edge after the
rise as 1. The first full slot is road 0's, so in the first pass road r goes out
on the write bus at edge 8r + 11 and is in every bank by edge 8r + 15. It
decodes the road word as follows, with s the syndrome and e the parity of
W[48:0]:

============================ ================================================
Syndrome                     Action
============================ ================================================
s = 0, e = 0                 pattern sent to the banks as read
e = 1                        single error: corrected, the corrected golden word
                             written back, ``CORRECTED`` counted, the corrected
                             pattern sent to the banks; s = 0 marks p, s = 2^j
                             marks c[j], another s up to 48 marks that position
s ≠ 0, e = 0, or e = 1 with  double error: ``DOUBLE_ERRORS`` counted, road
s above 48                   number latched in ``DOUBLE_ROAD``, road sent to
                             the banks as unused (127 on every layer), nothing
                             written back
============================ ================================================

A ring write that stores either word of a road, from the scrubber's first read
of that road to the end of the road's eight-cycle slot, cancels the scrubber's
action on it:
nothing is written back and nothing is sent to the banks. The road is picked up
again on the next pass. A write-back waits while the ring uses the golden
copy's port, and is dropped if it has not been done within the road's
eight-cycle slot; the next pass corrects it again.

Because the banks only learn patterns from the scrubber, a newly loaded road
takes effect within one pass, and the hit gate keeps ``run`` from accepting
crossings until a whole pass has ended.

Strip maps and candidate table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A map write and a lookup of the same layer cannot meet, since map writes are
refused while ``run`` is set and no crossing accepted before ``run`` cleared is
still in flight when the next ring access reaches the core. The same holds for
the candidate table. No table is reloaded after a reset: every SRAM keeps its
contents through both resets.

Resets
------

Both resets are active low and asserted asynchronously: the pin may fall at
any time. The core reset acts inside kempten_am from the first rising edge of
``clk`` after ``rst_n`` falls, and the ring reset from the pin itself; each is
released through a synchronizer, two edges after the pin rises. The hit
pins are sampled normally from the second rising edge of ``clk`` after ``rst_n``
rises: a hit on the pins in the cycle that ends at that edge is taken. The ring
node takes ``ring_din`` from the third rising edge of ``ring_clk`` after
``ring_rst_n`` rises, because its frame parser leaves reset one edge after the
synchronizer: a byte in the cycle that ends at the second edge is not taken. Both
clocks must run while a reset is held.

=============== ========================================== ==========================
Reset           Minimum low time                           Clears
=============== ========================================== ==========================
``rst_n``       8 clk cycles and 4 ring_clk cycles         the core: hit pipeline,
                                                           phase, banks, scrubber,
                                                           registers, counters
``ring_rst_n``  8 clk cycles and 4 ring_clk cycles         the ring node and its
                                                           half of the handshake
=============== ========================================== ==========================

A core reset alone:

- clears ``run`` and ``THRESHOLD`` to their reset values, all counters and the
  held golden word, sets the reset mark of `Golden copy`_, closes the hit gate
  and unaligns the phase;
- drops every crossing in flight: a candidate launched at the first edge after
  ``rst_n`` falls leaves whole, and none leaves after it until crossings are
  accepted again;
- leaves the SRAM contents alone. A write on an SRAM port that has started
  completes, the second word of a golden pair too, and so does an access that
  a station issues at the first edge after ``rst_n`` falls. No write is
  started after that edge;
- makes the ring node end an access in progress with status 0x07 and refuse
  new ones with status 0x03 until the core is out of reset. The node sees the
  core enter reset up to 4 ``ring_clk`` cycles after the first ``clk`` edge
  after ``rst_n`` falls, and an access that it requests in that time ends with
  0x07. It sees the core leave reset up to 4 ``ring_clk`` cycles late, so an
  access started in that window can still get 0x03;
- never serves, after the reset, an access that the node requested before or
  during it.

A ring reset alone:

- sets ``ring_dout`` to 0x00 while held, so frames in the node are lost, and
  clears the node's frame state. After the release ``ring_dout`` stays 0x00
  until the first byte taken comes out;
- leaves the core running and crossings flowing;
- lets an access that the core had already taken complete, with the address and
  data that the frame gave, and cancels one that it had not. A write therefore
  leaves the old or the new word, never another one, and its frame gets no
  status. The next frame after the ring reset is served normally.

Concurrent requests
-------------------

The hit pins, the ring, the scrubber and the two resets can reach the same
memory word, register or handshake in the same cycle. The table gives the
outcome of every such meeting, or the reason why it cannot happen. The last
column names the bench run (``+test=NAME``) and the check in it that covers
the case. Outcomes that the sections above already give are only referred to.

.. list-table::
   :header-rows: 1
   :widths: 22 45 33

   * - Case
     - Outcome
     - Test
   * - Ring write of either golden word of a road while the scrubber visits
       that road
     - A word stored from the scrubber's first read of the road to the end of
       its slot cancels the scrubber's action (see `Scrubber`_). A word stored
       before the first read is decoded and sent as read. A word stored after
       the slot replaces whatever the scrubber wrote back.
     - In ``ecc``, writes are swept across the slots of nine roads. Each new
       word has a single error of its own, so ``CORRECTED`` and the word read
       back tell the three landings apart. Any other result fails, and so does
       a sweep with no write inside a slot.
   * - Ring read of a golden word during the scrub of its road
     - The read is served at once and returns the word stored before or after
       the write-back, whichever reaches port 0 first. The write-back waits for
       the port and is still done within the slot.
     - In ``ecc``, reads are swept across the slots of eight roads with a
       single error. Each returns the stored or the corrected word, both
       occur, and ``CORRECTED`` rises by eight.
   * - Scrubber write of a bank road while the banks compare hits
     - A pattern never changes under a crossing. Patterns change only while
       ``run`` is clear or in the pass that the hit gate waits for, so the
       first accepted crossing sees every new pattern, the last road of each
       bank included. With ``run`` set the scrubber rewrites the same
       patterns.
     - In ``config``, roads 63, 127, 191 and 255 get one new pattern, and the
       first crossing after ``STATUS`` shows the gate open must fire all four.
       This is done twice, with passes that end half a pass apart. The run
       also reloads roads with hits flowing.
   * - Ring write of a strip map or of the candidate table while crossings are
       looked up
     - Refused with 0x02 while ``run`` is set. With ``run`` clear they cannot
       meet, because the next access of the node reaches the core at least 32
       cycles after the write that cleared ``run``, and the last accepted
       crossing has left by then.
     - In ``config``, such writes are refused with traffic flowing and the
       entries read back. A burst of crossings is at the pins as ``run``
       clears, and the very next frames rewrite its candidate words and layer
       0 map entries. Every crossing of the burst must leave with the old
       words.
   * - Ring read of a strip map or of the candidate table at an address that
       is being looked up
     - Both are served. The read returns the stored word and the lookup is
       not disturbed.
     - In ``workload`` and every run with background reads, half of the table
       reads take the words of the road of the last pair crossing sent. Read
       data and candidates are checked.
   * - Two firing roads in one crossing, in one bank or in two
     - Both leave as candidates, the lower road first, in consecutive cycles,
       with the latency of `Latency`_ in every bank.
     - ``workload`` checks the order and cycle of every candidate, and fails
       unless it checked pairs in one bank and pairs across banks.
   * - A third firing road in a crossing
     - Dropped and counted in ``DROPPED_ROADS``. The two lowest roads leave.
     - In ``workload`` every tenth crossing fires three roads, and
       ``DROPPED_ROADS`` is compared exactly. In ``threshold`` the counter
       stops at 0xFFFF.
   * - ``run`` cleared while crossings are in flight
     - As in `Acceptance`_. Once a crossing has been dropped because ``run``
       cleared, no later crossing is accepted. Which crossing is the first to
       be dropped depends on the ring's clock crossing.
     - In ``config`` and ``threshold``, crossings that start before the write
       is sent must leave whole, and a candidate of a crossing after a dropped
       one fails.
   * - ``run`` set while crossings flow
     - The rise closes the hit gate in the cycle in which the core sees it, so
       the crossing then at the pins is dropped. Crossings are accepted again
       as in `Acceptance`_.
     - In ``config``, ``run`` is cleared and set again at both crossing phases
       with traffic. Once ``STATUS`` shows the gate open, every crossing must
       give its candidates.
   * - Core reset in mid-traffic
     - As in `Resets`_.
     - ``reset_core`` applies a reset of minimum length at a random point of
       pair traffic with background reads, and another one while the banks
       hold an accepted crossing in their match bits.
   * - Ring reset in mid-traffic
     - As in `Resets`_. Crossings keep flowing.
     - ``reset_ring`` applies five ring resets during traffic. Candidates are
       checked as usual, ``STATUS`` keeps ``run`` and the gate, and the first
       frame after each reset is served.
   * - Ring access at the end of a core reset
     - The core takes ring accesses again from the fifth rising edge of
       ``clk`` after ``rst_n`` rises, and the node sees this at the second
       rising edge of ``ring_clk`` after that edge. An access is served when
       the node takes its request byte (byte 4 of a read, byte 8 of a write)
       at a later ring edge, and gets 0x03 otherwise. A ring edge at the same
       instant as that ``clk`` edge may count on either side of it.
     - In ``reset_core``, 16 reads have their byte 4 at the ring edges around
       that point. Each status is held to the edge times, and both outcomes
       must occur.
   * - Core or ring reset during a ring access
     - As in `Resets`_.
     - ``reset_transfer`` sweeps the resets over every ring cycle of a
       candidate table write and read.
   * - Core reset during the write of a golden pair
     - As in `Golden copy`_.
     - ``reset_transfer`` ends with the sweep ``reset_pair`` (also run alone
       by ``+test=reset_pair``): a core reset of minimum length between the
       even word's frame and the odd word's frame, and with ``rst_n`` falling
       in each ring cycle of the odd word's frame. Both words are read back.
   * - Both resets together
     - As in `Resets`_.
     - ``reset_both``
   * - A second frame for the node before the first access has finished
     - Refused with 0x04, and a refused write has no effect. Frames that keep
       the spacing of `Frame timing`_ never meet this case.
     - ``ring_edge`` sends four ``THRESHOLD`` writes right behind another.
       With 0x04 the first value stays, with 0x01 the second is taken, and at
       least one is refused.
   * - Even golden word held while the even word of another road is written
     - As in `Golden copy`_. The new word replaces the held one.
     - ``config``, held golden word
   * - Counter clear and a counted event in the same cycle
     - The event is counted after the clear, so the counter then reads 1.
     - In ``phase``, ``PHASE_ERRORS`` is cleared while ``hit_first`` is stuck
       high. The count must cover the mismatches from the clear's arrival on,
       within the window in which the write can reach the core.

Scan
----

Scan shift mode has ``scan_en`` high and both clocks at 20 MHz. While
``scan_en`` is high every internal reset is held inactive, so shifting never
clears a domain, and every clock gate is open. Synchronizer stages are on no
chain. Chains never mix ``clk`` and ``ring_clk`` and hold at most 1,000 flops.

========= ==================================================================
Chain     Flops
========= ==================================================================
0 to 15   bank b chain k on ``scan_in``/``scan_out`` bit 4b+k
16 to 18  the top's ``clk`` flops
19        the top's ``ring_clk`` flops
========= ==================================================================

Shift mode keeps no state. Shifting overwrites every register, the port 0
controls of the SRAMs among them, so SRAM words can change too. Both resets and
a reload of the tables and registers must follow it.
