Release run 09: release 1.4, relay, stranded diodes and near reset gates
=======================================================================

2026-12-27, 8 threads throughout, in two fresh clones of this repository
(``/var/cache``, outside the checkout), each with an empty build folder of
its own: the release run (clone A) and build B beside it.

How the two builds ran
----------------------

- Both folders started empty at commit ``1fe41e2`` with
  ``make bank-final top-final THREADS=8`` (05:47 to 07:31), then
  ``make build/kempten_am/7_eco_balanced.odb`` at ``d569e7d``. No file that
  these stages read changed between the two commits, and none changed after
  them: each stage's ``.inputs`` file holds the sums of what it read.
- At ``0221138`` (the last round's relay and diode moves) clone A ran
  ``make signoff THREADS=8`` and build B ``make top-eco top-func-eco
  handoff-views``; both built the last round (``7_eco``) there. The
  functional ECO of that commit (a full global route on detours) was stopped
  in both, and both went on at ``4938b42`` (reset gates beside drivers within
  30 um): clone A with a new ``make signoff THREADS=8`` (09:24), build B with
  its make again. Only ``flow/kempten_am/func_eco.tcl`` and records had
  changed, and only the functional ECO and what follows it were built again.
- Build B's hand-off views were committed (``make commit-views``) at
  ``2880359``, and clone A's checkout moved to that commit (views and records
  only) during its functional ECO, before its sign-off step.

No single build ran from an empty folder at one commit to the end; every
stage of both builds was made from inputs equal by content to those of the
commit that the record names.

Two builds compared
-------------------

