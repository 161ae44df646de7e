Top ECO: repeatability of the first rounds
==========================================

The trial build of ``runs/top_eco_split_01.rst`` and release run 06
(``runs/release_run_06.rst``) ran the top's ECO from the same ``6_final``
database (identical DEF) at 8 threads with the same first-round script, yet
the first round listed its port register edits in another order and the two
layouts parted from there (hold before the last round -0.658 and
-0.279 ns). The first round sorted the port registers' clock pins with
``lsort -unique`` on the timer's pin handles, which name memory addresses
and so change from run to run.

Trial
-----

Commit ``ddb8d0a`` sorted the list by pin name. Two ECO runs, each in a
worktree of its own at that commit with a copy of release run 06's
``6_final.odb``, ran side by side at 3 threads, 2026-12-26 17:01 to 17:46:

- The first two rounds gave identical logs (timings aside) and identical
  DEF files of the balanced database (``7_eco_balanced.odb`` written out as
  DEF; the two ``.odb`` files differ in their bytes). The balance at the
  bank pins left the worst register 0.164 ns off its window, none over
  0.17 ns, and the bank outputs stood -0.109 ns from their budget edge
  before the repair, against +0.185 ns in release run 06.
- The last round, in both runs alike, moved the map register at the head of
  scan chain 16 from +0.605 to +0.105 ns off the mean (estimated) and
  stopped in its detailed route:

::

    [ERROR DRT-1231] Pin u_golden.u_macro/din0[9] does not have access point
    Error: eco_last.tcl, 219 DRT-1231

The same stop in both runs shows the flow repeating itself up to that
point. The stop itself was not traced: the flow has no fallback for a pin
that the router finds without an access point ('signoff help closing'
names one: destroy the wires of that pin's net as well and route again).
Commit ``5c0eb2e`` reverts the name order, so the main branch builds with
release 1.3's flow, whose ECO does not repeat exactly. Neither trial was
judged by sign-off.
