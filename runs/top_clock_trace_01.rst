Top clock trace: insertion delay by group
=========================================

The top's clock tree was traced group by group on release 1.4's build, to
see why the configuration group and the map group of ``u_config`` reach 5.9
to 6.4 ns at ss while every other group of the top stays at 4.9 ns or
less. The specification allows 6.0 ns from ``clk`` to any register or SRAM
clock pin, and the next release is held to 5.7 ns on the final flat layout,
by the tree's own structure and with no relay from the ECO.

We read the databases only, in OpenROAD sessions of our own with the flow's
environment of the routed top (``TOP_ROUTE_ENV``: both corners, the bank's
timing views, the SDC of ``func`` with its derates) and two threads. Every
arrival below is the late arrival of the rising edge at ss, 5% late derate,
propagated clock, in ns from the ``clk`` port. The databases and parasitics
are these:

- Tree stage (4_cts). ``4_cts.odb`` with parasitics estimated from
  placement, as the flow does after the tree (``estimate_parasitics
  -placement``).
- Routed start (6_final). ``6_final.odb`` with the ECO's own extraction of
  it at ss (``7_eco_before_ss_100C_1v60.spef``), used for the two
  configuration paths only. Reading it gave 60 warnings of pins not found
  (STA-1652), one of them on ``sram_clock_leaf8624``.
- Final layout. ``8_func_eco.odb`` with sign-off's extraction at ss
  (``signoff/kempten_am/parasitics/ss_100C_1v60.spef``). The database is
  the same file as sign-off's ``layout/final.odb``.

Routed lengths are the wires of ``8_func_eco.def`` (``6_final.def`` for the
routed start), summed over the whole net that feeds the cell.

