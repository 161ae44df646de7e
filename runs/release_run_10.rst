Release run 10: release 1.4 rebuilt from empty folders at one commit
===================================================================

2026-12-27, 8 threads throughout, in two fresh clones of this repository at
commit ``afb0900`` (``/var/cache``, outside the checkout), each with an
empty build folder of its own. Neither checkout moved during the run.

- Clone C (the release run): ``make signoff THREADS=8`` from 12:08 to 15:48,
  then in the same clone and build ``signoff run signoff/am_bank.toml
  --release`` (begun at 15:19, beside the top's flow, once the bank's
  sign-off step had passed), ``signoff run signoff/kempten_am_eco.toml
  --release`` and ``make handoff THREADS=4``.
- Clone D (the second build): ``make bank-final top-eco top-func-eco
  handoff-views THREADS=8`` from 12:08 to 15:18.

Release run 09 (``runs/release_run_09.rst``) had built release 1.4 in two
folders carried across four commits; this run builds it from nothing at one
commit in both folders.

Two builds compared
-------------------

Every file that the flow writes for both levels, outside logs and reports,
was compared between the two folders: 137 files (41 of the bank, 72 of the
top, 24 hand-off files). 133 are identical byte for byte (SPEF without its
date line); the GDS of both levels (``am_bank/6_final.gds``,
``kempten_am/7_eco.gds``, ``kempten_am/8_func_eco.gds``) are equal in every
shape by ``gds_same.py``'s layer-by-layer comparison, with their date
records apart. The four that differ are the ``.inputs`` files of the top's
GDS and picture stages (``7_eco_gds``, ``7_eco_png``, ``8_func_eco_gds``,
``8_func_eco_png``), which hold the sum of a GDS file read by the stage
(the bank's for the two GDS stages, the top's for the two picture stages),
whose date records differ. A stage that reads a GDS therefore runs again
when that GDS is written again, even with the same shapes. First 16 hex digits of the SHA-256 (clone C):

::

    am_bank/6_final.def           dd4ed5e8cf71c9b2
    am_bank/6_final.odb           9cd3c28e63deb418
    am_bank/6_final.v             eeae6d0962ea507f
    am_bank/am_bank.lef           414832e6b1521557
    kempten_am/1_synth.v          95da3ed0bda221f8
    kempten_am/6_final.def        0cccd492c4e89a86
    kempten_am/6_final.odb        982e53ec31e9bfef
    kempten_am/7_eco_balanced.odb ec71bac7da0c7a39
    kempten_am/7_eco.odb          897e9a9d4062fe76
    kempten_am/7_eco.def          2dd1bb5bb17a5787
    kempten_am/7_eco.v            c85b236ed71e4117
    kempten_am/8_func_eco.odb     e03af2fd33148bfa
    kempten_am/8_func_eco.def     5d00989423a5b901
    kempten_am/8_func_eco.v       ab370caebc78aabb
    kempten_am/8_func_eco_ss_100C_1v60.spef 7f00cdff3464cabf
    kempten_am/8_func_eco_tt_025C_1v80.spef ebb794a0a602984b
    kempten_am/8_func_eco_ff_n40C_1v95.spef 38d165d10fbced4e

Each of these equals release run 09's figure for the same file, so the
layout that release 1.4 was signed off on in release run 09 is the one that
its commit builds. The 12 hand-off views of both builds equal the views
committed in ``views/``, and the top's layout picture
(``reports/8_func_eco.png``) equals ``runs/kempten_am_func_eco_03.png`` byte
for byte.

Sign-off in ``make signoff``
----------------------------

``make signoff`` printed:

::

    ok    bank-final
    ok    top-eco
    ok    signoff-bank
    ok    top-func-eco
    ok    handoff-views
    ok    signoff-top
    ok    signoff-start
    ok    scan-shift
    ok    gate-enable-check
    ok    flat-timing
    ok    bank-budgets
    FAIL  clock-checks
    ok    floorplan-figures
    ok    power-ratio
    ok    latency
    make signoff: failed: clock-checks

- ``am_bank`` (bank_signoff_23): SIGNOFF PASS, 29 groups; setup
  +0.104 ns, hold +0.047 ns.
