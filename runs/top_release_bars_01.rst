Release bars on the top
=======================

``signoff run signoff/kempten_am.toml --release -j 4`` on the release run's
top (clean clone at commit ``1efa2ec``, its build folder as ``make signoff``
left it, runs/release_run_02.rst), started 2026-12-25 23:10, 17 minutes.
Release 1.0 had run the release bars only on the bank (bank_signoff_15).

Verdict: SIGNOFF PASS, 31 groups passed, no open item; three groups had
nothing to judge (no ``[[rebuilt]]`` view is listed, the configuration
freezes nothing, no ``[[fault]]`` is listed). The figures equal those of
top_signoff_12: setup +0.203 ns, hold +0.065 ns, 10,539 timed endpoints.

Verdict lines as printed:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    6 of 6 items passed, 12 s
    PASS  equiv        6 of 6 items passed, 13 s
    PASS  crossings    6 of 6 items passed, 24 s
    PASS  placement    4 of 4 items passed, 89 s
    PASS  grid         7 of 7 items passed, 125 s
    PASS  antenna      1 of 1 items passed, 150 s
    PASS  routing      6 of 6 items passed, 155 s
    PASS  parasitics   3 of 3 items passed, 238 s
    PASS  bench        16 of 16 items passed, 241 s
    PASS  electrical   19 of 19 items passed, 243 s
    PASS  slack        45 of 45 items passed, 243 s
    PASS  corners      12 of 12 items passed, 243 s
    PASS  clocks       16 of 16 items passed, 316 s
    PASS  constrained  19 of 19 items passed, 316 s
    PASS  sdc          21 of 21 items passed, 316 s
    PASS  exceptions   3 of 3 items passed, 316 s
    PASS  power        4 of 4 items passed, 376 s
    PASS  coverage     3 of 3 items passed, 456 s
    PASS  lvs          13 of 13 items passed, 471 s
    PASS  ir           2 of 2 items passed, 502 s
    PASS  macros       19 of 19 items passed, 503 s
    PASS  gatesim      24 of 24 items passed, 543 s
    PASS  rtl          6 of 6 items passed, 631 s
    PASS  drc          3 of 3 items passed, 739 s
    PASS  mutants      2 of 2 items passed, 955 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kempten_am: 31 passed; not applicable: frozen, rebuilt, faults
