Release run 15: layouts of release 2.4's flow
=============================================

Three builds at 8 threads on one machine, each in a build folder of its own
under the cache. Build C, with its functional ECO built again at
``06d1a6f``, passed ``make signoff`` whole and is release 2.4
(doc/release.rst, Release 2.4).

Build A
-------

The bank from an empty folder at ``535915a`` (``make bank-final``), the top
from its synthesis at ``40b7f33``, which adds to ``535915a`` the first form
of the bank abstract's antenna values (``94e9286``, the bank's diodes
credited) and the clock net mends of the ECO's last round (``40b7f33``);
then ``make signoff``. The views were not renewed.

========================================  =================================================
Step                                      Result
========================================  =================================================
Bank sign-off (bank_signoff_29)           SIGNOFF PASS, 29 groups: setup +0.178 ns, hold
                                          +0.032 ns, clock pin slew 126 ps, port skew
                                          0.240 ns, cell area 172,613 um2
Top sign-off (top_signoff_28)             33 groups pass, ``rebuilt`` fails (2 of 12: the
                                          committed views are release 2.3's): setup +0.099
                                          ns, hold +0.077 ns, clock pin slew 134 ps at tt,
                                          port skew 0.364 ns, cell area 164,154 um2
GDS antenna rule (antenna_gds_03)         bank 0 nets over; top 1 net over, as drawn and
                                          with pins merged: ``u_scrub.bus_pattern[5]`` into
                                          ``u_bank3/hold2228/A``, met3, 855.1 against 400
Pin purposes                              0 shapes off drawn metal at both levels
Flat timing (project_checks_21)           setup +0.099 ns; hold +0.328 ns at ss, +0.032 ns
                                          at ff
Clock checks (project_checks_21)          pass: insertion 4.627 ns; port register skew top
                                          to bank 0.175 ns at ss (``u_cand.bitmap[133]_reg``
                                          and ``u_bank3/thru_out[55]_reg``), 0.126 ns at ff;
                                          bank to bank 0.070 ns at ss
Other project checks (project_checks_21)  pass: idle over workload 0.128 (7.33 / 57.20 mW),
                                          latency 10 cycles, spread 0; scan shift, gate
                                          enables (419 gates), spares (two used), bad
                                          parity, SRAM window, bank budgets, floorplan
                                          figures
========================================  =================================================

The ECO's last round found 31 clock pins over 0.145 ns at tt on two nets of
its own leaf buffers (14 and 17 pins, up to 0.155 ns), made both drivers
clkbuf_16 (clkbuf_8 before) and read none over in its second round. Its own
measure at the bank pins read 0.174 ns off the windows, with the clock edge
at the bank pins 0.301 to 0.302 ns against the 0.245 ns of the bank's
tables (``7_eco_timing.txt``).

Build B (trial)
---------------

A copy of build A's folder with the bank's tables timed at 0.30 ns
(``746f925``), through ``9_func_eco`` (``make top-func-eco``). The ECO's
measure at the bank pins read 0.216 ns off the windows (2 registers over
0.2 ns), edge 0.302 ns against 0.30 ns. No sign-off or flat run was made on
it. The tables were set back to 0.245 ns (``fb5f799``).

Build C
-------

Build A's bank stages copied (the bank's flow is unchanged since
``535915a``), the top from its synthesis at ``fb5f799``, which counts none
of the bank's diodes in the abstract's antenna values (``7835568``); then
``make signoff``. 31 of the bank's 178 inputs stand at the floor of a tenth
of their gate area (``am_bank_pin_antenna.tsv``).

========================================  =================================================
Step                                      Result
========================================  =================================================
Bank sign-off                             SIGNOFF PASS, 28 groups, the same figures as
                                          bank_signoff_29 (``lock`` not applicable: the run
                                          was made in a second checkout)
Top sign-off (top_signoff_29)             fails ``electrical``: 5 pins over the 0.75 ns slew
                                          limit at ss in both modes, worst
                                          ``_08757_/A`` and ``_11159_/A0`` at 0.798 ns on
                                          ``u_config.command[6]`` (driven by a sdfxtp_1,
                                          five loads, no diode); and ``rebuilt`` (views not
                                          renewed)
