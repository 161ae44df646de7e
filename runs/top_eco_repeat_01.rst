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
point. Commit ``5c0eb2e`` reverts the name order, so the main branch builds
with release 1.3's flow, whose ECO does not repeat exactly.

A fallback was then tried on a branch that was not kept, from the first
run's balanced database at 8 threads (17:59 to 18:07): the ECO's detailed
route caught DRT-1231, took the pin's name from the router's output,
destroyed the wires of that pin's net and routed again, at most twice, as
'signoff help closing' describes for this error. Each new attempt stopped
on another pin of the same SRAM:

::

    [ERROR DRT-1231] Pin u_golden.u_macro/din0[9] does not have access point
    DRT-1231 at u_golden.u_macro/din0[9]: net8170 loses its wires and is routed again
    [ERROR DRT-1231] Pin u_golden.u_macro/dout0[3] does not have access point
    DRT-1231 at u_golden.u_macro/dout0[3]: sram_out_1637840 loses its wires and is routed again
    [ERROR DRT-1231] Pin u_golden.u_macro/dout0[2] does not have access point

Pins of one macro failing in turn point at something in front of the golden
SRAM's pins on this layout rather than at single nets, such as a cell that
the last round placed or moved there; the cause was not traced. Neither
trial was judged by sign-off.
