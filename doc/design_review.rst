Design review
=============

The plan was reviewed eight times by reading it against the requirements, and
nothing was simulated in the first four passes. The first pass (R1 to R10) covered the
architecture before the specification was written. The second pass (S1 to S5)
covered the plan and the interface note. The third pass (C1 to C5) covered
the reworked clock architecture: the bank's core gate, the latency budget and
the port budgets. It also worked the core gate's enable through hits in
either cycle of a crossing, a crossing with no hits, the road register's
return to zero, scrubber writes, reset while the gate is closed and scan
shift, and found no failing case there. The fourth pass (G1 to G12) covered the
root-gated top tree of release 1.3 (Top tree and balance, Top clock groups)
before its RTL and flow changed. The fifth pass (H1 to H6) covered the first
form of release 1.4's reset change (Gate enables at reset) before its RTL was
written, and the sixth (K1 to K7) the second form, with read-only timing runs
on release 1.3's layout and a look at a trial ECO database. The third form,
which the RTL patch and the functional ECO implement, answers both. The
seventh pass (P1 to P10) covered release 2.0's spare cells, regional taps and
routing grid before its build. The eighth (Q1 to Q8) covered the plan of
release 2.1's metal-only change before it was built, with read-only database
queries and timer sessions on release 2.0's final top. Rows U1 to U3 are
cases that release 2.0 left untested, with the tests that now cover them, and
rows V1 to V4 are faults of release 2.1's golden copy and of its bench, and
rows W1 to W4 faults of release 2.2's antenna repair, found on its streamed
layouts, and rows W5 to W8 faults of the layouts of release 2.3 and of the
first layouts of release 2.4. Each
finding was worked through a concrete case, and its fix is now part of the
specification. The fix of S4 is
a requirement on the chip and stands in the integration notes (Integration
notes, Supply).