Every file below is identical in the two folders (SPEF without its date
line, GDS by shapes with ``gds_same.py``'s layer-by-layer comparison); first
16 hex digits of the SHA-256:

::

    kempten_am/6_final.def        0cccd492c4e89a86
    kempten_am/7_eco_balanced.odb ec71bac7da0c7a39
    kempten_am/7_eco.odb          897e9a9d4062fe76
    kempten_am/7_eco.def          2dd1bb5bb17a5787
    kempten_am/7_eco.v            c85b236ed71e4117
    kempten_am/7_eco.gds          e562343b2c02dbf8 (same shapes)
    kempten_am/8_func_eco.odb     e03af2fd33148bfa
    kempten_am/8_func_eco.def     5d00989423a5b901
    kempten_am/8_func_eco.v       ab370caebc78aabb
    kempten_am/8_func_eco_ss_100C_1v60.spef 7f00cdff3464cabf
    kempten_am/8_func_eco_tt_025C_1v80.spef ebb794a0a602984b
    kempten_am/8_func_eco_ff_n40C_1v95.spef 38d165d10fbced4e
    kempten_am/8_func_eco.gds     243c9d168a81af39 (same shapes)
    am_bank/6_final.def           dd4ed5e8cf71c9b2
    am_bank/6_final.gds           c92172af48ac13ca (same shapes)

and every stage before them, both levels, and the 12 hand-off views.

The ECO's last round
--------------------

From the balanced database (equal to release run 08's):

- before round 0: setup -0.084 ns, hold +0.016 ns, 23 pins over the slew or
  capacitance limit at ss, 59 register clock pins later than 5.8 ns at ss
  (latest 6.414 ns); the three diodes of ``net8159`` and two of ``net9476``
  moved onto the nets of the buffers beside their gates; the configuration
  group (50 registers below ``cts_clock_trunk_318657``) hung on a relay of
  eight clkbuf_16 from ``clknet_0_config_clk``, 6.414 -> 5.369 ns estimated,
  and that buffer removed; the map group below ``clkbuf_leaf_6_config_clk``
  (5.901 ns) found no relay clear of the zones; setup -0.040 ns after the
  edits, +0.083 ns after the repair against the bank budgets;
- before round 1: setup +0.007 ns, hold +0.050 ns, no pin over, nine clock
  pins over 5.8 ns (latest 5.884 ns, the map group);
- after it: setup +0.072 ns, hold +0.050 ns, port registers -0.334 to
  +0.153 ns from the mean at ss, latest register clock 5.884 ns at ss; the
  eight relay nets routed at 169 to 212 um each, within 15% of their
  half-perimeter.

The functional ECO (``8_func_eco``)
-----------------------------------

On the patch of ``f1cc9d1``: 125 flops lose their asynchronous reset; of the
119 that get a gate on their data, 51 have it beside the data net's driver
(within 30 um of the flop, the flop the net's one load) and the rest beside
the flop; 249 new cells, 710 nets routed again (sign-off's count); setup
+0.074 ns and hold +0.051 ns after the edits;
245 cells for the edits and four buf_8 slew buffers; bank outputs
+0.147 ns from their budget edge at the end; 18 nets with a new cell's pin
listed with guides over a box more than 40 um larger than their pins'.

Sign-off
--------

- ``am_bank`` (bank_signoff_22): SIGNOFF PASS, 29 groups; setup +0.104 ns,
  hold +0.047 ns.
- Final top (top_signoff_19, ``signoff/kempten_am_eco.toml``): SIGNOFF OPEN,
  33 groups passed, ``record`` open on its pending row. ``frozen``: 249 cells
  added, 0 removed, 0 resized, 0 moved, 710 nets rerouted; ``equiv``,
  ``rtl``, ``rebuilt`` (12 of 12), ``gatesim`` (24 of 24), ``mutants`` (100%
  and 90%, survivors 100 and 105 as in release run 08), ``electrical`` (no
  pin over; worst ``u_golden.u_macro/addr0[0]`` 0.685 ns at ss), ``clocks``
  (clock-pin slew 130 ps at tt, port skew 0.326 ns at ss), ``slack`` (setup
  +0.074 ns, hold +0.051 ns), IR drop 0.29%, ``drc``, ``lvs``, ``levels``,
  ``faults``. Its figures against release 1.3's record: cell area 161,730
  against 157,001 um2, power 67.468 against 71.999 mW, 536 excepted
  endpoints against 540.
- Routed start (``signoff/kempten_am.toml``) in ``make signoff``: FAIL on
  ``record`` alone, on the pending row of the top's record, under which the
  start fails nothing; every other group passed (setup +0.074 ns, hold
  +0.050 ns, clock-pin slew 130 ps). Run again at ``4b4ca89`` once
  that row had left the pending list (top_start_signoff_03): 30 groups
  passed and ``record`` failed on 540 excepted endpoints against 536. The
  top's record had been renewed at ``a0ff4db`` while the run was going, and
  the clone had moved to that commit (the record file only); the start and
  the final top then shared the name ``kempten_am`` and so one record. Against
  release 1.3's record every figure of the start lay within its bounds
  (cell area 160,010 against 157,001 um2 within 3,140; power 72.39 against
  72.00 mW; 540 excepted endpoints).

Project checks (project_checks_15)
----------------------------------

Flat setup +0.074 ns and hold +0.394 ns at ss, +0.047 ns at ff; bank budgets
pass (setup margins u_bank1 +0.310 ns at ``thru_out[64]``, u_bank3
+0.363 ns at ``road_out[0]``; worst of all +0.232 ns, u_bank1's
``road_out[37]`` hold at ff); clock insertion 5.894 ns at ss and 2.202 ns at
ff (limit 6.0); port register skew top to bank 0.466 ns at ss and 0.210 ns
at ff, bank to bank 0.213 ns (the plan's 0.2 ns, pending); floorplan figures
as in release 1.3 (flat utilization 45.7%, aspect 1.80, channels 29.44 and
29.92 um, bank 51.0%); idle over workload 0.127 (7.289 of 57.356 mW at tt;
0.124 in release 1.3, limit 0.15); latency 10 cycles in every bank, spread
0; scan shift of both levels and the gate-enable check (0 findings on 332
gates) pass.

``make signoff`` printed:

::

    ok    bank-final
    ok    top-eco
    ok    signoff-bank
    ok    top-func-eco
    ok    handoff-views
    ok    signoff-top
    FAIL  signoff-start
    ok    scan-shift
    ok    gate-enable-check
    ok    flat-timing
    ok    bank-budgets
    FAIL  clock-checks
    ok    floorplan-figures
    ok    power-ratio
    ok    latency
    make signoff: failed: signoff-start clock-checks

``clock-checks`` failed on the plan's port register skew alone; the
insertion delay in the same step passed.

Record, release and hand-off
----------------------------

- top_record_07: ``signoff run signoff/kempten_am_eco.toml --record`` on the
  same build (``--out build/signoff/kempten_am_record``), started at
  ``2880359``: 33 groups passed, and ``record`` failed only on the pending
  row for the top's record, which the run read before that row left the
  list at ``4b4ca89``; it wrote 20 figures to ``runs/signoff.csv`` (cell area
  161,733 um2, power 72.41 mW, 536 excepted endpoints, setup +0.074 ns, hold
  +0.051 ns), committed as ``a0ff4db``.
- ``signoff run --release``: ``am_bank`` at ``4b4ca89`` (its record
  unchanged): SIGNOFF PASS, 29 groups; the final top at ``a0ff4db``:
  SIGNOFF PASS, 34 groups (``build/signoff/kempten_am_release``).
- handoff_07: ``make handoff THREADS=4`` at ``2880359``: both levels' views
  read back (LEF, Liberty at three corners, SDC), the bank's timing read back
  as signed off (setup +0.104 ns, hold +0.394 ns at ss) and the top's too
  (setup +0.074 ns, hold +0.459 ns at ss), GDS of both levels copied.

- top_start_record_01: the start's configuration took a name of its own,
  ``kempten_am_start`` (``65383d1``), so that its record and pending list
  are no longer the final top's; ``signoff run signoff/kempten_am.toml
  --record`` on the same build (``--out build/signoff/kempten_am_start_record``)
  gave SIGNOFF PASS, 30 groups, and wrote the start's figures to
  ``runs/signoff.csv``.

Release 1.4 is released from this run. What stays open is the plan's port
register skew (``signoff/pending``).
