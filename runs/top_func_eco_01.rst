Functional ECO: trials on release 1.3's routed top
==================================================

The stage ``8_func_eco`` was developed on a copy of release run 06's routed
top (``7_eco.odb`` of commit ``e135c1e``) with the synthesis of the patched
RTL (``eco/reset.patch``), at 4 to 6 threads, 2026-12-26 19:40 to 20:45. The
patch takes the asynchronous reset off 126 flops: 119 take a synchronous
reset, six synchronizer stages keep none, and ``bank_rst_n`` samples the core
reset. The pass gate gains a reset term.

Trials
------

================================ ============================================ ===============================
Trial                            Outcome                                      Cause and next step
================================ ============================================ ===============================
1: each flop swapped for the     22 rerouted reset and data nets over the     the and2_1 input has half the
flop without a reset pin, and2_1 antenna ratio; 128 diodes, then the         gate area of the reset pin it
on D                             router stopped on congested guides           replaces; the diodes' reroute
                                 (DRT-0352)                                   ran without the congestion
                                                                              allowance
2: and2_4 and or2b_4, diodes     repair stopped with RSZ-3006 on a reset      a buffer in front of loads
with the congestion allowance    net                                          cannot take held loads along
3: own buffers in front of the   scan enable nets at 2.76 ns of slew, reset   the swapped flops' pins moved,
new gates                        nets from 142 to 1,612 um                    so their clock, scan enable and
                                                                              reset nets were routed again
                                                                              whole (0.08 to 0.46 pF), and
                                                                              the pass gate's term came from
                                                                              a reset net 1.5 mm away
4: flops kept, reset pins tied   setup +0.185 ns, hold +0.056 ns after the    kept; a load over the limit now
high by new tie cells, term from edits; one pin at 0.7519 ns of slew         gets a buffer of its own
the nearest reset net            (``place6767/A``, limit 0.75), on a start
                                 net beside new wires
================================ ============================================ ===============================

The router's log of trial 1:

::

    [INFO GRT-0015] Inserted 128 diodes.
    [ERROR DRT-0352] Input route guides are congested.

Sign-off of trial 4
-------------------

``signoff run`` on trial 4's database, with the ECO configuration's groups
that need no GDS (``--only frozen,equiv,rtl,structure,slack,electrical,
clocks,routing,antenna,placement``, 6 threads):

::

    PASS  equiv        6 of 6 items passed, 13 s
    PASS  structure    6 of 6 items passed, 13 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  antenna      1 of 1 items passed, 47 s
    FAIL  electrical   17 of 19 items passed, 53 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst place6767/A 0.7519 ns (at most 0.75)
    PASS  slack        45 of 45 items passed, 53 s
    FAIL  frozen       5 of 6 items passed, 62 s
            fail listed: 1 frozen.except names that match no change: FILLER_*
    PASS  clocks       16 of 16 items passed, 77 s
    PASS  routing      6 of 6 items passed, 97 s
    PASS  rtl          6 of 6 items passed, 107 s

``frozen`` reported 245 cells added, the stage's 125 tie cells, 119 reset
gates and the pass gate's or2b (the 59 antenna diodes of the route are not
among them), none removed, resized or moved, and 620 nets rerouted. Fill cells that give way to new
cells count as no change, so the except entry for them was taken out. Setup
+0.185 ns and hold +0.056 ns at sign-off (the start: +0.181 and +0.053 ns),
port skew 0.400 ns and clock pin slew 108 ps, as in the start.

The slew fix of trial 4 and the ECO's final form run first in the rebuilds
(``runs/top_repro_02.rst``) and the release run; trial 4 was not run again.