GDS antenna rule (antenna_gds_04)         0 nets over at both levels; nearest among clusters
                                          with diffusion 0.824 (bank) and 0.882 (top) of
                                          the limit
Pin purposes                              0 shapes off drawn metal at both levels
========================================  =================================================

The project checks that ran after the top's sign-off (project_checks_22)
read flat setup +0.136 ns, hold +0.328 ns at ss and +0.032 ns at ff,
clock insertion 4.564 ns, port register skew 0.173 ns top to bank at ss
(``parity_errors[0]_reg`` and ``u_bank3/road_out[37]_reg``), 0.135 ns at
ff, and 0.075 ns bank to bank at ss (``clock-checks`` passed), bank budgets
+0.275 ns at the least (u_bank3); scan shift, gate enables, spares and bad
parity passed. At ``fb5f799`` the top's sign-off otherwise passed 31 groups: setup +0.136
ns, hold +0.071 ns, clock pin slew 134 ps at tt, port skew 0.366 ns, cell
area 167,998 um2. CI passed in a fresh clone at ``fb5f799``.

The ECO's last round again made two leaf drivers clkbuf_16 and read no clock
pin over 0.145 ns at tt; its measure at the bank pins read 0.216 ns
(``parity_errors[0]_reg``, 3 registers over 0.2 ns). The final top carries
5,288 diode instances (3,650 in build A).

Build C, functional ECO again
-----------------------------

The slew miss came from the functional ECO: its new NOR gate
``eco_mark_command_low`` hangs on ``u_config.command[6]``, whose sdfxtp_1
then drove the branch at 0.798 ns (``9_func_eco_timing.txt`` listed it and
the ECO left it). At ``06d1a6f`` the ECO feeds every new load of a start
register more than 100 um away through a buf_4 beside the register (four
taps: ``command[7]``, ``command[6]``, ``run_reg``, ``cfg_gold_csb0_reg``),
and its own report lists no slew violator. ``make top-func-eco
handoff-views`` redid ``9_func_eco`` and the views on build C, ``make
commit-views`` copied the views into the checkout, and ``make signoff`` at
``06d1a6f`` then passed every step (``make signoff: every step passed``):

========================================  =================================================
Step                                      Result
========================================  =================================================
Bank sign-off (bank_signoff_30)           SIGNOFF PASS, 29 groups: setup +0.178 ns, hold
                                          +0.032 ns, port skew 0.240 ns, clock pin slew
                                          126 ps
Top sign-off (top_signoff_30)             SIGNOFF PASS, 34 groups: setup +0.142 ns, hold
                                          +0.071 ns, clock pin slew 135 ps at tt, port
                                          skew 0.366 ns, cell area 168,031 um2,
                                          ``rebuilt`` 12 of 12, ``record`` 22 of 22
GDS antenna rule (antenna_gds_05)         0 nets over: bank, top as drawn, top with pins
                                          merged
Pin purposes                              0 shapes off drawn metal at both levels
Flat timing (project_checks_23)           setup +0.142 ns; hold +0.328 ns at ss, +0.032 ns
                                          at ff
Clock checks (project_checks_23)          pass: insertion 4.564 ns; port register skew top
                                          to bank 0.173 ns at ss, 0.135 ns at ff; bank to
                                          bank 0.075 ns at ss, 0.061 ns at ff
Other project checks (project_checks_23)  pass: SRAM window +0.234 ns (ss), +0.634 ns (ff);
                                          idle over workload 0.129 (7.35 / 56.90 mW);
                                          bank budgets +0.275 ns (u_bank3); latency 10
                                          cycles, spread 0; scan shift, gate enables,
                                          spares (two used), bad parity, floorplan figures
========================================  =================================================

The final top carries 5,289 diode instances. CI passed in a fresh clone at
``06d1a6f``.

What was not run
----------------

No layout was built from an empty folder at the final commit alone: build
C's bank is build A's, built from empty at ``535915a`` (the bank's flow is
unchanged since). ``make handoff`` was not run on any build.

Pictures: ``runs/am_bank_final_08.png`` (bank, build C's copy of build A's)
and ``runs/kempten_am_func_eco_06.png`` (top, build C's final
``9_func_eco``).