Places are cell origins in um. A hop is the Manhattan distance from the cell
above, and the arrivals in the path tables are taken at each cell's clock
input. The latest top sink on the final layout reads 5.894 ns here, and the
flat check of the same layout (sign-off's SPEF of both levels) gives 5.8935
ns at ``g_map[0].u_map.csb0_reg``, so the two agree.

Groups
------

A group is every sink behind one gate of the block, the free tree's
registers, or the four bank clock pins. Stages count the cells from the pin
buffer to the sink, both included, so a gate stands at stage 5 behind the
pin buffer, two ``clkbuf_1`` balance stages and ``top_clock_root``. The
distance is Manhattan from the pin buffer (1673, 15) to the farthest sink.
The sinks' box is from the final layout, and it differs from the tree
stage's by a few um at most.

=========================== ========= ====== ==== ======================== ======== ============== ====== ============== ======
Group                       Gate (um) Flops  SRAM Sinks' box (um)          Far (um) 4_cts (ns)     Stages Final (ns)     Stages
=========================== ========= ====== ==== ======================== ======== ============== ====== ============== ======
``u_config.u_group_gate``   1664, 45  618    7    13, 184 to 2958, 1364    2873     4.026 to 5.157 11-14  3.890 to 5.894 10-16
free tree                   1583, 34  44     0    30, 197 to 3119, 1016    2373     3.543 to 3.683 9-11   3.790 to 4.917 9-13
``u_hit.u_lookup_gate``     1605, 45  12     6    508, 597 to 1069, 1642   2773     3.444 to 4.041 9-10   3.840 to 4.857 9-11
``u_scrub.u_group_gate``    1684, 31  17     0    2302, 929 to 2374, 1062  1747     3.653 to 3.655 11-11  4.039 to 4.539 11-12
``u_hit.u_strip_gate``      1744, 34  60     0    13, 298 to 345, 1709     3333     3.927 to 4.122 10-10  4.212 to 4.385 10-10
``u_cand.u_rest_gate``      1744, 45  255    0    2309, 409 to 2407, 1299  2016     3.591 to 3.649 10-10  3.993 to 4.341 10-11
``u_cand.u_group_gate``     1624, 56  13     1    2328, 779 to 3115, 910   2259     3.514 to 3.938 10-11  3.852 to 4.232 10-11
``u_cand.u_count_gate``     1644, 56  80     0    2298, 472 to 2400, 1239  1954     3.525 to 3.801 10-11  3.990 to 4.227 10-11
``u_cand.u_bitmap_gate``    1664, 56  256    0    2255, 401 to 2333, 1326  1969     3.624 to 3.697 10-10  3.955 to 4.219 10-11
``u_cand.u_out_gate``       1605, 56  48     0    3109, 774 to 3117, 942   2377     3.697 to 3.718 10-10  4.186 to 4.211 11-11
``u_scrub.u_bus_gate``      1704, 34  50     0    2245, 951 to 2314, 1049  1678     3.654 to 3.665 11-11  3.893 to 4.103 12-12
``u_golden_gate``           1624, 45  0      2    2428, 928 to 3081, 1303  2327     3.609 to 3.695 10-10  3.950 to 4.095 10-10
``u_scrub.u_read_gate``     1624, 34  9      0    2361, 1002 to 2402, 1084 1788     3.667 to 3.671 11-11  4.056 to 4.060 11-11
``u_gate.u_pass_gate``      1644, 45  16     0    2252, 893 to 2291, 924   1528     3.591 to 3.600 11-11  4.032 to 4.045 11-11
``u_hit.u_superstrip_gate`` 1725, 34  42     0    88, 654 to 1081, 1149    2293     3.512 to 3.915 9-10   3.763 to 4.043 9-10
``u_scrub.u_low_gate``      1644, 34  32     0    2279, 926 to 2413, 962   1689     3.666 to 3.678 11-11  4.023 to 4.042 11-11
``u_cand.u_sum_gate``       1684, 42  28     0    2310, 779 to 2382, 1016  1716     3.654 to 3.665 11-11  4.017 to 4.029 11-11
``u_scrub.u_high_gate``     1664, 34  17     0    2273, 932 to 2384, 959   1647     3.623 to 3.630 11-11  3.993 to 4.002 11-11
``u_scrub.u_result_gate``   1605, 34  83     0    2256, 956 to 2405, 1049  1735     3.555 to 3.591 10-10  3.957 to 3.999 10-10
``u_cand.u_road_a_gate``    1725, 45  16     0    2441, 717 to 3117, 763   2198     3.597 to 3.610 10-10  3.869 to 3.885 10-10
``u_cand.u_road_b_gate``    1704, 45  8      0    2449, 719 to 2482, 749   1549     3.567 to 3.571 11-11  3.873 to 3.879 11-11
banks' star                 1676, 883 4 pins 0    1378, 864 to 1962, 895   1175     1.192 to 1.192 3-3    1.266 to 1.266 3-3
=========================== ========= ====== ==== ======================== ======== ============== ====== ============== ======

The gate block, the free tree's root (``clkbuf_0_clk``) and the banks' root
(``bank_clock_root`` at 1676, 883) do not move between the two stages. The
four bank pins stand at 1.266 ns on the final layout, and the flat check puts
the banks' registers at 3.756 to 4.213 ns. On the tree stage the bank view's
clock tree path (2.203 to 2.636 ns) puts them near 3.40 to 3.83 ns.

The SRAM clock pins all hang on register leaves of their own gate's subtree:

=============================== ========== ========================= ========== ==========
SRAM clock pin                  Place (um) Group                     4_cts (ns) Final (ns)
=============================== ========== ========================= ========== ==========
``g_map[4].u_map.u_macro/clk0`` 66, 243    ``u_config.u_group_gate`` 5.157      5.625
``g_map[2].u_map.u_macro/clk0`` 66, 1148   ``u_config.u_group_gate`` 5.114      5.584
``g_map[5].u_map.u_macro/clk0`` 556, 243   ``u_config.u_group_gate`` 5.091      5.540
``g_map[0].u_map.u_macro/clk0`` 66, 1288   ``u_config.u_group_gate`` 5.061      5.537
``g_map[3].u_map.u_macro/clk0`` 556, 1148  ``u_config.u_group_gate`` 4.721      5.205
``g_map[1].u_map.u_macro/clk0`` 556, 1288  ``u_config.u_group_gate`` 4.702      5.183
``u_cand_table.u_macro/clk0``   2660, 433  ``u_config.u_group_gate`` 4.342      5.098
``g_map[4].u_map.u_macro/clk1`` 520, 597   ``u_hit.u_lookup_gate``   3.971      4.479
``g_map[2].u_map.u_macro/clk1`` 520, 793   ``u_hit.u_lookup_gate``   3.971      4.478
``g_map[3].u_map.u_macro/clk1`` 1011, 793  ``u_hit.u_lookup_gate``   3.636      4.323
``g_map[5].u_map.u_macro/clk1`` 1011, 597  ``u_hit.u_lookup_gate``   3.635      4.319
``u_cand_table.u_macro/clk1``   3081, 830  ``u_cand.u_group_gate``   3.896      4.189
``u_golden.u_macro/clk0``       2428, 1303 ``u_golden_gate``         3.695      4.095
``g_map[0].u_map.u_macro/clk1`` 520, 1642  ``u_hit.u_lookup_gate``   3.534      3.975
``u_golden.u_macro/clk1``       3081, 928  ``u_golden_gate``         3.609      3.950
``g_map[1].u_map.u_macro/clk1`` 1011, 1642 ``u_hit.u_lookup_gate``   3.444      3.840
=============================== ========== ========================= ========== ==========

Latest path of the configuration group
--------------------------------------

On the final layout the configuration group's latest sink is a map port-0
register, ``g_map[0].u_map.csb0_reg``, in the group behind
``clkbuf_leaf_6_config_clk`` at the west edge. Its path is the same cell
for cell at every stage, except for ``eco_clock_leaf_39300``, which the
ECO added. Routed lengths are from the final layout.

================================ ========= ========== ======== =========== ===== ======= =====
Cell                             Master    Place (um) Hop (um) Routed (um) 4_cts 6_final Final
================================ ========= ========== ======== =========== ===== ======= =====
``clk_pin_buffer8620``           clkbuf_16 1673, 15   0        16          0.072 0.070   0.070
``clock_balance_08741``          clkbuf_1  1667, 20   12       906         0.469 0.493   0.483
``clock_balance_28743``          clkbuf_1  1668, 26   6        9           0.704 0.745   0.844
``top_clock_root8622``           clkbuf_16 1673, 18   14       10          0.957 0.992   1.267
``u_config.u_group_gate.u_cell`` sdlclkp_4 1664, 45   36       324         1.400 1.420   1.757
``clkbuf_0_config_clk``          clkbuf_16 1672, 45   8        2           1.784 1.799   2.133
``cts_clock_trunk_448670``       clkbuf_16 1410, 306  523      726         2.160 2.163   2.506
``cts_clock_trunk_598685``       clkbuf_16 1093, 589  600      626         2.578 2.557   2.904
``clkbuf_1_0_0_config_clk``      clkbuf_16 1146, 869  333      343         2.925 2.914   3.261
``clkbuf_2_1_0_config_clk``      clkbuf_16 1021, 1176 432      466         3.270 3.285   3.643
``clkbuf_3_2_0_config_clk``      clkbuf_16 1021, 1408 231      299         3.593 3.627   3.994
``cts_clock_trunk_348660``       clkbuf_16 532, 1304  592      726         3.983 4.066   4.425
``cts_clock_trunk_648690``       clkbuf_16 292, 1242  303      324         4.343 4.442   4.804
``clkbuf_leaf_6_config_clk``     clkbuf_16 89, 1195   249      482         4.716 4.801   5.185
``eco_clock_leaf_39300``         clkbuf_8  39, 1171   74       504         -     -       5.584
sink                             sink      45, 1147   30       56          5.114 5.199   5.894
================================ ========= ========== ======== =========== ===== ======= =====

The group of 50 registers near (2290, 860) in the column east of the bank
block is the one that reached 6.428 ns in release run 08
(``runs/release_run_08.rst``). On the tree stage and the routed start it
hangs below ``clkbuf_1_0_0_config_clk`` with the maps, while the rest of the
column and the east macros hang below ``clkbuf_1_1_0_config_clk``. Routed
lengths here are from the routed start:

================================ ========= ========== ======== =========== ===== =======
Cell                             Master    Place (um) Hop (um) Routed (um) 4_cts 6_final
================================ ========= ========== ======== =========== ===== =======
``clk_pin_buffer8620``           clkbuf_16 1673, 15   0        16          0.072 0.070
``clock_balance_08741``          clkbuf_1  1667, 20   12       908         0.469 0.493
``clock_balance_28743``          clkbuf_1  1668, 26   6        8           0.704 0.745
``top_clock_root8622``           clkbuf_16 1673, 18   14       8           0.957 0.992
``u_config.u_group_gate.u_cell`` sdlclkp_4 1664, 45   36       347         1.400 1.420
``clkbuf_0_config_clk``          clkbuf_16 1672, 45   8        2           1.784 1.799
``cts_clock_trunk_448670``       clkbuf_16 1410, 306  523      686         2.160 2.163
``cts_clock_trunk_598685``       clkbuf_16 1093, 589  600      629         2.578 2.557
``clkbuf_1_0_0_config_clk``      clkbuf_16 1146, 869  333      402         2.925 2.914
``clkbuf_2_0_0_config_clk``      clkbuf_16 1021, 1068 324      486         3.270 3.284
``clkbuf_3_1_0_config_clk``      clkbuf_16 1093, 777  363      462         3.636 3.669
``cts_clock_trunk_318657``       clkbuf_16 1676, 804  610      803         4.056 4.188
``clkbuf_leaf_35_config_clk``    clkbuf_16 2295, 861  676      1920        4.531 5.053
sink                                       2262, 850  44       138         4.897 5.607
================================ ========= ========== ======== =========== ===== =======

On the final layout that group hangs on the ECO's relay of eight clkbuf_16
stages from ``clkbuf_0_config_clk``, along the bottom and up the column:

================================ ========= ========== ======== =========== ===== ======= =====
Cell                             Master    Place (um) Hop (um) Routed (um) 4_cts 6_final Final
================================ ========= ========== ======== =========== ===== ======= =====
``clk_pin_buffer8620``           clkbuf_16 1673, 15   0        16          0.072 0.070   0.070
``clock_balance_08741``          clkbuf_1  1667, 20   12       906         0.469 0.493   0.483
``clock_balance_28743``          clkbuf_1  1668, 26   6        9           0.704 0.745   0.844
``top_clock_root8622``           clkbuf_16 1673, 18   14       10          0.957 0.992   1.267
``u_config.u_group_gate.u_cell`` sdlclkp_4 1664, 45   36       324         1.400 1.420   1.757
``clkbuf_0_config_clk``          clkbuf_16 1672, 45   8        2           1.784 1.799   2.133
``eco_relay_0_0_cell``           clkbuf_16 1672, 50   5        726         -     -       2.497
``eco_relay_0_1_cell``           clkbuf_16 1848, 48   178      169         -     -       2.811
``eco_relay_0_2_cell``           clkbuf_16 2031, 48   183      177         -     -       3.061
``eco_relay_0_3_cell``           clkbuf_16 2208, 48   177      169         -     -       3.308
``eco_relay_0_4_cell``           clkbuf_16 2288, 146  178      170         -     -       3.553
``eco_relay_0_5_cell``           clkbuf_16 2288, 325  180      196         -     -       3.816
``eco_relay_0_6_cell``           clkbuf_16 2291, 505  182      184         -     -       4.096
``eco_relay_0_7_cell``           clkbuf_16 2282, 679  183      190         -     -       4.380
``eco_clock_trunk_09317``        clkbuf_16 2288, 858  186      212         -     -       4.677
``clkbuf_leaf_35_config_clk``    clkbuf_16 2295, 861  10       111         4.531 5.053   4.979
sink                             sink      2262, 850  44       146         4.897 5.607   5.290
================================ ========= ========== ======== =========== ===== ======= =====

Why these groups are late
-------------------------

The figures split the 5.894 ns of the map group as follows:

- Before the gate, 1.757 ns, shared by every group of the top. The pin
  buffer takes 0.41 ns, the two ``clkbuf_1`` stages that the bank balance
  put in front of ``top_clock_root`` take 0.78 ns, and the root 0.49 ns. On
  the tree stage the same stages took 1.400 ns. The ECO's port balance later
  hung a clkbuf_16 on each of the two ``clkbuf_1`` nets
  (``eco_port_balance_6_cell`` and ``eco_port_balance_0_cell``) to move some
  gates earlier, and that slowed the ``clkbuf_1`` stages from 0.25 to 0.36
  and 0.42 ns. This adds 0.34 ns to every other group on the final layout.
- The gate, 0.38 ns.
- The builder's subtree below the gate, 3.761 ns in 10 stages. A clkbuf_16
  on a short net takes about 0.25 ns at ss (the relay's stages over 170 to
  210 um took 0.245 to 0.302 ns), so the stage count alone costs about
  2.5 ns. The remaining 1.26 ns is the load of 4.55 mm of routed net on
  those ten stages. A fit over all 319 clkbuf_16 stages of the final layout
  gives 0.312 ns plus 0.181 ps per um of routed net (rms 0.048 ns).
- The subtree runs 3.40 mm from the gate to a sink that stands 2.72 mm away.
  It climbs to ``clkbuf_3_2_0_config_clk`` at y = 1408, 260 um north of the
  sink's row, and comes back down and west in four more stages.
- From the tree stage to the final layout the sink moved from 5.114 to
  5.894 ns. The root stages gave 0.36 ns of that, the ECO's clkbuf_8 leaf
  below ``clkbuf_leaf_6_config_clk`` (whose net is 482 um long) 0.31 ns,
  and routed wire on the builder's stages 0.11 ns.

The east part of the configuration group shows where the tree doubles back.
Its path goes north-west from the block to (1021, 1068), back south to
(1093, 777), and then east over the bank block in two hops of 610 and
676 um, 3,535 um in all for a sink 1,430 um from the gate. Note that
``cts_clock_trunk_318657`` stands in the vertical channel between the banks
(x = 1676). On the routed start the last two nets were 803 and 1,920 um
long, and those two stages took 0.87 and 0.55 ns, so the group reached
5.607 ns before any ECO round.
Release run 08 read 6.428 ns there after the ECO's first rounds
(``runs/top_eco_relay_01.rst``). The relay that replaced the path runs
1,559 um in eight hops of about 180 um and gives 5.290 ns.

The south-west map SRAM (``g_map[4].u_map.u_macro/clk0``) doubles back the
same way. Its path reaches (1021, 1068) and comes back south to (296, 197),
3,844 um for a pin 1,797 um from the gate, and it reads 5.625 ns on the
final layout.

In short, the configuration and map groups are late because one subtree
per gate spans the whole die from a gate at the pin. That subtree needs up
to 11 stages below the gate, and its upper levels stand north-west of the
group's sinks, so branches to the south-west and to the column turn back.
The pin-side stages in front of every gate add 1.76 ns, of which 0.78 ns is
the bank balance.

Estimate for regional taps
--------------------------

We take a trunk of clkbuf_16 from the pin buffer to regional taps, with
segments of at most 300 um, and a cloned gate at each tap for every group
that has registers in its region. The trunk runs along the south strip, up
the band between the west maps and the bank block (x near 1050) and up the
column (x near 2300), never along a channel of the bank block. The per-stage
figures come from the final layout at ss with the late derate:

- arrival at the pin buffer's output, 0.48 ns;
- a trunk clkbuf_16 with one 300 um segment, 0.30 ns (0.245 to 0.302 ns
  for the relay's 170 to 210 um hops, plus 0.18 ps/um for the rest);
- the tap buffer, which drives the block of cloned gates, 0.45 ns
  (``top_clock_root`` with 21 gates took 0.442 ns on the tree stage);
- a cloned sdlclkp_4 with a clkbuf_16 beside it, 0.38 ns (0.29 to 0.38
  ns, mean 0.354 ns, for the 20 gates of the final layout);
- below the gate, a clkbuf_16 beside it driving about 1 mm of net to the
  region's mid buffers (0.49 ns, or 0.53 ns for 1.2 mm), a mid clkbuf_16
  with about 500 um of net (0.40 ns) and a leaf clkbuf_16 at about 12
  registers (0.35 ns, the mean of the final layout's leaves within 50 to
  150 um).

Trunk lengths are Manhattan along that route. A trunk of n segments costs
0.48 + 0.30 (n - 1) + 0.45 ns up to the gates, and the gate and its subtree
add 0.38 + 0.49 + 0.40 + 0.35 ns.

=============== ========== ========== ======== =============== =================== ===========
Tap             Place (um) Trunk (um) Segments Gate input (ns) Gate and below (ns) Latest (ns)
=============== ========== ========== ======== =============== =================== ===========
south-west maps 538, 180   1,300      5        2.13            1.62                3.75
west maps       538, 695   1,820      7        2.73            1.62                4.35
north-west maps 538, 1218  2,340      8        3.03            1.66                4.69
column          2330, 870  1,510      6        2.43            1.62                4.05
east macros     3000, 880  2,190      8        3.03            1.62                4.65
south strip     1670, 200  190        1        0.93            1.08                2.01
=============== ========== ========== ======== =============== =================== ===========

The north-west tap carries the strip group's corner at (13, 1709), 1,016 um
from the tap, which sets its larger figure below the gate. The south strip
holds only two free registers today.

Against the map group on the final layout:

================= ================= ===================
Part              Final layout (ns) North-west tap (ns)
================= ================= ===================
pin to gate input 1.757             3.03
gate              0.376             0.38
below the gate    3.761 (10 stages) 1.28 (3 stages)
total             5.894             4.69
================= ================= ===================

The latest sink would stand near 4.7 ns, about 1.0 ns under the 5.7 ns
target. Several conditions apply:

- The bank balance must move out of the trunk. If the two ``clkbuf_1``
  stages (0.78 ns) stayed in front of every tap, the north-west tap would
  reach about 5.5 ns. The top's port registers stand at the west maps and
  the column taps, estimated at 4.05 to 4.35 ns, and the banks' registers
  stand at 3.76 to 4.21 ns in the flat check, so the balance can pad the
  banks' star or the near taps instead, and everything would still stand
  under 5.7 ns.
- The figures below the gate are sized by hand. One more builder level
  below a cloned gate would add about 0.35 ns.
- Segments of 500 to 700 um took 0.38 ns on average for fanout-one
  clkbuf_16 stages of the final layout. They would take about 0.9 ns off the
  north-west trunk, but their slew was not measured here.
- The trunk and the tap buffers toggle in every cycle, since the gates now
  stand at the taps. This adds to the idle clock power, and that cost has
  not been estimated.

What was not checked
--------------------

- No tree was built and nothing was routed. The tap figures are arithmetic
  on the measured stages, with a hand-drawn trunk route and hand-sized
  subtrees below the gates.
- Only the late arrival at ss was read. Early arrivals, ff and the slew
  at the clock pins were not measured on any of the three layouts.
- The routed start's SPEF gave 60 warnings of pins not found, and it was
  used for the configuration paths only.
- The banks' internal tree was taken from the flat check's table and from
  the bank view, not traced here.