The last column names the test or run that covers each finding. Testbench
runs are named by their plusargs (``+test=NAME``). Every run of the bench
passes on the RTL and on the final netlists in the release run's sign-off
runs bank_signoff_20 and top_signoff_17 (bench, 15 of 15 and 16 of 16 items).
Flow findings are covered by a record in ``runs/``, by the CI floorplan check
or by the project's own checks. The scan shift simulation passes on every
chain of both routed levels in the release run (``runs/release_run_06.rst``).
The top's IR run fed at the met5 strap ends reads 0.245% (top_signoff_17).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The ring reset falls after the node raised a request but before the core
       sampled the held address and data, so the core writes a mixed word. A
       read requested while ``rst_n`` is low is served once the core leaves
       reset.
     - high
     - Held command, address and data have no reset. Each reset state is
       synchronized into the other domain. The node refuses accesses while the
       core is in reset or an acknowledge is outstanding, and the controller
       serves only a request it has seen low after its own reset.
     - ``+test=reset_ring``, ``+test=reset_core``, ``+test=reset_both``,
       ``+test=reset_transfer``
   * - R2
     - A reset synchronizer stage on a scan chain shifts a 0 into the reset net
       and clears its whole domain, the chain included, during shift.
     - high
     - Synchronizer stages are kept off the chains, and internal resets are
       held inactive while ``scan_en`` is high.
     - scan shift simulation of every chain, both levels
   * - R3
     - A scrub read between the two ring writes of one road decodes half-new
       data and sends a wrong pattern to the banks. With ``run`` set right
       after a load, the banks compare old patterns against a new candidate
       table for up to one pass.
     - high
     - Configuration writes are done only while ``run`` is clear. Both golden
       words of a road are stored in consecutive cycles, and the scrubber
       discards a read that overlaps them. The hit gate stays closed after a
       rise of ``run`` until a full pass has ended.
     - ``+test=config``
   * - R4
     - A road with a double error is never written by the scrubber, so a gate
       that waits for every road to be written stays shut after a core reset.
     - medium
     - The pass counts roads visited. A double-error road goes to its bank as
       unused and its number is latched in ``DOUBLE_ROAD``.
     - ``+test=ecc``, ``+test=reset_core``
   * - R5
     - ``hit_first`` high in two adjacent cycles makes a one-cycle crossing.
       Two bitmaps then arrive one edge apart and the candidate SRAM loses a
       read without counting it.
     - medium
     - The top keeps its own crossing phase. ``hit_first`` is only compared
       with it, a mismatch is counted and drops the crossing, and a crossing
       never lasts less than two cycles.
     - ``+test=phase``
   * - R6
     - A ``THRESHOLD`` write between E6 and E7 makes the west banks judge a
       crossing at one value and the east banks at another.
     - low
     - No separate fix is needed, because the R3 rule refuses ``THRESHOLD``
       writes while ``run`` is set.
     - ``+test=config``
   * - R7
     - At idle the hit, write, road and through registers of all four banks
       clock every cycle, and every scrubbed road switches 42 bits into the
       pattern fanout of all four banks. The estimate is 19 to 27% of full
       load against a limit of 15%.
     - high
     - The bank registers are gated by valid or by activity. A local pattern
       register loads only the bank's own roads. The scrubber visits one road
       every eight cycles.
     - ``+test=idle``, ``+test=workload``, idle power ratio script
   * - R8
     - 3,304 scan flops, 2,688 XNOR gates and 70 clock gates give at least
       143,000 um\ :sup:`2` per bank, near 160,000 with buffers. A 510 um bank
       outline planned for 130,000 is too small.
     - medium
     - The bank is budgeted at 160,000 um\ :sup:`2` in a 565 um outline, with
       a top core near 3,120 x 1,730 um, to be confirmed at first synthesis.
     - ``runs/`` record of the first synthesis
   * - R9
     - The placement check counts each bank's whole outline, so a top at the
       intended 45% reads 54.7%.
     - medium
     - The specification's utilization is flat: cells of both levels plus
       SRAMs over the top core area. The placement figure is recorded only.
     - CI floorplan check, flat utilization script
   * - R10
     - The SRAMs have pins on all four edges. A macro placed flush with the
       core edge buries one port, and the gap between stacked maps carries
       about 31 signals per column.
     - low
     - Every pin edge gets a routing band sized from its pins (20 um or more).
       Maps are paired in R0 and MX so each gap serves one port, and no row
       under 14 um is left beside a macro.
     - CI floorplan check, ``runs/`` record of the top trial placement
   * - S1
     - An asynchronous core reset clears station flops inside an SRAM's setup
       window and writes a wrong address. The damage stays in the SRAM after
       the reset.
     - high
     - Port 0 stations reset chip select and write enable synchronously and
       leave address and data without reset. A golden pair that has started
       is completed.
     - ``+test=reset_transfer``, ``+test=reset_core``, ``+test=reset_both``
   * - S2
     - A scrubber write-back that is delayed by ring traffic lands after a new
       road was loaded and restores the old pattern.
     - high
     - A ring write of either word of the road in flight cancels both the
       write-back and the bus word. The road is picked up on the next pass.
     - ``+test=ecc``
   * - S3
     - A core reset during a ring access leaves the handshake waiting for an
       acknowledge that never comes, and every later access is refused.
     - high
     - When the node sees the core in reset it ends the pending access with
       status 0x07 and returns the handshake to idle. The core reset must be
       at least 4 ``ring_clk`` cycles long.
     - ``+test=reset_transfer``, ``+test=reset_core``
   * - S4
     - The top's met5 straps are horizontal and end on the west and east
       edges, so the planned feed points on the north and south edges do not
       exist and the IR figure would rest on false sources.
     - medium
     - The grid is fed at the west and east ends of the met5 straps, which are
       the IR sources. This is stated as a requirement on chip integration.
     - ``runs/`` record of the top power grid and IR run
   * - S5
     - The hit gate opens in the second cycle of a crossing, and the banks
       judge that crossing on half of its hits.
     - medium
     - The gate opens only at a crossing boundary, and a crossing is accepted
       or dropped as a whole.
     - ``+test=config``, ``+test=vectors``
   * - C1
     - With the first budgets of -0.20 ns, a bank's road register may stand
       0.10 ns after the bank's mean and a top return register 0.20 ns after
       that. Checked alone, the bank guarantees ``road_out`` only until 0.25 ns
       after its mean, and the flat hold check misses by 0.10 ns plus the
       register's hold time.
     - high
     - Every bank port (buses, controls and scan) has minimum input and output
       delays of -0.30 ns, the 0.10 ns of the port registers plus the 0.20 ns
       of the top's balance (Clocking, Port budgets and skew).
     - am_bank sign-off (hold), ``flat-timing`` and ``bank-budgets``
   * - C2
     - The first latency budget gave the bank 2.2 ns for "five stages" while
       the first layout's tree had ten, and the top 2.0 ns for a 1,500 um
       trunk that needs five repeaters. The stated 1.8 ns of margin was 0 to
       0.3 ns.
     - high
     - The budget counts stages. The bank's tree is built by its own script
       with six stages for every register (Clocking, Bank tree), and the top
       keeps 2.6 ns for its trunk.
     - ``runs/bank_cts_02.rst``, ``clock-checks`` (insertion delay)
   * - C3
     - The top registers that drive the banks' ``rst_n`` and ``threshold`` are
       not in the balance, and the control inputs keep a zero minimum delay,
       so a reset register clocked 1.4 ns early breaks hold into the match
       bits and every gate enable.
     - medium
     - Those registers count as top port registers, and the control inputs
       have the same -0.30 ns minimum delay as the buses.
     - ``clock-checks`` (port register skew), ``bank-budgets``
   * - C4
     - The skew limit holds only between the top and each bank, so two banks'
       port registers may stand 0.4 ns apart, which breaks hold on
       ``hit_out`` to ``hit_in`` and setup on ``wr_out`` to ``wr_in``.
     - medium
     - The port registers of any two banks must stand within 0.2 ns of each
       other in the flat run.
     - ``clock-checks`` (bank to bank)
   * - C5
     - The plan gave both branches of the bank's tree "one gate", but the
       core's registers pass two gates, the stations one and the valid bits
       none. Balancing them takes up to 0.7 ns of padding that toggles every
       cycle and scales differently over the corners.
     - medium
     - The free branch passes a gate held open (``u_free_gate``), and the valid
       bits a second one (``u_valid_gate``), so every register stands two
       gates and six stages below the pin.
     - ``runs/bank_cts_02.rst`` (latency by group), bench runs

