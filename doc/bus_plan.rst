Bus plan
========

The four ``am_bank`` instances stand in a 2x2 block of 565 um outlines with
30 um channels between them. ``u_bank0`` and ``u_bank1`` form the north row in
R0, ``u_bank2`` and ``u_bank3`` the south row in MX. The maps are west of the
block, and the encoder, the golden copy and the candidate table are east of it.
The ring node and the configuration controller are in the south region.

Every bus that reaches a far bank passes through the near bank of its row, with
one register stage in each bank that it passes. Edges Ek are those of the
pipeline table in the plan (kempten-am plan, Pipeline): Ek is the k-th rising
edge of ``clk`` after the last hit of a crossing is on the pins.

Feeding through the banks
-------------------------

Each bank has these signal pins:

========== ======= ========================================================
Edge (R0)  Pins    Ports
========== ======= ========================================================
west       166     ``hit_in`` 48, ``hit_first_in`` 1, ``wr_out`` 51,
                   ``thru_in`` 66
east       232     ``hit_out`` 48, ``hit_first_out`` 1, ``wr_in`` 51,
                   ``road_out`` 66, ``thru_out`` 66
south      16      ``clk``, ``rst_n``, ``bank_id`` 2, ``threshold`` 3,
                   ``scan_en``, ``scan_in`` 4, ``scan_out`` 4
========== ======= ========================================================

The west and east pins are on met3, the horizontal layer under the bank's met4
straps. At the met3 pitch of 0.68 um the 232 east pins take 158 um, or 316 um
with a free track between pins, so they fit on a 565 um edge. The south pins
are on met2. Each pin of a feedthrough is placed at the same y as the pin that
it faces across the channel:

- ``hit_out`` at the y of ``hit_in``
- ``wr_out`` at the y of ``wr_in``
- ``thru_in`` at the y of ``road_out``

The hop between two banks of a row is then a straight met3 wire of 30 um.
Because both banks of a row have the same orientation, the same y holds in the
mirrored south row.

The buses cannot reach the far banks as plain wires. The far bank's pins for
each bus face the near bank, so any route that avoids the near bank has to run
along a channel for up to a bank length. A 30 um channel holds 88 met1 and 44
met3 tracks when it runs east to west, or 65 met2 and 32 met4 tracks when it
runs north to south, and part of that goes to cell rails, top power straps,
the clock, the resets, ``threshold`` and scan. One row alone would need 166
wires along a channel (hit bus 49, write bus 51, one return 66), which is more
than either channel has in raw tracks. Both rows would need 332, two and a half
times the 132 tracks of the central channel before any routing derate.

Each bank carries one register stage on every feedthrough for these reasons:

- A bank is hardened once, so the near and the far instance have the same
  ports and the same port budgets. With a register behind every input and in
  front of every output, the path outside a bank is either a 30 um hop or a
  top segment of fixed length, and one set of budgets holds in all four
  contexts. A combinational feedthrough would give the far bank's ``hit_in`` an
  arrival that includes the whole width of the near bank, and would need an
  in-to-out budget as well.
- A hit must set its match bits in the cycle after it enters a bank. With a
  hit register in each bank, that cycle lies inside the bank and is the same
  path in every instance. The 256-load fanout of a hit bit is split into four
  trees of 64 loads, each inside one bank.
- The stage on the hit bus delays the east banks by one cycle, and the east
  bank's through register delays the west returns by one cycle. Both paths are
  10 cycles long, so the latency spread is zero by construction.

The bench measures the latency from the last hit of a crossing to its first
candidate for each bank, on the RTL and on the final netlists with their
clock trees (the workload test, in the release run):

======== ============== ====================== =======
Instance RTL (cycles)   final netlist (cycles) Limit
======== ============== ====================== =======
u_bank0  10             10                     13
u_bank1  10             10                     13
u_bank2  10             10                     13
u_bank3  10             10                     13
======== ============== ====================== =======

The RTL figures come from project_checks_13 and the netlist figures from the
four gate-level workload runs of top_signoff_17 (``scripts/latency.py`` on
each log), both of release 1.3's release run.

The cost is small. The hit and write registers also serve their own bank, and
only the west banks' through register has no use in its place. Its input is
tied to zero at the top, so it never loads.

Buses
-----

The write bus stations are counted from W0, the edge at which the scrubber's
bus register takes a road, and Wk is the k-th edge after it. The last station is reached at W4, within the
8-cycle drain that the hit gate allows.

Bank segments route on met1 to met4. Top segments route on met1 to met5, with
the power straps on met4 outside the macros and banks and on met5 across the
whole core. The flat slack column gives the worst setup slack at ss_100C_1v60
and the worst hold slack at ff_n40C_1v95 of the paths through each bus's bank
pins, over the four bank instances, from the flat run of the routed layouts
(``make bus-slack`` on the build of release 1.3's release run,
``runs/release_run_06.rst``, after its sign-off). Every bus pin meets hold
flat, the worst by +0.571 ns. For the buses that stay inside the top the
column gives the worst slack of the paths through the SRAM pins or top ports
that they end on, from the same flat sessions; scan is timed in the shift
mode. The ring's
node-to-controller fields cross from ``ring_clk`` to ``clk`` through
synchronizers and a maximum delay, and end on neither, so their column stays
empty.

