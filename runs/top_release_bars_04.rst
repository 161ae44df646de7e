Release bars on both levels, release 1.3
========================================

On release run 06's build (clean clone at commit ``e135c1e``,
runs/release_run_06.rst), after ``make signoff``, each in an output folder of
its own:

- ``signoff run signoff/kempten_am.toml --record -j 6 --out
  build/record/kempten_am``, 16:23 to 16:37 (run top_record_06, a run of its
  own, since sign-off refuses ``--record`` together with ``--release``): 30
  groups passed; it wrote the top's 20 figures to ``runs/signoff.csv``
  (setup +0.181 ns, hold +0.053 ns, cell area 157,001 um2, wire length
  1,326,492 um, power 72.0 mW), which had held release 1.2's top, and failed
  only on the pending row for the record, which nothing failed under any
  more. The bank's record rows are unchanged, since the bank is the same.
- The clone was then moved to commit ``6b06cc8``, which carries that
  ``runs/signoff.csv`` and takes the record row and two project rows out of
  ``signoff/pending``; no flow file changed, so nothing was rebuilt.
- ``signoff run signoff/kempten_am.toml --release -j 8 --out
  build/release_bars/kempten_am``, 16:43 to 16:58: SIGNOFF PASS, 31 groups
  passed, no open item.
- ``signoff run signoff/am_bank.toml --release -j 4 --out
  build/release_bars/am_bank``, beside it: SIGNOFF PASS, 29 groups passed,
  no open item.

Verdict lines of the top's release run as printed ('note:' lines left out):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    6 of 6 items passed, 14 s
    PASS  equiv        6 of 6 items passed, 17 s
    PASS  crossings    6 of 6 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 58 s
    PASS  placement    4 of 4 items passed, 75 s
    PASS  parasitics   3 of 3 items passed, 99 s
    PASS  electrical   19 of 19 items passed, 100 s
    PASS  corners      12 of 12 items passed, 100 s
    PASS  slack        45 of 45 items passed, 100 s
    PASS  grid         7 of 7 items passed, 143 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  power        4 of 4 items passed, 157 s
    PASS  clocks       16 of 16 items passed, 168 s
    PASS  constrained  19 of 19 items passed, 168 s
    PASS  sdc          21 of 21 items passed, 168 s
    PASS  exceptions   3 of 3 items passed, 169 s
    PASS  routing      6 of 6 items passed, 173 s
    PASS  bench        16 of 16 items passed, 194 s
    PASS  gatesim      24 of 24 items passed, 320 s
    PASS  ir           2 of 2 items passed, 323 s
    PASS  macros       19 of 19 items passed, 340 s
    PASS  rtl          6 of 6 items passed, 449 s
    PASS  lvs          13 of 13 items passed, 572 s
    PASS  mutants      2 of 2 items passed, 650 s
    PASS  drc          3 of 3 items passed, 916 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kempten_am: 31 passed; not applicable: frozen, rebuilt, faults

Verdict lines of the bank's release run as printed ('note:' lines left out):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    N/A   macros       the layout holds no macro
    PASS  structure    6 of 6 items passed, 13 s
    PASS  placement    4 of 4 items passed, 17 s
    PASS  design       14 of 14 items passed, 25 s
    PASS  equiv        5 of 5 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 39 s
    PASS  rtl          5 of 5 items passed, 69 s
    PASS  crossings    2 of 2 items passed, 108 s
    PASS  routing      6 of 6 items passed, 120 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  electrical   13 of 13 items passed, 178 s
    PASS  corners      12 of 12 items passed, 178 s
    PASS  slack        30 of 30 items passed, 178 s
    PASS  lvs          9 of 9 items passed, 199 s
    PASS  drc          3 of 3 items passed, 272 s
    PASS  coverage     3 of 3 items passed, 315 s
    PASS  exceptions   3 of 3 items passed, 339 s
    PASS  constrained  19 of 19 items passed, 339 s
    PASS  clocks       10 of 10 items passed, 339 s
    PASS  sdc          20 of 20 items passed, 340 s
    PASS  bench        15 of 15 items passed, 356 s
    PASS  power        3 of 3 items passed, 367 s
    PASS  ir           2 of 2 items passed, 391 s
    PASS  gatesim      24 of 24 items passed, 507 s
    PASS  mutants      2 of 2 items passed, 1007 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS am_bank: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