The covering runs of the third pass do not all pass yet. In release 1.3's
release run (project_checks_13) the flat run has no hold miss across a bank
boundary (C1), the bank budgets hold in all four contexts (C1, C3), and both
levels pass sign-off's port register skew (C2, C5; bank_signoff_20,
top_signoff_17). The port registers of any two banks stand
0.215 ns apart at ss (C4, plan window 0.2 ns), and the top's registers at
the bank pins up to 0.440 ns from the banks' (C3; 0.649 ns in release 1.2,
0.974 ns before the ECO's second-round balance,
``runs/top_port_balance_01.rst``), so ``clock-checks`` fails on C3 and C4. Open items stand in
``signoff/pending``.

Fourth pass: root-gated top tree
--------------------------------

This pass was worked from the plan's Top tree and balance and Top clock
groups sections as first written for release 1.3, the interface note, the
released RTL and the placed release 1.2 top. The grouped RTL did not exist
yet, so every enable was judged from the plan's words, and wire delays are
estimates. No failing case was found for scan shift (every gate takes
``scan_en`` on its test enable and the reset synchronizers hold off) or for
the clock-domain crossings (no new enable comes from the ring domain except
through the synchronizers). Hold on scan links between the new subtrees was
not looked at, and how long the SRAM macros hold their read data after a
rising clock edge could not be established (G3).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The strip gate takes ``|hit_valid`` straight from the pins in the west,
       about 3 mm from a gate block at the root. ``hit_valid`` arrives 5.60 ns
       after the mean register clock, and a late enable leaves ``pin_strip``
       unloaded at E1, so the map reads the previous strip.
     - high
     - The path is a gating check that the flow times and repairs like any
       other. With the block at the pin and the registers' mean at about
       3.6 ns it has 4.4 ns (Top clock groups). The plan names the two enables
       that come from outside the top's registers. Once routed it came out
       0.247 ns short in a trial, since the ECO repaired setup only against
       the bank budgets, and the ECO now repairs setup in any case
       (``runs/top_tree_03.rst``). In the release run of the tree at
       ``fb6ab7e`` it missed by 0.201 ns, since the ECO counted the pins'
       budget from another reference register than sign-off; the ECO's last
       round now reads the constraints on its own layout
       (``runs/top_eco_split_01.rst``).
     - Sign-off slack at ss (clock gating checks), ``flat-timing``
   * - G2
     - The plan put the block at the centre of the top's clock sinks without a
       place. On the placed top that centre lies inside ``u_bank3``, and the
       gates would be pushed into the 29.92 um channel under ``u_bank1`` that
       carries the bank clock star, with one row inside ``u_bank1``.
     - high
     - The block stands beside ``top_clock_root`` at the ``clk`` pin, in rows
       of eight at 20 um from 21.76 um above the core's bottom edge, clear of
       the bank block and its channels. The free tree's root is moved into it.
     - The tree stage's log (block place), global route overflow
       (``runs/top_tree_03.rst``)
   * - G3
     - The golden gate clocks no register, so its SRAM pins would stay out of
       branch balance and see the clock about 2.4 ns before ``word_low``
       takes the read data. The kit's SRAM model drives ``dout`` to X one
       time unit after every rising edge of the port's clock, and its Liberty
       gives ``dout`` only falling-edge arcs, so no timing check sees the case.
     - high
     - SRAM clock pins count in branch balance, and the golden copy's pins
       form a branch of their own with stages below their gate up to the
       median arrival. The window of each SRAM clock pin against the
       registers that take its ``dout`` is derived in the plan (SRAM read
       window). Release 2.0 missed it by 0.044 ns at ss on the golden copy's
       ``clk0``, and release 2.1 delays that pin with a spare clock buffer,
       in metal alone (plan, Release 2.1).
     - ``make sram-window`` at ss and ff on the final layout, in
       ``make signoff`` (release run 12); ``make check-selftest`` (two
       cases); ``runs/top_metal_eco_01.rst``
   * - G4
     - ``parity_errors`` behind the candidate gate would stick at 1 after a
       bad-parity return with valid set, so ``PARITY_ERRORS`` counts every
       cycle, and a bad return with valid clear would never be counted.
     - high
     - ``parity_errors`` stays free (Top clock groups).
     - ``+test=workload``; ``make parity`` forces each bank's ``road_out``
       pins to odd parity for one return, with valid set and clear, in one
       bank and in all four in one crossing, and checks ``PARITY_ERRORS``,
       ``DROPPED_ROADS`` and every candidate, at RTL (CI) and on the final
       netlists of both levels (``make parity-netlist``, in
       ``make signoff``); ``make parity-selftest`` fails on a wrong count
       and on even parity
   * - G5
     - The candidate gate's "pipeline holds work" was undefined. An enable
       from the stage bits alone leaves ``cand_valid`` high after E12, so a
       candidate for road 0 leaves in every later cycle.
     - medium
     - The enable is road A or B found, or any of ``road_a_valid``,
       ``road_b_valid``, ``cand_valid``, ``count_valid``, ``sum_valid`` set or
       ``dropped_roads`` nonzero.
     - ``+test=workload``, mutants
   * - G6
     - The crossing counter in neither list would step only in crossings with
       candidate work, so the next candidate's crossing field is too low.
     - medium
     - ``crossing`` stays free with the first-flag delay line.
     - ``+test=vectors``, ``+test=workload``
   * - G7
     - Eight scrubber flops (``gold_csb1``, ``canceled``, the result flags,
       ``writeback_pending``, ``bus_valid``, ``corrected``, ``double_error``)
       behind a gate that opens only at the slot's end would stop error
       counting and write-back and send each bus word eight times.
     - high
     - The scrubber gate is open at the slot's read steps (slots 7 and 0),
       its result step (slot 3), while the golden read select is low or a
       write-back is pending, and on any ring access to port 0.
     - ``+test=ecc``, ``+test=config``
   * - G8
     - The latency claim rested on a trial on the release 1.2 netlist, without
       the configuration gate, whose one subtree now runs to the far-west map
       column where release 1.2 had its latest registers.
     - medium
     - Measured on the grouped netlist: 4.796 ns flat in the first trial
       build (``runs/top_tree_03.rst``), 6.041 ns in the release run at
       ``fb6ab7e`` behind a weak ECO clock stage (``runs/release_run_05.rst``),
       5.246 ns in release 1.3 once the ECO swaps such a stage
       (``runs/release_run_06.rst``); 6.428 ns on release 1.4's floorplan
       (``runs/release_run_08.rst``) and 5.894 ns once the ECO's last round
       relays the configuration group's far registers
       (``runs/release_run_09.rst``). The configuration group is not split.
     - ``clock-checks`` (insertion delay)
   * - G9
     - The hit bus registers stand behind three gates (superstrip, lookup and
       the free tree), and the ECO's move of a late gate up the tree gains
       nothing for a gate at the root, so the open top-to-bank skew has no
       shown way to close.
     - medium
     - The ECO's second round still balances the registers and leaves below
       each gate, and moves a gate only where at least half of its registers
       stand at bank pins. Moving the configuration gate for its three
       threshold registers had moved 615 others (``runs/top_tree_03.rst``).
     - ``clock-checks`` (top to bank)
   * - G10
     - The configuration gate's reset term falls with ``rst_n`` at once, since
       ``core_rst_n`` clears asynchronously, and can pass a runt pulse to the
       configuration group and the SRAM port-0 clocks if it falls just before
       a rising edge. No timing check covers it.
     - low
     - Release 1.4 (Gate enables at reset): the core reset synchronizer's
       second stage has no clear, every register that reaches a gate enable resets
       synchronously, ``bank_rst_n`` is a plain register and the pass gate
       and the candidate's output gate get a reset term. Made as a functional ECO on the routed top. The
       check found the same hazard at 55 of the 332 gates of release 1.3.
     - ``gate-enable-check`` (fails on release 1.3's netlists, the listed
       fault; passes on release 1.4's)
   * - G11
     - The bitmap gate's margin took the bank's 6.30 ns budget outside the
       bank as its time inside (5.80 ns), and left out the derate.
     - low
     - Figure corrected in the plan. ``port_budget.tcl`` repairs every path
       from a bank output against the budget edge, this gating check among
       them.
     - The ECO's budget report, ``flat-timing``
   * - G12
     - The plan gave no idle figure for the new tree. What the change does not
       touch took about 6.2 mW at idle in release 1.2, which leaves 2.2 to
       2.7 mW for all that the change leaves toggling.
     - low
     - Measured in release 1.3's release run: 6.998 of 56.352 mW, a ratio of
       0.124 (0.122 in the run at ``fb6ab7e``). The banks' first flag (0.46 mW
       a bank at idle) and the configuration gate's acknowledge term were
       taken out as well.
     - ``power-ratio`` (project_checks_13)

   * - H1
     - First form of the release 1.4 change (synchronous resets in the enables'
       cones on ``core_rst_n``, a clocked ``gate_rst_n`` term). A candidate is
       on the pins when ``rst_n`` falls mid-cycle. ``cand_data`` keeps its clear
       and goes to zero, while ``cand_valid``, now synchronous, stays high, so
       the next edge captures a false candidate.
     - high
     - ``cand_data`` resets synchronously with ``cand_valid``, and both sample a
       register output (H2), so the candidate leaves whole.
     - ``+test=reset_core``; ``gatesim`` on the final netlist
   * - H2
     - First form. The synchronous resets sample ``core_rst_n``, which still
       falls asynchronously. A fall just before an edge reaches near registers
       before the edge and far ones after it, so registers that must agree
       (``cand_valid`` and ``cand_data``, a station's select and write enable)
       reset at different edges.
     - medium
     - The synchronizer's second stage has no clear, so ``core_rst_n`` is a
       register output and every synchronous reset samples it at the same edge.
     - ``slack`` (the reset paths are now register paths)
   * - H3
     - A golden pair torn by a fall near an edge: a station's select and write
       enable sample the reset in separate flops, so the first word can be read
       instead of written while the second is written. Release 1.3 had the same
       window.
     - medium
     - Removed by the fix of H2: both flops sample one register output.
     - ``+test=reset_transfer``; ``equiv``
   * - H4
     - First form. New gates in front of enables on the top's tightest setup
       paths, with repair limited to hold and slew.
     - medium
     - The final form moves no enable term. The functional ECO repairs setup
       as well, on new cells and buffers only, since every start cell is held.
     - ``slack`` of the ECO's sign-off; ``flat-timing``
   * - H5
     - First form. The pass gate's enable stays low through a reset while
       ``opened`` is set, so ``opened``, now synchronous, stays set and the hit
       gate stays open after the reset.
     - low
     - The pass gate gets the term ``!rst_n``.
     - ``+test=reset_core``; ``make mutant-tests`` (``gate_reset`` fails on a
       copy whose pass gate lacks the term)
   * - H6
     - The flops that lose their clear change type, which moves clock-pin loads
       and launch times slightly, scan links included.
     - low
     - The ECO's hold repair and sign-off's hold and clock checks judge the
       result on the extracted layout.
     - ``slack``, ``clocks``, ``clock-checks``, scan shift
   * - K1
     - Second form (the synchronizers' second stage without clear, nothing
       else). The trial ECO reconnected only signal pins of each new flop and
       left its clock pin open.
     - high
     - The ECO stage connects every pin but the freed reset and stops on a
       changed flop without a clock.
     - ``equiv``, ``rtl``; the ECO stage's own check
   * - K2
     - Second form. The clear launched just after the first edge reaches
       ``cand_data`` through the reset tree and a hold buffer 2.9 ns after the
       output budget at ss, so the next edge can capture a torn candidate.
     - high
     - The candidate outputs reset synchronously (third form).
     - ``slack`` on the output paths; ``+test=reset_core``
   * - K3
     - Second form. Registers with a clear still change enables through clear
       arcs, which nothing times. At ss such terms settle up to 4.4 ns after the
       next edge at the lookup gate, and 2.0 ns late at the banks' reset.
     - high
     - Every register that reaches an enable resets synchronously, and
       ``bank_rst_n`` is a plain register (third form). ``gate-enable-check``
       counts every clear in an enable's cone, whatever drives it.
     - ``gate-enable-check``; ``slack``
   * - K4
     - The interface note and the plan still said that the reset acts from the
       pin. The core reset now acts from the first edge after the pin falls: a
       write taken before that edge is issued at it and completes. The ring
       reset acts from the pin again (K8).
     - medium
     - Interface note (Resets) and plan (Resets, Gate enables at reset)
       amended. The SDC's reset comment describes the start's synchronizer and
       is left as it is, so that the start rebuilds from the released flow.
     - ``+test=reset_core``, ``+test=reset_transfer``, ``+test=reset_ring``
   * - K5
     - A ring reset that falls while the node launches a request: the request
       rises at the first ring edge and clears shortly after, and the core's
       synchronizer can catch it, so a write the node had not yet issued when
       the pin fell can be done.
     - low
     - None in the design. The outcome is still the old or the new word, as the
       interface note allows.
     - Not covered by a run; zero-delay RTL cannot reach it
   * - K6
     - The plan overstated the second stage's settling time.
     - low
     - Restated with the least slack among its loads, about 1 ns at ss.
     - ``slack``
   * - K7
     - Two patches of different forms stood in ``eco/`` at once.
     - low
     - One patch, of the final form.
     - ``make eco-rtl``, the ECO stage
   * - K8
     - Found by sign-off's gate-level simulation, not by the review: with the
       ring's second synchronizer stage sampling as the core's does,
       ``ring_dout`` still read 0xff one ring cycle into the first ring reset
       when the registers started at ones or at random, where the interface
       clears it while the pin is held. The zero-delay RTL bench starts at
       zero and cannot see it.
     - medium
     - The ring domain has no clock gate, so its synchronizer keeps the
       asynchronous assertion (``am_reset_sync`` without ``EDGE_ASSERT``);
       only the core's samples the first stage.
     - ``gatesim`` (``+test=ecc`` from ones and a random start state)
   * - K9
     - Found by sign-off's gate-level simulation, not by the review: from a
       random start state with ``cand_data`` set and both valid flags clear,
       the patched synthesis kept ``cand_data`` on the pins after reset in
       every test. ``cand_data`` resets synchronously behind the output gate,
       whose enable held only the valid flags.
     - high
     - The output gate's enable gets ``!rst_n``, as the pass gate's does. The
       other registers that reset synchronously behind a gate were read for
       the same hole: each opens its gate with a reset term or holds it open
       while set (the plan, Gate enables at reset).
     - ``gatesim`` (every test from a random start state)

In the release run of the root-gated top (``runs/release_run_05.rst``) the
covering runs gave: the strip gate's enable -0.201 ns at ss (G1, open), the
block beside the pin (G2; the global route's few overflowing gcells stand in
the channel between the bank rows, none at the block), the bench and
gate-level runs passing (G3 to G7), insertion delay 6.041 ns (G8, open),
top-to-bank skew 0.309 ns (G9, open) and an idle ratio of 0.122 (G12).

In release 1.3's release run (``runs/release_run_06.rst``, commit
``e135c1e``) the covering runs gave: the strip gate's enable met, sign-off
setup +0.181 ns at ss over every gating check (G1), the block beside the pin
(G2; 15 overflowing gcell edges at global route, in the channel between the
bank rows, none at the block, and detailed routing clean), the bench and gate-level runs passing (G3 to G7), insertion delay
5.246 ns (G8), top-to-bank skew 0.440 ns (G9, open) and an idle ratio of
0.124 (G12).