.. list-table::
   :header-rows: 1
   :widths: 14 8 34 16 18 10

   * - Bus
     - Width
     - Stations
     - Layers
     - Feedthrough pins
     - Flat slack (ns)
   * - Hit bus, {valid, superstrip} per layer, and ``first``
     - 48 + 1
     - E3 top superstrip register. E4 west bank hit register. E5 east bank
       hit register.
     - top met3, met4. Bank met1 to met4, pins met3.
     - ``hit_in``, ``hit_first_in`` (west) to ``hit_out``,
       ``hit_first_out`` (east)
     - +4.756 / +0.586
   * - Write bus {valid, road[7:0], pattern[41:0]}
     - 51
     - W0 scrubber bus register. W1 east bank write register. W2 west bank
       write register, east bank local pattern register. W3 west bank local
       pattern register, east bank pattern flops. W4 west bank pattern flops.
     - top met3, met4. Bank met1 to met4, pins met3.
     - ``wr_in`` (east) to ``wr_out`` (west)
     - +4.801 / +0.882
   * - Returns of ``u_bank1`` and ``u_bank3`` {parity, valid, road[63:0]}
     - 2 x 66
     - E7 road register. E8 top return register.
     - top met3, met4. Bank pins met3.
     - none
     - +3.758 / +0.594
   * - Returns of ``u_bank0`` and ``u_bank2``
     - 2 x 66
     - E6 road register. E7 east bank through register. E8 top return
       register.
     - top met3, met4. Bank met1 to met4, pins met3.
     - ``thru_in`` (west) to ``thru_out`` (east)
     - +3.037 / +0.571
   * - Map lookups, six maps
     - 6 x (10 + 1) out, 6 x 8 in
     - E1 hit pin registers give address and chip select. E2 map port 1 takes
       the address. E3 superstrip register takes the read data.
     - top met3 (east edge of the map), met4 (north edge of the map)
     - none
     - +2.438 / +0.210
   * - Candidate read
     - 8 + 1 out, 32 in
     - E8 top return register. E9 candidate SRAM port 1 takes road A. E10
       output register takes word A, port 1 takes road B. E11 output register
       takes word B.
     - top met3, met4
     - none
     - +2.010 / +0.667
   * - Ring, pins to node
     - 8 in, 8 out
     - ``ring_din`` and ``ring_dout`` registers in ``ring_clk``
     - top met1 to met4, south region
     - none
     - +9.215 / +0.491
   * - Ring, node to controller
     - 56 held, 2 handshake, 2 reset states, 32 + status back
     - Request and acknowledge through two-stage synchronizers. Command,
       address and data held by the node. Read data and status held by the
       controller while acknowledge is high.
     - top met1 to met4, south region
     - none
     -
   * - Configuration port 0, maps
     - 6 x 21 out, 6 x 8 in
     - Controller register, then a station register next to each map, then
       the SRAM pins.
     - top met3 (west edge of the map), met4 (south edge of the map)
     - none
     - +2.248 / +0.136
   * - Configuration port 0, golden copy and candidate table
     - 47 and 46 out, 2 x 32 in
     - Controller register, then a station register next to the SRAM, then
       the SRAM pins. The golden station also takes the scrubber write-back.
     - top met3 (west edge), met4 (south edge)
     - none
     - +3.732 / +0.262
   * - ``threshold``
     - 3
     - ``THRESHOLD`` register, bank pins
     - top met2 in the vertical channel, met1 and met3 in the central channel
     - none
     - +1.100 / +0.841, with the bank ``rst_n``
   * - Bank ``rst_n``
     - 1 per bank
     - Synchronized core reset, one register stage, bank pins
     - as ``threshold``
     - none
     - with ``threshold``
   * - Scan
     - ``scan_en`` 1, 16 in, 16 out
     - Scan ports on the south edge to the bank pins, no station
     - as ``threshold``
     - none
     - +23.688 / +0.222 in shift mode, over all 20 scan ports and
       ``scan_en``

Notes on the table:

- Port 0 station widths are those of the SRAM pins: address, data, write mask
  (1 bit on a map, 4 bits on a 32-bit SRAM), chip select and write enable.
  Chip select and write enable are reset synchronously, while address and data
  have no reset.
- Some port 1 address pins are on the south edge: ``addr1[8:7]`` of the
  golden copy and ``addr1[7:4]`` of the candidate table. Their port 1 nets
  therefore also enter the south routing band with the port 0 nets.
- The held ring fields are not synchronized. They are stable from before the
  request rises until the acknowledge falls, and the controller samples them
  at least two ``clk`` edges after the request. Their path is bounded in the
  constraints by a maximum delay of one ``clk`` period (12.475 ns), which
  leaves at least one period of margin.
- The central channel between the rows faces every bank's south pins (the
  south row is mirrored), so ``clk``, ``rst_n``, ``threshold`` and scan reach
  the banks there. They enter it from the south region through the lower half
  of the vertical channel, about 40 signals against 65 met2 tracks.
  ``bank_id`` is tied at each bank's pins and needs no routing.
