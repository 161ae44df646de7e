Top port register skew on release 2.0: the ECO's balance against the flat run
==============================================================================

On release 2.0's final top (build A) the ECO's second round printed that
every register at a bank pin stood within 0.161 ns of its window, while
``clock-checks`` found 0.470 ns at ss between ``hit_bus[9]_reg`` and the
port registers of ``u_bank0`` and ``u_bank2``. We traced the difference on
that build's databases, read only, with timer sessions in a build folder of
their own (one thread each, at most two at a time), as for release 1.3
(``top_port_skew_trace_01.rst``). The flat figures are build A's own
``clocks`` and ``port_pairs`` tables.

From the second round (``7_eco.log``):

::

    port balance: 363 registers at bank pins (361 movable), worst 0.410 ns off their window (hit_bus\[9\]_reg/CLK), 246 over 0.17 ns
    port balance u_hit.u_superstrip_gate.u_cell: 42 registers, 0.410 -> 0.157 ns off their window (mean offset -0.362 -> -0.110),
        sky130_fd_sc_hd__clkbuf_1 on clock_balance_09052, 8.513 ns less over the limit on 361 registers
    port balance: worst 0.161 ns off the window after the edits (threshold\[2\]_reg/CLK), 0 over 0.17 ns

From the last round (``7_eco_last.log``):

::

    clock pin u_hit.u_superstrip_gate.u_cell/CLK: 0.285 ns at tt
    clock net eco_port_balance_9: driver eco_port_balance_9_cell is now a clkbuf_16

From ``clock-checks`` on the flat run:

::

    ss_100C_1v60   top and u_bank0:   53 top port registers,   387 pairs, worst 0.470 ns (hit_bus[9]_reg/CLK at 3.220,
        u_bank0/hit_out[9]_reg/CLK at 3.690)
    FAIL  hit_bus[9]_reg/CLK and u_bank2/hit_out[9]_reg/CLK are 0.470 ns apart at ss_100C_1v60, limit 0.2

Cause
-----

The hit bus registers stood 0.36 ns before the banks' port registers after
the first round. The balance delayed them by hanging the superstrip gate
(``u_hit.u_superstrip_gate``) on the clock root net through a clkbuf_1
(``eco_port_balance_9_cell``), a weak driver on purpose. That driver gave
the gate's clock pin a 0.285 ns edge at tt, over the last round's 0.145 ns
slew limit, so the last round made it a clkbuf_16. The gate and its 42 hit
bus registers then moved 0.312 ns earlier, to about where they started
(0.410 ns off before the balance, 0.443 ns after the last round). No
step after that measures the registers at the bank pins again, and the
second round's 0.161 ns stayed the ECO's last word on them.

Two smaller terms come on top:

- Estimated wires. The second round judged its new buffers with wires
  estimated from their half-perimeter. Once routed, ``hit_bus[9]_reg``
  came out 0.022 ns later and the banks' clock pins 0.005 ns earlier,
  which took 0.026 ns off its deviation. Over all 363 registers the
  routed wires moved arrivals by -0.055 to +0.037 ns, and the round's worst
  became 0.190 ns (``u_cand.bitmap[172]``).
- Bank clock edge. The bank's latency table is timed with a 0.245 ns edge
  at the clock pin, the figure of release 1.3. The final top delivers
  0.310 to 0.313 ns at ss, which puts every bank port register 0.028 ns
  later (midpoint) than the table says.

The other terms are nil. Both measures find the same 363 top registers at
the bank pins and take every arrival midway between early and late at ss.
On ``7_eco.odb`` the ECO's view gives ``hit_bus[9]_reg`` the flat run's
arrival (3.0588 ns early, 3.3807 ns late), and its clock pin of
``u_bank0`` reads 1.0224 ns where the flat run has 1.0225 ns at the
bank's clock root (``clk_root1751/A``).