For release 1.4, release run 08 (``runs/release_run_08.rst``) gave:
``gate-enable-check`` with 88 findings on 55 gates of release 1.3's netlists
and of the rebuilt start, and none on the final netlists (G10, K3); the
bench 16 of 16 and ``gatesim`` 24 of 24 from ones and three random start
states on the patched synthesis and the final netlist (H1, H3, H5, K4, K8,
K9); ``equiv`` and ``rtl`` on the ECO's final netlist (K1); ``slack``
+0.054 ns and hold +0.054 ns (H2, H4, K6); ``clocks`` with the clock-pin
slew at 131 ps at tt (H6); top-to-bank skew 0.471 ns (G9, open), insertion
delay 6.428 ns (G8, open again on the new floorplan) and an idle ratio of
0.127 (G12).

Release run 09 (``runs/release_run_09.rst``) gave: ``gate-enable-check``
with no finding on 332 gates of the final netlists (G10, K3); the bench 16
of 16 and ``gatesim`` 24 of 24 (H1, H3, H5, K4, K8, K9); ``equiv`` and
``rtl`` on the ECO's final netlist (K1); ``slack`` +0.074 ns and hold
+0.051 ns (H2, H4, K6); ``clocks`` with the clock-pin slew at 130 ps at tt
(H6); top-to-bank skew 0.466 ns (G9, open), insertion delay 5.894 ns (G8,
met again: the ECO's last round relays the configuration group, the plan,
Top tree and balance) and an idle ratio of 0.127 (G12).