- Final top (top_signoff_20, ``signoff/kempten_am_eco.toml``): SIGNOFF
  PASS, 34 groups, ``record`` among them (22 of 22 within release run 09's
  recorded figures). ``frozen``: 249 cells added, 0 removed, 0 resized,
  0 moved, 710 nets rerouted; ports, pins, pin order, outline and placement
  0 changes. ``equiv`` (6 of 6), ``rtl``, ``rebuilt`` (12 of 12),
  ``gatesim`` (24 of 24), ``mutants`` (100% and 90%; survivors 100 and 105,
  as in release run 09), ``electrical`` (no pin over; worst
  ``u_golden.u_macro/addr0[0]`` 0.685 ns at ss), ``clocks`` (clock-pin
  slew 130.16 ps at tt, port skew 0.326 ns at ss), ``slack`` (setup
  +0.074 ns, hold +0.051 ns), IR drop 0.29% (VPWR) and 0.245% (VGND),
  ``drc``, ``lvs``, ``levels``, ``faults``. Figures: cell area 161,733 um2,
  power 72.411 mW, 536 excepted endpoints.
The verdict lines of both sign-off runs are in ``runs/kempten_am_signoff.txt``
and ``runs/am_bank_signoff.txt``.

- Routed start (top_start_signoff_04, ``signoff/kempten_am.toml``, name
  ``kempten_am_start``): SIGNOFF PASS, 31 groups, ``record`` among them
  (22 of 22 within top_start_record_01's figures); setup +0.074 ns, hold
  +0.050 ns, cell area 160,012 um2, 540 excepted endpoints.

Project checks (project_checks_16)
----------------------------------

Every figure equals release run 09's: flat setup +0.074 ns and hold
+0.394 ns at ss, +0.047 ns at ff; bank budgets pass (worst +0.232 ns,
u_bank1's ``road_out[37]`` hold at ff; u_bank0 +0.460, u_bank2 +0.412,
u_bank3 +0.240 ns); clock insertion 5.894 ns at ss and 2.202 ns at ff
(limit 6.0); floorplan figures (flat utilization 45.7%, aspect 1.80,
channels 29.44 and 29.92 um, bank 51.0% placed and 58.4% routed); idle over
workload 0.127 (the breakdown table sums to 7.289 of 57.356 mW at tt; the
check's own figures are 7.290 and 57.400 mW; limit 0.15); latency
10 cycles in every bank, spread 0; scan shift of both levels (chains
compared bit by bit, 0 wrong); gate-enable check 0 findings on 332 gates.

``clock-checks`` failed on the plan's port register skew alone, with release
run 09's figures: top to bank 0.466 ns at ss
(``u_scrub.bus_valid_reg`` against ``u_bank1/write_valid_reg`` and
``u_bank3/write_valid_reg``) and 0.210 ns at ff, bank to bank 0.213 ns
(``u_bank2/road_out[7]_reg`` against ``u_bank1/hit_out[19]_reg``), against
the plan's 0.2 ns (``signoff/pending``, port_register_skew). The insertion
delay in the same step passed.

Release and hand-off
--------------------

- bank_release_bars_06: ``signoff run signoff/am_bank.toml --release``
  (``--out build/signoff/am_bank_release``), 15:19 to 15:32: SIGNOFF PASS,
  29 groups.
- top_release_bars_06: ``signoff run signoff/kempten_am_eco.toml --release``
  (``--out build/signoff/kempten_am_release``), 15:44 to 15:57: SIGNOFF
  PASS, 34 groups, ``record`` 22 of 22.
- handoff_08: ``make handoff THREADS=4``: both levels' views read back (LEF,
  Liberty at three corners, SDC); the bank's timing read back as signed off
  (setup +0.104 ns, hold +0.394 ns at ss), the top's too (setup +0.074 ns,
  hold +0.459 ns at ss), within the record's tolerance; GDS of both levels
  copied.

- top_record_08: ``signoff run signoff/kempten_am_eco.toml --record -j 8``
  (``--out build/signoff/kempten_am_record``), 16:03 to 16:16: SIGNOFF PASS,
  33 groups (``record`` not compared while recording); it wrote 20 figures
  to ``runs/signoff.csv``, and the file came out equal to the committed one
  (``git status`` clean in the clone), so the top's record is this build's
  as well as release run 09's.

No figure moved. Release 1.4 stays as released
in release run 09; this run shows that its commit rebuilds it from empty
folders, twice, to the same layout, and signs it off.
