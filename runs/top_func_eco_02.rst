Functional ECO on the rebuilt start (build A)
=============================================

``8_func_eco`` on build A's routed start (``runs/top_start_signoff_01.rst``)
with the flow of ``2c432dc``, 8 threads, 2026-12-26 23:12 to 23:39.

::

    flops without an asynchronous reset: 126, new cells: 245
    gate u_gate.u_pass_gate: or2b eco_reset_term_244 adds the reset term from u_core_reset.sync_stage2
    nets rerouted: 388
    after the edits: setup 0.063 ns, hold 0.053 ns
    after the buffers: setup 0.064 ns, hold 0.053 ns

The repair put seven buffers in front of single loads on start nets over the
slew limit, three of them on the net whose diode pins the start had left at
0.94 ns. Twice it put a second buffer behind the one it had just placed,
because the report listed a second pin of the same net; that is harmless but
not intended.

``make gate-enable-check`` on the final netlists: ``gates 332, gates with
findings 0``; on the start's netlist (the listed fault) 88 findings on 55
gates.

Sign-off, with the groups that need neither the GDS nor the bench
(``--only frozen,equiv,rtl,structure,crossings,slack,electrical,clocks,
routing,antenna,placement,goals,faults``, 6 threads):

::

    PASS  structure    6 of 6 items passed, 16 s
    PASS  equiv        6 of 6 items passed, 23 s
    PASS  crossings    6 of 6 items passed, 29 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  antenna      1 of 1 items passed, 69 s
    PASS  electrical   19 of 19 items passed, 70 s
    PASS  slack        45 of 45 items passed, 70 s
    PASS  frozen       5 of 5 items passed, 71 s
    PASS  routing      6 of 6 items passed, 84 s
    FAIL  clocks       14 of 16 items passed, 102 s
            fail slew/func/tt_025C_1v80: 200.56 ps (at most 150), u_scrub.bus_valid_reg/CLK; 1 of 2033 pins over
    PASS  rtl          6 of 6 items passed, 119 s
    ERROR goals        4 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 24 s

``goals`` could not judge the bench's figures, which this run did not
measure; the ECO's own goals (no cell removed, resized or moved) passed.

========================= ============= =============
Figure                    Start         After the ECO
========================= ============= =============
Setup, ss                 +0.066 ns     +0.064 ns
Hold, ff                  +0.051 ns     +0.053 ns
Pins over the slew limit  3             0
Clock pin slew, tt        197.9 ps      200.6 ps
Port register skew        (not read)    0.360 ns
Cell area                 159,910 um2   161,610 um2
========================= ============= =============

``frozen``: 252 cells added (245 of the edits and 7 buffers), none removed,
resized or moved, 737 nets rerouted. The clock pin over the limit at tt is
the start's: the start's ECO left ``u_scrub.bus_valid_reg`` at the end of a
long leaf, and the functional ECO does not touch the tree. Not run on this
layout: ``drc``, ``lvs``, ``gatesim``, ``ir``, ``power``, ``rebuilt`` and
the rest of a full run, and none of the project's own checks but the gate
check.

.. image:: kempten_am_func_eco_01.png