Terms for ``hit_bus[9]_reg`` against ``u_bank0/hit_out[9]_reg`` (ns, ss,
midpoint). The estimated row is the round's own measure rebuilt on
``7_eco_balanced.odb`` with the first extraction and the balance's
estimated loads, and it gives the round's 0.157 ns for this register.

=========================== ========================== ======== ======== ========= ======
Step                        Database and parasitics    Register Window   Deviation Term
=========================== ========================== ======== ======== ========= ======
Second round, as printed    balanced, first extraction 3.5098   3.6671   0.157
                            and estimated wires
Balance wires routed        balanced, second           3.5317   3.6625   0.131     -0.026
                            extraction
Last round                  ``7_eco``, final           3.2197   3.6623   0.443     +0.312
                            extraction
Bank table at 0.3125 ns     ``7_eco``, final           3.2197   3.6904   0.471     +0.028
                            extraction
Flat run                    sign-off extraction of     3.2197   3.6900   0.470
                            both levels
=========================== ========================== ======== ======== ========= ======

The flat figure is the right one for the plan's port register skew
(Port budgets and skew: a register outside a bank within 0.2 ns of the
bank's port registers). It is taken on the final layout with extracted
parasitics of both levels. The ECO's 0.161 ns belongs to an intermediate
layout on estimated wires, and its bank windows assume the wrong clock
edge.

Fix
---

The ECO's measure is kept and taken again on the final layout:

- ``mid_arrival`` and ``bank_window`` move from ``port_balance.tcl`` to
  ``port_registers.tcl``, which both sessions of the ECO read, with a new
  ``bank_pin_report``. The last round calls it on its final extraction and
  writes the line into ``7_eco_timing.txt``, beside the edge that it
  measures at the bank clock pins and the edge that the bank's table was
  timed with.
- ``flow/am_bank/port_latency.tcl`` writes its edge into the table's
  header, and the ECO refuses a table without it. The edge stays at
  0.245 ns. A table timed at 0.31 ns moves both bank tables (port latency
  and output budgets, +0.028 ns), so the second round's windows and the
  budget repair change, and with them the top's layout. It is left for the
  next layout change.

The report only prints, so the top's layout does not move. The conflict
itself, a balance that delays the hit bus with a weak clock buffer that the
last round's slew limit at tt then removes, is not fixed here.

Results
-------

Run on release 2.0's ``7_eco.odb`` with its final extraction, in a session
of our own that reads the changed ``port_registers.tcl``. The 0.31 ns table
was written by a copy of ``port_latency.tcl`` from the bank's
``6_final.odb``. With the old edge, the script reproduces build A's table
byte for byte.

=================================== ============ ============= ========
Measure                             hit_bus[9]   Worst         Over 0.2
=================================== ============ ============= ========
Second round as printed (before)    0.157        0.161         0
``bank_pin_report``, 0.245 ns table 0.443        0.443         42
(after, as the flow now prints it)
Same, 0.31 ns table                 0.470        0.470         42
Flat run (``clock-checks``)         0.470        0.470         42
=================================== ============ ============= ========

With a 0.3125 ns table the ECO's measure matches the flat run within
0.0015 ns for all 363 registers. The 42 registers over 0.2 ns are the hit
bus registers behind the superstrip gate (0.379 to 0.471 ns). Every other
register at a bank pin is within 0.186 ns (``u_cand.bitmap[172]``).

What was not checked
--------------------

- The ECO was not run again, with or without the fix. The layout that a
  0.31 ns table gives, and whether the balance then still meets the slew
  limit at the superstrip gate, are unknown.
- The rebuilt second-round measure gives 0.150 ns for
  ``threshold[2]_reg``, where the round printed 0.161 ns. The balanced
  database also carries the round's later setup and hold repairs, so the
  rebuild matches the print only for the hit bus group.
- The measure is at ss alone. The flat run's ff figure (0.137 ns) was not
  traced.
- The table's edge is a fixed number in the bank's step and does not
  follow the top's edge. The new report shows both edges, but nothing
  fails when they differ.
- Bank to bank (0.207 ns at ss) was not part of this trace.
