Top ECO: DRT-1231 on the golden copy's pins, traced
=================================================

With its port registers ordered by name, the top's ECO stopped in its last
round's detailed route with DRT-1231 on ``u_golden.u_macro/din0[9]``
(``runs/top_eco_repeat_01.rst``). We ran it again from release run 06's
``6_final.odb`` (commit ``e6dd67a``'s ordering, 8 threads) in a scratch build
and stopped at the same pin, at 20% of the first optimization iteration:

::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 20% with 447 violations.
    [ERROR DRT-1231] Pin u_golden.u_macro/din0[9] does not have access point

What it was not
---------------

The last round's database was written just before its route, and again after
the first pass of the route (``-droute_end_iter 0``), and read in sessions of
their own.

- No cell stands within 3 um of the failing pins (``din0[9]``, ``dout0[2]``,
  ``dout0[3]``, on met4 at the SRAM's north edge, y = 1337.71 to 1338.77 um),
  and no cell within 30 um of them was placed, moved or resized by the last
  round. The nearest row starts 4.9 um above the edge.
- A ``pin_access`` session on the same database finds planar access points
  for all 3,716 macro pins (``#macroNoAp = 0``).
- None of the 447 markers after the route's first pass lies within 80 um of
  the pins, and none of the 23 nets that the round touched ends on the SRAM.

What it was
-----------

The router raises DRT-1231 while it sets up a worker, when a net in the
worker has a pin none of whose access points lies inside the worker's route
box. The worker boxes follow the global routing grid, 6.9 um from the die
origin, and a grid line at y = 1338.6 um runs 0.17 um inside the golden
copy's north pins. The router had split the first wire of ``din0[9]``'s net
exactly there:

::

    - net8170 ( u_golden.u_macro din0[9] ) ( wire8171 X ) + USE SIGNAL
      + ROUTED met4 ( 2594500 1338600 0 ) ( * 1339940 )
      NEW met4 ( 2594500 1338240 0 ) ( * 1338600 )

A worker whose box ends on that line holds the net's wires above it and
none of the pin's access points below it. Which nets a worker takes up
depends on the markers around it, which is why one order of the ECO's edits
met the failure and another did not. We did not confirm this in the router
with a debug build, so it is the likely cause rather than a proven one.

Macro pins against the grid on release run 06's layout (least distance from
a signal pin's shape to a grid line across it, negative where the line runs
inside the pin):

========================== ============
Macro                      Clearance um
========================== ============
maps 0 and 1               0.81
maps 2 and 3               1.31
maps 4 and 5               0.71
banks 0 and 1              -0.54
banks 2 and 3              0.92
candidate table            -0.45
golden copy                -0.17
========================== ============

Fix
---

The floorplan (``flow/kempten_am/floorplan.tcl``, commit ``6c5fdcb``) now
moves each macro, or the bank block as a whole, by whole rows or sites until
every signal pin clears the grid lines across it by 0.5 um, and the global
route stage stops if its grid is not the 6.9 um grid that the floorplan
assumed. On the release netlist the bank block moves up two rows, which takes
the golden copy and the candidate table with it (their places follow the
central channel):

========================== ============
Macro                      Clearance um
========================== ============
maps                       0.71 to 1.31
banks                      0.92 to 1.26
candidate table            1.01
golden copy                0.71
========================== ============

A retry that routes the failing pin's net again was tried before and is not
the fix (``runs/top_eco_repeat_01.rst``). Whether the rule holds is shown by
the rebuilds of the top (``runs/top_repro_02.rst``).
