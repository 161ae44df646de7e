Release bars on both levels, release 1.2
========================================

On the release 1.2 run's build (clean clone at commit ``cde4e50``,
runs/release_run_04.rst), after ``make signoff`` and ``make handoff``,
2026-12-26 05:14 to 05:44, each in an output folder of its own:

- ``signoff run signoff/am_bank.toml --release -j 4 --out
  build/release_bars/am_bank``: SIGNOFF PASS, 29 groups passed, no open
  item.
- ``signoff run signoff/kempten_am.toml --release -j 6 --out
  build/release_bars/kempten_am``: SIGNOFF PASS, 31 groups passed, no open
  item.
- ``signoff run signoff/kempten_am.toml --record -j 6 --out
  build/record/kempten_am`` (a run of its own, since sign-off refuses
  ``--record`` together with ``--release``): SIGNOFF PASS, 30 groups
  passed; it wrote the top's 20 figures to ``runs/signoff.csv`` (setup
  +0.169 ns, hold +0.071 ns, cell area 152,696 um2, wire length
  1,226,870 um), which had held release 1.1's top. The bank's record rows are
  unchanged, since the bank is the same. While this run went on, the clone
  was moved to commit ``e2d54df``, which changes only the flat sessions'
  bus table and ``scripts/bus_slack.py``; neither is read by sign-off.

Verdict lines of the top's release run as printed:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    6 of 6 items passed, 15 s
    PASS  equiv        6 of 6 items passed, 16 s
    PASS  placement    4 of 4 items passed, 64 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  parasitics   3 of 3 items passed, 140 s
    PASS  electrical   19 of 19 items passed, 141 s
    PASS  corners      12 of 12 items passed, 142 s
    PASS  slack        45 of 45 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  crossings    6 of 6 items passed, 183 s
    PASS  routing      6 of 6 items passed, 206 s
    PASS  clocks       16 of 16 items passed, 216 s
    PASS  constrained  19 of 19 items passed, 216 s
    PASS  bench        16 of 16 items passed, 248 s
    PASS  sdc          21 of 21 items passed, 267 s
    PASS  exceptions   3 of 3 items passed, 268 s
    PASS  power        4 of 4 items passed, 279 s
    PASS  ir           2 of 2 items passed, 326 s
    PASS  gatesim      24 of 24 items passed, 338 s
    PASS  macros       19 of 19 items passed, 349 s
    PASS  rtl          6 of 6 items passed, 419 s
    PASS  lvs          13 of 13 items passed, 502 s
    PASS  mutants      2 of 2 items passed, 690 s
    PASS  drc          3 of 3 items passed, 778 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kempten_am: 31 passed; not applicable: frozen, rebuilt, faults
