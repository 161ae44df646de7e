Release run 08: release 1.4, the top's functional ECO
=====================================================

2026-12-27, 8 threads throughout, in a fresh clone of this repository
(``/var/cache``, outside the checkout) with its own build folder. Beside it,
build A went through the same stages in a folder of its own, so that each
stage after the ECO's balanced database was built twice.

How the build folder came about
-------------------------------

- The folder is release run 07's (``runs/top_repro_02.rst``): ``make signoff``
  in a clean clone with an empty build folder, moved from ``9b3d7fe`` to
  ``a9ab68b`` and ``2c432dc`` before its top reached the ECO, whose flow files
  read the same by hash as every later commit up to the ECO's first rounds.
  It had built both levels through the top's ECO; its ``7_eco.odb``,
  ``7_eco.def``, ``7_eco.v`` and ``7_eco_balanced.odb`` equal build A's byte
  for byte.
- At ``69044eb`` the ECO's last round became a stage of its own, so
  ``7_eco_balanced.odb`` gained an ``.inputs`` file. ``make`` wrote that file
  from the same inputs that had built the database, and the database was then
  touched so that make took it as current. This is the one step done by hand;
  it redoes nothing that the inputs' content would redo.
- ``make top-eco top-func-eco handoff-views`` then ran at ``69044eb`` (the
  last round's clock-pin check at tt), was stopped and run again at
  ``286fcad`` and ``dc30cfe`` (the functional ECO's slew repair; ``286fcad``
  stopped with DRT-0297), and at ``b455e30`` (the patch's ring synchronizer,
  below). Each stage redid itself where its inputs' content changed.
- ``make signoff`` ran at ``2b96a03`` (first pass), ``6d5cbd9`` (second
  pass) and ``3afb96a`` (third pass), the commits that carry the views that
  build A had written from the same patch; the patch changed at ``b455e30``
  and ``f1cc9d1`` after what the first two passes found.

The ECO's last round
--------------------

From the balanced database, identical in both builds:

- before round 0: setup -0.084 ns, hold +0.016 ns, 23 pins over the slew or
  capacitance limit at ss, 20 clock pins over 0.145 ns at tt: the 19 gates on
  the clock root at 0.149 to 0.150 ns, left (18 within 100 um of their
  driver), and ``u_scrub.bus_valid_reg/CLK`` at 0.198 ns, 405 um from its
  clkbuf_16 (``eco_port_balance_8``), which got a clkbuf_4 beside it;
- before round 1: setup -0.155 ns, hold +0.044 ns, 7 pins over; the 19 gates
  at 0.147 ns, left;
- after it: setup +0.056 ns, hold +0.053 ns, port registers -0.358 to
  +0.116 ns from the mean at ss; 1,615 router patches in ``7_eco.def``.

The functional ECO (``8_func_eco``)
-----------------------------------

On the patch of ``f1cc9d1``: 125 flops lose their asynchronous reset (119
with an and2 or or2b on D, ``bank_rst_n`` taking the reset net as its data,
five synchronizer stages tied only), an or2b reset term in front of the
output gate and of the pass gate, 245 new cells, 388 nets routed again; setup
+0.053 ns and hold +0.054 ns after the edits; five buffers, each beside the
driver of a net over the slew limit and in front of its one new load, none
behind another; setup +0.054 ns, hold +0.054 ns after them.

Two builds compared
-------------------

Build A and release run 08, each at 8 threads (``cmp``; SPEF without its
date line; GDS by every shape, date records aside). The functional ECO's
files and the views were compared after each of its three runs, at
``dc30cfe``, ``b455e30`` and ``f1cc9d1``, and were identical each time; the
table gives the last:

======================================================= ================ =========
File                                                    sha256, first 16 Verdict
======================================================= ================ =========
``kempten_am/7_eco_balanced.odb``                       ec71bac7da0c7a39 identical
``kempten_am/7_eco.odb`` (``69044eb``)                  8e0e8c65714789f9 identical
``kempten_am/7_eco.def``                                dfcba87a0d60ea73 identical
``kempten_am/7_eco.v``                                  7efc2ac7d18d3de9 identical
``kempten_am/7_eco.spef`` (ss)                          d306cae57d387353 identical
``kempten_am/7_eco_tt_025C_1v80.spef``                  b202b01243e0cd22 identical
``kempten_am/7_eco_ff_n40C_1v95.spef``                  26d6123b9a09c9cc identical
``kempten_am/7_eco.gds``                                d4b375f53b6c1a6a identical
``eco/1_synth.v`` (``f1cc9d1``)                         48b2de24e344a6bf identical
``kempten_am/8_func_eco.odb``                           06a613db92e8b4a5 identical
``kempten_am/8_func_eco.def``                           504b9ee8aac6578d identical
``kempten_am/8_func_eco.v``                             31575e796c2e6d73 identical
``kempten_am/8_func_eco_ss_100C_1v60.spef``             2839764c48a099c9 identical
``kempten_am/8_func_eco_tt_025C_1v80.spef``             4009b6593d81be4b identical
``kempten_am/8_func_eco_ff_n40C_1v95.spef``             dee33d4cdfc5d61f identical
``kempten_am/8_func_eco.gds``                           4294491bd08f5535 identical
``handoff/am_bank/am_bank.lef``                         414832e6b1521557 identical
``handoff/am_bank/am_bank_{ss,tt,ff}.lib``              4e96e0f35e141e43 identical
``handoff/am_bank/am_bank.{func,shift}.sdc``            a1ca3b5e782d6622 identical
``handoff/kempten_am/kempten_am.lef``                   c89e8a574d14f8c7 identical
``handoff/kempten_am/kempten_am_ss_100C_1v60.lib``      301f1acf924b82db identical
``handoff/kempten_am/kempten_am_tt_025C_1v80.lib``      21fc6037021e785f identical
``handoff/kempten_am/kempten_am_ff_n40C_1v95.lib``      c7eb68c080936eaa identical
``handoff/kempten_am/kempten_am.{func,shift}.sdc``      dac6f05d310e5f9a identical
======================================================= ================ =========

(Where a row names several files, each was compared and the sum is the
first one's.) The views under ``views/`` are build A's, and the ``rebuilt``
group of the top's sign-off compares release run 08's with them.

First pass of make signoff (``2b96a03``)
----------------------------------------

On the patch's first form, whose ring reset synchronizer asserted at the
first edge, as the core's does:

- am_bank: SIGNOFF PASS, 29 groups (setup +0.104 ns, hold +0.047 ns); the
  bank is release 1.3's.
- kempten_am (final top): SIGNOFF FAIL, 32 passed, ``rebuilt`` 12 of 12 and
  ``frozen`` among them; failed ``gatesim`` and ``record``. ``gatesim``
  failed ``+test=ecc`` on the synthesis from a random start state and on the
  final netlist from ones: ``ring_dout`` read 0x65 and 0xff one ring cycle
  into the first ring reset, where the interface clears it while the pin is
  held (design review, K8). Clock-pin slew 131 ps at tt (0 of 2,033 pins
  over), setup +0.067 ns, hold +0.054 ns, power 72.42 mW.
- kempten_am (routed start): SIGNOFF FAIL, 30 passed; failed
  ``electrical``: three antenna diodes of one net at 0.943 ns against 0.75 ns
  at ss. Setup +0.056 ns, hold +0.053 ns, clock-pin slew 131 ps.
- Project checks: flat setup +0.067 ns and hold +0.394 ns at ss, +0.047 ns
  at ff; clock insertion 6.427 ns at ss (limit 6.0) at the configuration
  group's registers; port register skew top to bank 0.466 ns, bank to bank
  0.213 ns. The run was stopped in ``power-ratio`` when the patch changed.

The configuration registers' clock at ss: the pin 0.070 ns, pin buffer
0.481, two clkbuf_1 balance stages 1.275, root 1.754, group gate 2.141, then
six clkbuf_16 of the tree to 4.621 ns; the tree's trunk buffer
``cts_clock_trunk_318657`` drives 620 um to a group at (2290, 860) um,
0.386 pF, 0.84 ns with a 0.59 ns edge, and the ECO's first round hangs that
group on a new clkbuf_16 beside it (0.66 ns), so the leaf reaches the
registers at 6.43 ns. The top's final stage had them at 5.607 ns, where
release 1.3 had 5.202 ns.

Second pass of make signoff (``6d5cbd9``)
-----------------------------------------

On the patch of ``b455e30`` (the ring synchronizer as released, K8):

- am_bank: SIGNOFF PASS, 29 groups, as before.
- kempten_am (final top): SIGNOFF FAIL, 31 passed (``rebuilt``, ``frozen``,
  ``clocks`` among them), record open; failed ``gatesim`` and
  ``electrical``. ``gatesim`` failed every test on the patched synthesis
  from one random start state: ``cand_data`` 0xf57a24f4f749 on the pins
  from cycle 14 on while ``cand_valid`` was low (design review, K9).
  ``electrical``: the functional ECO's slew buffer stood beside its new load,
  which left the wire on the start gate ``_08738_`` (52.61 fF against
  50.36 fF) and gave the buffer a 1.526 ns edge at ss. Setup +0.055 ns,
  hold +0.054 ns.
- kempten_am (routed start): as in the first pass (``electrical`` on the
  three diodes), and ``record`` on the pending row, which nothing on the
  start fails under.
- Flat setup +0.055 ns at ss before the run was stopped for the patch.

Third pass of make signoff (``3afb96a``)
----------------------------------------

On the patch of ``f1cc9d1``, with every view of this build equal to the
committed one. Runs: bank_signoff_21, top_signoff_18 (the final top),
top_start_signoff_02 (the routed start) and project_checks_14. Steps as
make printed them, with each sign-off's verdict added:

::

    ok    bank-final
    ok    top-eco
    ok    signoff-bank         SIGNOFF PASS am_bank: 29 passed
    ok    top-func-eco
    ok    handoff-views
    FAIL  signoff-top          32 passed; failed: electrical; open: record
    FAIL  signoff-start        electrical; record (the pending row)
    ok    gate-enable-check    (findings 0 on the final netlists)
    ok    flat-timing
    FAIL  bank-budgets
    FAIL  clock-checks
    ok    floorplan-figures
    ok    power-ratio
    ok    latency
    ok    scan-shift
    make signoff: failed: signoff-top signoff-start bank-budgets clock-checks

Sign-off of the final top (``signoff/kempten_am_eco.toml``):

- passed: lock, rebuilt (12 of 12), size, design, structure, crossings,
  equiv, placement, antenna, parasitics, corners, slack (setup +0.054 ns at
  ss, ``g_map[2].u_map.csb0_reg`` to the configuration gate's enable; hold
  +0.054 ns), frozen (ports, pins, pin order, outline and placement
  unchanged; 250 cells added, 0 removed, resized or moved, 734 nets routed
  again), coverage, clocks (clock-pin slew 131 ps at tt, port skew
  0.354 ns), constrained, exceptions, sdc, grid, routing, power (72.42 mW),
  bench 16 of 16, gatesim 24 of 24 (synthesis and final netlist, from ones
  and three random start states), ir, macros, rtl, mutants (100% and 90%;
  survivors 100 and 105 as before), lvs, drc, levels, goals (7 of 7) and
  faults (the gate check prints FINDING on the start's netlist);
- failed: electrical, 4 pins over 0.75 ns at ss in both modes: antenna
  diodes ANTENNA_2494 and ANTENNA_2495 at 0.979 ns and ANTENNA_2496 at
  0.817 ns on ``net8159``, and the functional ECO's ``eco_reset_buffer9533``
  output at 0.794 ns. The start's last round moved the net's late loads to a
  new buffer and left their diodes on the driver's long wire (the start has
  the three diodes at 0.943 ns); the functional ECO's buffer stands beside
  that driver and drives the wire to its one new load;
- open: record (cell area 161,675 um2 against 157,001, excepted endpoints
  536 against 540).

Project checks (``build/checks``): flat setup +0.054 ns and hold +0.394 ns
at ss, +0.047 ns hold at ff; bank budgets: u_bank1 ``thru_out[14]``
-0.323 ns and u_bank3 ``road_out[0]`` -0.283 ns at ss, u_bank0 and u_bank2
+0.56 ns (+0.166 ns worst in release 1.3); clock insertion 6.428 ns at ss
and 2.373 ns at ff (limit 6.0); port register skew top to bank 0.471 ns at
ss and 0.212 ns at ff, bank to bank 0.213 ns (plan, 0.2 ns); floorplan
figures as in release 1.3 (flat utilization 45.7%, aspect 1.80, channels
29.44 and 29.92 um, bank 51.0%); idle over workload 0.127 (7.294 of
57.388 mW at tt; 0.124 in release 1.3, limit 0.15), the top's idle clock
power up from 2.395 to 2.711 mW; latency 10 cycles in every bank, spread 0;
scan shift through every chain of both levels.

Release 1.4 is therefore not released: no ``--record``, ``--release`` or
``make handoff`` was run on this build.

A trial of the ECO's long clock nets
------------------------------------

In a third folder with build A's top up to its final stage, the ECO's first
round placed a long clock net's buffer halfway between the driver and a
group more than 400 um away (a change to ``eco.tcl`` that was not committed). After
the second round and its extraction the configuration registers stood at
5.546 ns at ss (``report_clock_latency``), against 6.431 ns in this run's
``7_eco`` report. The last round then stopped with DRT-1231 on
``u_config.parity_errors_count[2]_reg/RESET_B``, so no layout of it exists.