Seventh pass: release 2.0
-------------------------

This pass covered the plan's changes for release 2.0 (Spare cells, Top tree
and balance, Functional ECO) and the changed scripts, with read-only
sessions on trial databases: a bank with spares through its first final
stage and its sign-off log, and the top through its tree stage on bank
views from the bank's tree stage. Nothing after the top's tree stage existed
yet. Checked without a finding: every bank tie net is routed on met1 and met2
with mcon to the li1 pins, so an input is freed in metal alone, and signal
wires use 11 to 42% of the tracks within 10 um of a bank group; the free
trunk adds about 0.42 mW at tt to the idle power (ratio about 0.133); at ff
the top's registers at the bank pins stand inside the bank's -0.30 ns input
budget with 0.08 ns to spare.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Flat timing took its clock pins from every register, and the spare
       registers' pins have no arrival, so the session stopped and
       ``clock-checks`` and ``bank-budgets`` could not run.
     - high
     - Every script that collects registers by their clock pins takes them
       by clock (``all_registers -clock``).
     - ``make flat-timing clock-checks bank-budgets``
   * - P2
     - The scan shift test counted the spare scan registers (3,369 scan
       flops against 3,353 on the chains) and failed before shifting.
     - high
     - Cells named ``spare_*`` are left out of the count. A spare on a chain
       still fails, since the chain then holds more flops than counted.
     - ``make scan-shift``
   * - P3
     - The bank's floorplan check on ``3_place`` read 52.3% against 50 +- 2
       and 32 plain flops.
     - medium
     - Spare cells are counted apart from the utilization and reported
       beside it, as fill is (the plan, Utilization); the plain-flop rule
       leaves them out. The placed bank reads 51.5% and 0.82% of spares.
     - ``make bank-check``, ``floorplan-figures``
   * - P4
     - Antenna repair at global route put 25 diodes on three tie nets (the
       met1 wire to a register's RESET_B breaks the side-area ratio) and
       left five spares PLACED.
     - medium
     - Every antenna repair is followed by ``fix_spares``; the spare check
       accepts diodes on a tie net and reports them.
     - ``make spare-check``
   * - P5
     - The tree stage moves the top's gates into the block beside the pin,
       430 um and more from the nearest group.
     - medium
     - Clock gates are left out of the distance; the plan says so (Spare
       cells, Placement).
     - ``make spare-check``
   * - P6
     - A spare register 400 um from its leaf cannot be clocked from the leaf
       within the 0.15 ns clock-pin limit, nor drive its load within 0.75 ns.
     - medium
     - Each group gets a clkbuf_4 for a spare register's leaf; a distant
       load is driven through the group's buf_4 (Spare cells).
     - release 2.1's metal-only change on the final top, which takes a
       group's clock buffer 137 um from its load and moves the group's
       diode with it (``runs/top_metal_eco_01.rst``, release run 12)
   * - P7
     - The bank's first final stage left a late leaf at 3.113 ns against a
       mean of 2.6 ns (sign-off port skew 0.513 ns, limit 0.3).
     - medium
     - The final stage repairs late leaves, slew and hold twice, each on a
       fresh extraction.
     - bank sign-off (``clocks``)
   * - P8
     - The final bank view puts the banks' port registers 0.43 ns later than
       the tree-stage view, so the tree stage adds about 0.33 ns in front of
       ``top_clock_root``, and the latest register may reach about 5.3 ns.
     - low
     - The latency budget names the bank balance; the figure is judged on a
       top built on the final bank view.
     - ``clock-checks`` (insertion delay)
   * - P9
     - A port-register buffer kept in the last round's second pass is routed
       and never repaired on its wires.
     - low
     - Only the first pass adds such buffers, so the second repairs them.
     - sign-off ``electrical``
   * - P10
     - The plan gave 13 cells per group where the groups held 12, and cited
       a run record that was not in ``runs/``.
     - low
     - With the clock buffer of P6 a group holds 13; ``runs/top_tree_01.rst``
       is committed.
     - reading
   * - Q1
     - The plan rerouted ``spare_18_lo`` whole. Its driver, a conb_1 LO pin,
       has no diffusion, and its 20 diodes were placed for its old wires, so
       a new route could leave a gate on a piece without one and stop the
       stage, which may add no diode.
     - high
     - The stage fails on any antenna violation of the three nets. The tie
       net is still routed afresh, because the router cannot cut one stub
       of a wire. Releases 2.1 and 2.2 moved the diode beside the freed
       input (``ANTENNA_2483``) with the buffer; on release 2.3's layout the
       tie net has no diode, and the trunk takes a spare inverter (W3).
     - ``check_antennas`` in the stage, sign-off ``antenna``
   * - Q2
     - The detailed router can move wires of nets that the change does not
       touch, so the changed region need not be three nets.
     - medium
     - Sign-off's ``frozen`` check counts the nets rerouted and judges every
       layer outside the open ones; flat timing and the bank budgets run on
       the changed layout.
     - sign-off ``frozen`` (``nets_rerouted``), ``flat-timing``,
       ``bank-budgets``
   * - Q3
     - The plan's first form put the buffer at the pin and estimated 0.2 ns.
       A timer session gave 0.38 to 0.42 ns at ss, 0.28 ns of slew at
       ``clk0`` and an upper edge of 3.72 ns.
     - low
     - The buffer drives the tap instead, and the plan gives the figures of
       the routed trial (0.29 ns later at ss, margin +0.251 ns).
     - ``make sram-window``
   * - Q4
     - With the buffer at the pin, ``clk0`` would see 0.15 to 0.22 ns of
       slew at tt, held by no clock-pin limit of sign-off, and the SRAM's
       tables stop at 0.04 ns.
     - medium
     - The tap keeps driving the pin, so its slew stays at release 2.0's.
     - sign-off ``timing`` (slew), the stage's timing report
   * - Q5
     - A later ``clk0`` takes hold slack off the port-0 inputs at ff (0.327
       ns on release 2.0, about 0.16 ns estimated), and metal alone could
       not add a delay there.
     - low
     - None needed; 0.211 ns in the routed trial.
     - sign-off hold at ff, both modes
   * - Q6
     - The tap's load changes, which changes its own delay and slew.
     - low
     - The tap now drives the pin as before and is driven by the spare; its
       input slew is part of the delay that the window check reads.
     - ``make sram-window``
   * - Q7
     - New contacts on the spare's pins bring li1 enclosures; one beyond the
       cell's li1 pin would change a frozen layer.
     - low
     - None in the plan; sign-off judges it.
     - sign-off ``frozen`` (``base_layers``)
   * - Q8
     - Routing room and pin access around the spare, the tap and the golden
       copy's west edge.
     - low
     - No overflow gcell lies within 2,280 to 2,440 um by 1,280 to 1,340 um
       in release 2.0's congestion report; the route is judged DRC clean.
     - detailed-route DRC, sign-off ``drc``
   * - U1
     - Release 2.0's mutant 100, the scrubber slot's reset value 7 read as
       6, survives sign-off's mutant run: every slot ends one cycle later,
       and no bench run checks the cycle at which the hit gate opens.
     - medium
     - None in the design. The interface note gives the slot phase after a
       reset (Scrubber).
     - ``make mutant-tests`` (``scrub_phase`` sweeps the ``run`` write over
       nine ring cycles and checks the first accepted crossing modulo 4;
       it fails on the mutated copy), ``runs/untested_cases_01.rst``
   * - U2
     - A mutant of the pass gate's reset term held at 0 is observable, but
       sign-off's draw never picked it.
     - low
     - None in the design.
     - ``make mutant-tests`` (``gate_reset``), ``runs/untested_cases_01.rst``
   * - U3
     - Two proofs stopped in Yosys on the folded RTL, whose registers they
       tied to an asynchronous load that release 1.4 removed, and no target
       ran the proofs.
     - low
     - The harnesses mutate the synchronous resets, check first that the
       register exists, and ``make proofs`` runs every harness and fails on
       a crash, a time-out or any status but PASS.
     - ``make proofs``, ``make proofs-selftest`` (CI)
   * - V1
     - A core reset between the two frames of a golden pair, or early in the
       odd word's frame, dropped the held even word, and the odd word was
       then stored alone with status 0x01. The road was torn, and the
       scrubber sent it to the banks as unused from the next pass on.
     - high
     - The reset mark (interface note, Golden copy): a core reset sets it,
       a held even word clears it, and an odd golden write while it is set
       stores nothing and ends with 0x07. Release 2.2's functional ECO.
     - ``+test=reset_transfer`` (its closing sweep ``reset_pair``), which
       fails on release 2.1's RTL
   * - V2
     - The bench's model cleared the held even word on every odd golden
       write, where the RTL keeps it on an odd write of another road.
     - low
     - The model keeps it.
     - ``+test=reset_pair`` (held word kept across an odd write of another
       road)
   * - V3
     - ``reset_transfer``'s golden-pair sweep never put the reset in the odd
       frame's first ring cycle, since its offsets were counted at the
       rising edge at which the frame sender also runs, so it passed on the
       torn road.
     - medium
     - ``reset_pair`` counts its offsets at falling edges and covers two
       cycles before the frame to cycle 26. The old sweep is left as it is.
     - ``+test=reset_pair``
   * - V4
     - The bench may hold at most twelve runs, so the new sweep cannot have
       a run of its own in the sign-off bench.
     - low
     - ``reset_transfer`` ends with ``reset_pair``; ``+test=reset_pair``
       runs it alone.
     - sign-off ``design`` and ``bench``
   * - W1
     - The kit's cell LEF gives the antenna diode's DIODE pin 0.4347 um2 of
       gate area. The router's antenna check and repair counted every diode
       as a gate, so release 2.2 passed them and sign-off's antenna check
       while its GDS broke the side-area ratio on 6 bank nets and 25 top
       nets.
     - high
     - The flow reads a copy of the cell LEF whose antenna cells have
       diffusion only, and both levels were rebuilt on it (release 2.3).
     - ``make antenna-gds`` (antenna_gds_02, release run 14), sign-off
       ``antenna`` on both levels, ``runs/antenna_01.rst``
   * - W2
     - The router's check sees the SRAMs and banks through their LEF, with
       0.06 um2 of gate on each input, and not the metal and transistors
       inside them.
     - medium
     - The rule is measured on the streamed GDS of both levels with the
       macros' contents, as a step of ``make signoff``.
     - ``make antenna-gds``, ``make antenna-gds-selftest`` (CI)
   * - W3
     - Release 2.1's metal-only change took a diode that the repair had left
       on spare group 18's tie net. With the corrected view the tie net has
       none, and the trunk broke the met4 ratio against the spare buffer's
       input alone.
     - medium
     - The group's first spare inverter joins the trunk as a load with its
       output open and is listed as used.
     - ``8_metal_eco`` (its antenna check of the changed nets),
       ``make spare-check``
   * - W4
     - The bank's block pins are streamed on the pin purpose alone, and the
       top's wires end on them without meeting drawn bank metal. If the pin
       purpose is not a mask layer, these are opens that ``drc`` and
       ``lvs`` do not show.
     - medium
     - The bank's GDS is streamed with the kit's layer map, which writes
       each pin on its metal's drawing purpose as well (release 2.4's flow).
     - ``make pin-purpose`` (the kit's
       pin_label_purposes_overlapping_drawing deck on both final GDS, a step
       of ``make signoff``), ``make pin-purpose-selftest`` (CI),
       ``runs/pin_purpose_01.rst``
   * - W5
     - Bank to bank port register skew grew from 0.207 to 0.274 ns at ss on
       release 2.3's rebuilt bank. The bank's final stage judged every
       register against the mean of all of them, and a port leaf of nine
       registers behind a clkbuf_8 with 0.161 pF of wire stood 0.19 ns
       after the earliest port register, within that rule.
     - medium
     - The final stage balances the port registers against their own
       median: late port leaves move to a new buffer in its first round,
       and port leaves are sized in its second (``port_leaves.tcl``).
     - ``make clock-checks`` (bank to bank), ``runs/bank_port_skew_01.rst``
   * - W6
     - The top's copy of the bank abstract gave every input 0.06 um2 of
       gate area and nothing for the bank's metal between the pin and its
       gates. On the first layout with the balanced bank, one top net into
       a bank pin broke the kit's ratio in the GDS (417 against 400) while
       the router's check passed; crediting the bank's diodes then gave 855.
     - high
     - Each input pin in the copy gets its gate area less the share of the
       rule that the bank's own metal on the net takes, with no credit for
       the bank's diodes (``bank_pin_antenna.tcl``).
     - ``make antenna-gds``, ``runs/antenna_02.rst``
   * - W7
     - The ECO's last round left a clock net whose driver was not a weak
       buffer, or whose pins over the tt slew limit were many or near the
       driver: 14 registers of one such net read 0.152 ns at tt in sign-off
       on the first layout with the balanced bank (limit 0.15).
     - medium
     - Such a net's driver takes the next stronger cell, and a clkbuf_16
       gets a twin on its input net that takes the pins over
       (``split_clock_net`` in ``eco_last.tcl``).
     - sign-off ``clocks`` (clock pin slew at tt)
   * - W8
     - The functional ECO hangs its new gates on start registers' outputs,
       mostly sdfxtp_1, and may resize no start cell. On a new layout the
       branch to the new NOR gate gave ``u_config.command[6]`` a 0.798 ns
       edge at ss (limit 0.75), which the ECO reported and left.
     - medium
     - A start register whose output gains a new load more than 100 um away
       drives it through a buf_4 beside the register (``tap_net`` in
       ``func_eco.tcl``).
     - sign-off ``electrical`` on ``9_func_eco``, runs/release_run_15.rst

Build A of release run 11 (``runs/release_run_11.rst``) gave: flat timing,
``bank-budgets`` (+0.224 ns) and ``clock-checks`` ran, and the last fails only
on the plan's port register skew (P1); the scan shift passed on every chain
of both levels (P2); the floorplan check on the placed bank read 51.5%, with
the spares counted apart at 0.86% of the core (P3); ``make spare-check``
passed at both levels, every spare FIRM (P4, P5); the bank's sign-off passed
``clocks`` with a port skew of 0.257 ns (P7); the flat insertion delay was
4.809 ns at ss (P8); the top's sign-off passed ``electrical`` (P9). No trial
metal-only change was made (P6, open).

