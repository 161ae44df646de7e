Release bars on both levels, release 1.1
========================================

On the release 1.1 run's build (clean clone at commit ``9719926``,
runs/release_run_03.rst), after ``make signoff`` and ``make handoff``,
2026-12-26 02:35 to 02:52:

- ``signoff run signoff/am_bank.toml --release -j 4``: SIGNOFF PASS, 29
  groups passed, no open item.
- ``signoff run signoff/kempten_am.toml --release -j 5``: SIGNOFF PASS, 31
  groups passed, no open item.
- ``signoff run signoff/kempten_am.toml --record -j 5`` (a run of its own,
  since sign-off refuses ``--record`` together with ``--release``): SIGNOFF
  PASS, 30 groups passed; it wrote the top's 20 figures to
  ``runs/signoff.csv`` (setup +0.176 ns, hold +0.071 ns, cell area
  152,665 um2), which the top's record had held from top_signoff_10. The
  bank's record rows are unchanged, since the bank is the same.

Verdict lines of the top's release run as printed:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    6 of 6 items passed, 14 s
    PASS  equiv        6 of 6 items passed, 15 s
    PASS  crossings    6 of 6 items passed, 34 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  antenna      1 of 1 items passed, 99 s
    PASS  grid         7 of 7 items passed, 170 s
    PASS  parasitics   3 of 3 items passed, 234 s
    PASS  routing      6 of 6 items passed, 246 s
    PASS  electrical   19 of 19 items passed, 248 s
    PASS  slack        45 of 45 items passed, 250 s
    PASS  corners      12 of 12 items passed, 251 s
    PASS  coverage     3 of 3 items passed, 252 s
    PASS  exceptions   3 of 3 items passed, 268 s
    PASS  clocks       16 of 16 items passed, 268 s
    PASS  constrained  19 of 19 items passed, 268 s
    PASS  sdc          21 of 21 items passed, 268 s
    PASS  bench        16 of 16 items passed, 274 s
    PASS  power        4 of 4 items passed, 275 s
    PASS  ir           2 of 2 items passed, 321 s
    PASS  macros       19 of 19 items passed, 405 s
    PASS  gatesim      24 of 24 items passed, 406 s
    PASS  rtl          6 of 6 items passed, 444 s
    PASS  lvs          13 of 13 items passed, 454 s
    PASS  drc          3 of 3 items passed, 709 s
    PASS  mutants      2 of 2 items passed, 729 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kempten_am: 31 passed; not applicable: frozen, rebuilt, faults

Verdict lines of the bank's release run as printed:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    N/A   macros       the layout holds no macro
    PASS  structure    6 of 6 items passed, 6 s
    PASS  placement    4 of 4 items passed, 14 s
    PASS  antenna      1 of 1 items passed, 26 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  crossings    2 of 2 items passed, 41 s
    PASS  parasitics   3 of 3 items passed, 54 s
    PASS  electrical   13 of 13 items passed, 54 s
    PASS  corners      12 of 12 items passed, 54 s
    PASS  slack        30 of 30 items passed, 55 s
    PASS  rtl          5 of 5 items passed, 90 s
    PASS  lvs          9 of 9 items passed, 142 s
    PASS  routing      6 of 6 items passed, 208 s
    PASS  drc          3 of 3 items passed, 214 s
    PASS  exceptions   3 of 3 items passed, 256 s
    PASS  clocks       10 of 10 items passed, 256 s
    PASS  constrained  19 of 19 items passed, 256 s
    PASS  sdc          20 of 20 items passed, 256 s
    PASS  bench        15 of 15 items passed, 290 s
    PASS  equiv        5 of 5 items passed, 291 s
    PASS  coverage     3 of 3 items passed, 300 s
    PASS  power        3 of 3 items passed, 312 s
    PASS  ir           2 of 2 items passed, 338 s
    PASS  gatesim      24 of 24 items passed, 426 s
    PASS  mutants      2 of 2 items passed, 808 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS am_bank: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
