Top port register skew: the ECO's balance against the flat run
===============================================================

In release run 06 the ECO's second round printed that its worst register at
the bank pins stood 0.181 ns off the banks' window, while ``clock-checks`` on
the same final layout found 0.440 ns at ss between ``u_cand.bitmap[253]_reg``
and ``u_bank3/road_out[7]_reg``. We traced the difference on that build's
databases, read only, with timer sessions in a build folder of their own
(3 threads). The flat figures are the release run's own ``clocks`` and
``port_pairs`` tables.

From the log of the second round:

::

    port balance: 361 registers at bank pins, worst 1.555 ns off their window, 176 over 0.17 ns
    port balance cts_clock_trunk_158674: 128 registers, 0.285 -> 0.161 ns off their window (mean offset
        -0.152 -> +0.088), sky130_fd_sc_hd__clkbuf_16+sky130_fd_sc_hd__clkbuf_16 on u_cand.bitmap_clk, ...
    port balance: worst 0.181 ns off the window after the edits, 2 over 0.17 ns

Cause
-----

The register sets agree. The ECO's search and the flat run's both find the
same 363 top registers at the bank pins, and the same bank ports behind them.
The balance left out two of them (``u_cand.bitmap[188]`` and ``[190]``, which
are also on the top's port paths), 0.346 ns off in the flat run. The worst
pair is a real path: the return's parity and valid bits reach every bitmap
bit of their bank, so each bitmap register meets all 66 ``road_out``
registers.

For ``bitmap[253]`` against ``road_out[7]`` the 0.440 ns builds up in four
steps:

- Estimated wires. The balance hung the bitmap subtree on
  ``u_cand.bitmap_clk`` through a clkbuf_16 pair, with 1,106 um of new wire
  estimated as 199 fF. Once routed, that wire puts the registers 0.193 ns
  earlier (late arrival 3.567 ns estimated, 3.374 ns extracted), and the
  bank's clock pin reads 0.012 ns later on the second extraction. The
  balance's own figure goes from 0.139 to 0.343 ns.
- The rest of the round and the last round moved it by 0.004 ns only
  (0.347 ns on ``7_eco.odb``).
- Reference. The balance took the late arrival, and the flat run takes the
  midpoint of early and late. With the derates of 0.95 and 1.05 that takes
  0.017 ns off the difference (0.330 ns).
- The bank's tree in context. The bank's latency table is timed with an
  ideal edge at the bank's clock pin, and the top's bank branch delivers
  0.245 ns there at ss. The slower edge puts every port register of a bank
  0.1094 to 0.1101 ns later than the table, the same over all ports. For
  ``road_out[7]_reg`` the table gives 2.724 ns late from the pin, and the
  flat run 2.839 ns late from the bank's clock root. This gives the last
  0.110 ns.

The ECO view of the final layout and the flat run agree on the top's side:
``bitmap[253]`` at 3.3701 ns late and ``u_bank3``'s clock root at 0.993 ns in
both.

A smaller fault came up on the way. The balance named each new buffer and
its output net alike, so the last round's read of the second extraction
misplaced the nodes of those nets (over 1,000 STA-1652 warnings in
``7_eco_last.log``). The final database had them renamed by ``eco_finish``.

Fix
---

- ``port_balance.tcl`` now measures every register that the flat run pairs
  with a bank register, the top's port registers included (they are still
  not moved), at ss and midway between early and late, with the signoff SDC
  helper's own arrival procedure. The bank's table is checked to be late at
  ss and divided by the late derate. Lists are kept in name order.
- ``balance_procs.tcl`` gives each new buffer the ``_cell`` name that
  ``eco_finish`` would give it, so that no net shares its name with an
  instance.
- The bank's table must be timed with the top's edge at the clock pin. This
  is a change to ``flow/am_bank/port_latency.tcl`` (a
  ``set_input_transition`` on ``clk``) that has not been made.

Results
-------

The balance's figure is printed by the new code up to its first report, on
``7_eco.odb`` with ``7_eco``'s extracted parasitics. "Before" is the old
measure, in the round's own session (estimated wires, reproduced from
``7_eco_balanced.odb`` with the first extraction) and on ``7_eco.odb``.

============================ ======= ========= ========= ========= ==========
Top register (bank register)  Flat    Before,   Before,   After     After, bank
                                      estimated final               table at
                                                                    0.245 ns
============================ ======= ========= ========= ========= ==========
``bitmap[253]``               0.440   0.139     0.347     0.331     0.440
(``road_out[7]``)
``bitmap[248]``               0.440   0.138     0.347     0.330     0.440
``bitmap[202]``               0.440   0.138     0.346     0.330     0.440
``bitmap[188]``               0.346   not       not       0.236     0.346
(``thru_out[18]``)                    measured  measured
============================ ======= ========= ========= ========= ==========

With the current bank table, the new figure differs from the flat one by
exactly the bank term, at most 0.110 ns either way over all 363 registers.
With a bank table timed at a 0.245 ns clock edge (a copy of
``port_latency.tcl`` run in the trace's own folder), it equals the flat figure
within 0.0005 ns for all 363 registers, and the worst reads 0.440 ns.

What was not checked
--------------------

- The ECO was not run again, so the edits that the new measure would make,
  and their routed result, are unknown. A worse figure at the start of the
  balance means more trials and more edits than in release run 06.
- The measure is at ss alone. The flat run also judges ff (0.148 ns for the
  same pair), and the bank's table has no ff figures.
- The 0.245 ns edge was read from the flat run at ss. The bank's table does
  not follow the top's edge by itself.
- The estimate of the new wires is unchanged, and it stays the largest error
  within the round (0.193 ns here).
