Top ECO: insertion relay, stranded diodes and detoured new nets
==============================================================

Trials for release 1.4 on 2026-12-27, 8 threads, in a scratch clone with a
build folder copied from release run 08's (``runs/release_run_08.rst``),
whose ``7_eco_balanced.odb`` equals build A's byte for byte. Each trial ran
the ECO's last round (``eco_last.tcl``) from that balanced database, and
some the functional ECO after it. The open items of release run 08 that they
address: the flat insertion delay (6.428 ns at ss, limit 6.0), the slew on
``net8159`` (three antenna diodes at up to 0.979 ns), and two bank output
budgets (``u_bank1 thru_out[14]`` -0.323 ns, ``u_bank3 road_out[0]``
-0.283 ns).

What the figures of release run 08 came from
--------------------------------------------

- Bank budgets: a session on release run 08's final layout with the budget
  edges assigned (``port_budget.tcl``) puts both misses on one endpoint,
  ``parity_errors[1]_reg/D``, behind the functional ECO's
  ``eco_reset_gate_139`` (and2_4): its 22 um net to the flop's D pin was
  routed 655 um long (0.142 pF, 0.99 ns at ss), after the incremental global
  route had laid its guides over a box of 345 um of half-perimeter round the
  corner of ``u_bank3`` by the channel between the banks. On the ECO's start
  (``7_eco``) the same paths had +0.64 ns. Of the functional ECO's 414 new
  nets two were detoured this way.
- ``net8159``: the first round's long-net repair put a buf_8 248 um from
  the net's buf_16 driver and moved the one late load behind it; the three
  diodes stayed 475 um away on the driver's wire.
- Insertion: the configuration clock's path from its gate at (1657, 44) um
  runs to ``clkbuf_2_0_0_config_clk`` at (1016, 1066), back to (1087, 775),
  then over ``cts_clock_trunk_318657`` (0.386 pF, 0.76 ns) and the first
  round's buffer beside the group (0.53 ns with a 0.63 ns edge) to 50
  registers at (2290, 860): 6.428 ns late at ss. A map group behind
  ``clkbuf_leaf_6_config_clk`` stood at 5.917 ns.

Trials of the last round
------------------------

1. Relay on the straight line from each tap, stages pushed 3 um past any
   macro they fell on: the timer was not updated between edit and
   measurement, and every trial read the same 6.414 ns. Fixed
   (``sta::find_timing_cmd``).
2. Same, measured: configuration group 6.414 -> 5.586 ns (five stages from
   ``cts_clock_trunk_598684``), map group 5.901 -> 5.456 ns. The budget
   assignment after the edits then failed on an empty clock arrival (the
   timer not updated after ``repair_design``). Fixed.
3. Same: the round's detailed route kept one short between the banks' clock
   net and ``u_bank3`` at that bank's clock pin (x = 1712 um on its top edge)
   for over 50 iterations before it cleared; the round ended at setup
   +0.085 ns, hold +0.054 ns and a latest register clock of 5.655 ns, and
   the diodes of ``net8159`` moved onto the buffer's net beside their gate
   (0.9 to 3.1 um from it). The functional ECO on that result, in a session of
   its own, read 1.39 ns of slew on the relay's first hop: its wire, from
   stages pushed into the channel between the bank rows, had been routed
   5,088 um long (0.689 pF). The last round had not seen it, because the load
   that the trials set on a relay net stands in the timer in place of the
   extracted parasitics, and the relay that was kept had been set to zero.
4. L-shaped paths, a relay kept without estimates, stages 12 um off the
   macros: the path from ``clknet_1_0_0_config_clk`` ran along the channel,
   and a stage there above the bank's clock pin left the same fault on the
   banks' clock net. Stopped.
5. Relay zones (macros grown by 12 um and every channel under 40 um between
   facing macros), spacings of 150 to 400 um, and no trial with a stage in a
   zone: the configuration group's relay comes from ``clknet_0_config_clk``
   in eight stages of 200 um along the bottom and up the east side of the
   banks, 6.414 -> 5.369 ns estimated; the map group at 5.901 ns had no
   clear relay and was left. The route's last violation (a met5 spacing
   between the banks' clock net and a VPWR strap, also met in release run
   08's last round) cleared late again. Round 1 started at setup +0.007 ns,
   hold +0.050 ns, no pin over the slew or capacitance limit and nine
   register clock pins over 5.8 ns (latest 5.884 ns), and its setup repair
   stopped the session with a segmentation fault in the resizer's buffer
   removal (``UnbufferMove``, ``estimateSlewsAfterBufferRemoval``). Buffer
   removal is now left out of that repair.

Functional ECO trials
---------------------

On the results of trials 3 and 5 of the last round:

- Guides over each detoured new net's pin box, on li1 to met3: the detailed
  route kept 170 violations from its fourth to its eighth iteration. Stopped.
- A full global route of the touched nets when a new net runs a detour (the
  stage's existing answer to congested guides): in a session on release run
  08's final layout, the unrouted nets alone took guides over a box of 48 um
  for ``eco_reset_140`` (345 um before). In the trial the route of the 388
  touched nets converged, after the edits setup was +0.074 ns and hold
  +0.051 ns, but the slew check then found ``eco_reset_gate_183``'s new net
  to ``u_config.parity_errors_q[0]_reg`` routed round 0.46 pF (2.65 ns at
  ss): that global route does not count the start's wires, and the detailed
  router had to find its own way. Stopped.
- Every reset gate of a flop that is its data net's one load beside the
  net's driver (92 of 119), so that the data net keeps its route to D: the
  reset nets had to follow the gates, reached 0.25 pF and 1.9 ns of slew on
  buf_2 drivers, and setup fell to -0.461 ns after the edits. Stopped.
- The same within 30 um of the flop only: the rule of the release run
  (``runs/release_run_09.rst``).
