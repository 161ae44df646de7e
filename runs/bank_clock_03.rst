Bank port register skew: three trials
=====================================

The bank of run bank_route_05 missed sign-off's port register skew by 4 ps:
``g_road[14].u_road.pattern[30]_reg/CLK`` at 2.883 ns against a mean of
2.579 ns at ss, limit 0.3 ns (bank_signoff_08). The latest registers hang on
leaf buffers at the far end of a gate buffer's star. The registers' clock
arrivals below were taken in OpenROAD from each run's final database and its
own extraction (max rules, ss, 5% derates, the SDC's driver on ``clk``); they
stand about 0.13 ns above sign-off's, whose spread is the same.

================================ ============= ============= =================
Bank run (flow change)           registers, ss mean          sign-off
================================ ============= ============= =================
bank_route_05 (as signed off)    2.424-3.027   2.708         skew 0.304 ns
bank_route_06 (stars over 700 um 2.445-3.073   2.723         not run
split at the tree)
bank_route_07 (trunk groups by   2.431-3.054   2.711         skew 0.327 ns,
halving)                                                     hold -0.027 ns
                                                             (bank_signoff_10)
bank_route_08 (late leaves on    2.431-2.886   2.696         skew passes;
the extracted bank)                                          drc fails
                                                             (bank_signoff_11)
================================ ============= ============= =================

bank_route_06 split every gate buffer's star that spanned over 700 um
(``buffer_groups ... 700``). The nearest-centre rounds that follow the halving
grew some groups back to five or six leaves, and the late end moved to other
roads without shrinking. The change was taken out.

bank_route_07 kept the tree of bank_route_05 and shared the core gate's 75
loads among its four trunk buffers by halving alone. On bank_route_05 one
trunk buffer drove 22 gates and another 18, and the registers behind the
larger one stood 0.17 ns later (the trunk's edge and each gate's delay). The
late end stayed at +0.34 ns, because the gate buffers' stars, not the trunk,
set it. Its sign-off (bank_signoff_10, timing groups only) gave 0.327 ns of
port register skew and a scan link 0.027 ns short of hold at ff.

A trial between the two moved late leaves to a second gate buffer after global
routing, judged on the global routes' estimate, and routed the bank again.
Each new global route moved the late end by up to 0.1 ns to other leaves
(2.89, then 2.93, then 2.98 ns), and a gate that drove five clkbuf_16 inputs
gave them a 0.72 ns edge, so this was dropped.

bank_route_08 does the same on the extracted bank in its final stage
(``flow/am_bank/final.tcl``, LAST VIOLATIONS): every corner is extracted with
its own rules, each leaf more than 0.2 ns after the mean moves to a second
clkbuf_16 beside its gate, the gate is made one size larger, hold is repaired
on the same parasitics, and only the 36 touched nets are routed again. Five
gate buffers were added for seven late leaves, and the late end fell from
+0.343 to +0.190 ns; the early end stayed at -0.265 ns. The flow's report
gives setup -0.037 ns and hold +0.05 ns on its own extraction.

Sign-off of bank_route_08 (bank_signoff_11, every group, run in the working
build on the bank of commit 4396d2a) passed the port register skew, setup
(+0.104 ns at ss) and hold (+0.047 ns) and 22 other groups, and failed drc and
routing: 481 nets break the met3 minimum area (m3.6, Min_Area). Routing only
the touched nets again after ``read_db`` had dropped the met3 patches of the
untouched nets: the final DEF holds 416 patches where the routed bank had
2,789, while a trial of the antenna rounds alone on the same database kept
2,763.

Two fixes were tried in the release run (runs/release_1_0.rst), both in a
clean clone:

- routing every net again through an incremental global route stopped the
  detailed router with DRT-0352 (congested guides);
- routing the whole bank again by its own global and detailed stages after
  the repair (commit d037a1e) completed, but the late end came back to
  +0.416 ns about the mean (2.451 to 3.153 ns) and hold to -0.03 ns, since the
  stars' wires moved; a second repair round on those routes with only the
  touched nets routed again (commit 855130c) stopped the detailed router with
  DRT-0352 again.

The final stage is back at the version of bank_route_08 (commit 591b912), and
the met3 minimum area stands open in ``signoff/pending``.

The bank's timing views now carry no driving cell on ``clk``
(``flow/common/view_constraints.tcl``): the SDC's buf_2 had added 0.110 ns
at ss to every arc of the views that the top balances against. The view's
clock tree paths at ss are now 2.203 to 2.636 ns (2.309 to 2.883 ns in the
views of bank_route_05).
