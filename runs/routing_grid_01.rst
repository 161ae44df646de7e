Routing grid and DRT-1231 on standard-cell pins
===============================================

In release 1.4's work an ECO's detailed route on the routed top stopped twice
with DRT-1231 (a pin without an access point) on a register's ``RESET_B``
(sdfrtp), once in a probe that routed the final layout again and once in a
trial of the ECO's last round. In both a line of the global routing grid
crossed the last 0.055 um of the pin. The floorplan already kept macro pins
0.5 um clear of the grid (``runs/top_drt1231_trace_01.rst``); no rule covered
standard cells.

Cause
-----

The global router's tiles are 15 met2 pitches (6.9 um) from the die origin,
and it writes that grid into the database, where the detailed router takes
its worker boxes from it. We read the router in the public OpenROAD source
(the installed build has none):

- a pin becomes a terminal of a worker when a wire end inside the worker's
  box lies on the pin, box edges included (``initNets_searchRepair_pin2epMap``);
- the worker keeps only the pin's access points inside its box, and with none
  left it stops with DRT-1231 (``initNet_term_helper``);
- a worker cuts its wires at its box edges when it writes them back, so a met1
  wire that runs along a met1 pin across a grid line gets a wire end on the
  line.

Pins on li1 are reached by a via on an access point and are not exposed.
Pins with met1 shapes are: ``RESET_B`` of dfrtp and sdfrtp, ``SET_B`` and
``SCE`` of sdfstp and a few pins of xor2, mux4 and a211oi. With the tile step
a multiple of the site width, every x line fell on a site edge; on the failing
register the line at x = 2318.4 um cut off a piece of ``RESET_B`` that held no
access point. Release 1.4's final DEF already held one such wire end, on
``net6368`` at ``u_config.dropped_roads_count[5]_reg/RESET_B``, which stopped
the probe.

Reproduction, a scratch session on a copy of release 1.4's final top with one
net's wires destroyed and one iteration of detailed routing at 4 threads:

============================================= ======================================= =====
Grid                                          Result                                  Time
============================================= ======================================= =====
from the die origin, incremental global route DRT-1231 on ``...count[5]_reg/RESET_B`` 96 s
from the die origin, full global route        the same                                91 s
x from 0.23 um                                no error                                142 s
============================================= ======================================= =====

Rule
----

``flow/common/gcell_grid.tcl`` writes the database grid so that no line
crosses a standard-cell signal pin:

- x lines on the met2 tracks, half a site off the site edges. Every met1 pin
  has an access point on the first and last track that it covers, so a line
  across it leaves one on each side. On release 1.4's top, 37 of 297 crossings
  of the old grid left all access points on one side, and none of 289 of the
  new;
- y lines on every third row boundary from the core's first row (8.16 um).
  The 6.9 um tiles fall at every phase of the 2.72 um rows, so no origin keeps
  them off the pins; every signal pin of the library stays at least 0.255 um
  inside its cell's top and bottom edges, so row boundaries cross none.

The global router keeps its own tiles, shifted with ``-grid_origin`` to the
x lines. The detailed router takes the database grid when it has one pattern
in each axis and widens each guide to the cells of that grid that it touches.
A full ``global_route``, ``-end_incremental`` and an antenna repair after a
global route in the same session write the grid from the die origin again,
so the flow writes it again before each detailed route and before a database
is saved. ``match_gcell_grid`` stops the run if a row is off the row pitch or
a used cell has a signal pin on a row boundary. The floorplan now keeps macro
pins clear of the new lines: the maps moved by one row and the banks by two.

Cost
----

A full detailed route of release 1.4's bank from its global route, 3 threads:

======================= ============= ==============
Figure                  x 0.23, y 6.9 x 0.23, y rows
======================= ============= ==============
violations, iteration 0 10,009        15,557
iterations to 0         16            8
detailed route time     1,080 s       1,495 s
wire length             824,222 um    823,634 um
vias                    123,657       123,967
======================= ============= ==============

A run on release 1.4's top with the wires of the 32 nets that have a met1 pin
under the old y lines destroyed routed to 0 violations on both grids (523 s
and 549 s at one thread).

Not shown: a failure on a y line itself was not reproduced, so the y rule
rests on the router's code and the pins' geometry. Each time is one run on a
shared machine.
