Bank placement: control input budget
====================================

The first placement of the real ``am_bank`` (``ROADS`` = 64, 9,656 cells and
113,757 um2 from synthesis, 134,733 um2 after scan replacement) missed setup at
ss_100C_1v60 after ``repair_timing``. Every input then had the bus budget of
6.30 ns outside the bank.

::

   [INFO RSZ-0094] Found 269 endpoints with setup violations.
      0* | ... |   -1.564 |      -28.5 |      -96.0 |    269 | road_parity_reg/D
   final | ... |   -0.168 |      -25.6 |       -0.2 |      1 | road_parity_reg/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

   Startpoint: threshold[0] (input port clocked by clk)
   Endpoint: road_parity_reg (rising edge-triggered flip-flop clocked by clk)
                            6.300    6.300 ^ input external delay
                                    11.820   data arrival time
                                    11.592   data required time
                                    -0.228   slack (VIOLATED)

Diagnosis
---------

All 269 failing endpoints start at ``threshold``. It feeds the majority compare
of all 64 roads, whose fire bits then pass the 65-input parity tree to
``road_parity_reg`` and the OR to ``road_valid`` and the road clock gate. That
is about 5.5 ns of logic inside the bank, where a bus bit has a single register
behind its pin. The bus budget (5.80 ns inside) does not fit it.

``threshold``, ``rst_n``, ``bank_id``, ``scan_en`` and ``scan_in`` come from
top registers beside the bank's south edge, not from across the die or from a
neighbouring bank, so the top needs far less than 6.30 ns for them.

Fix
---

The south-edge control inputs got their own budget of 3.00 ns outside, which
leaves the bank 9.10 ns. The bus budgets stay at 6.30 ns.

============================= ============== ==============
ss_100C_1v60, after placement bank_place_01  bank_place_02
============================= ============== ==============
control input delay (ns)      6.30           3.00
WNS (ns)                      -0.228         +1.447
TNS (ns)                      -0.228         0.000
failing endpoints             1              0
global route overflow         not run        0
============================= ============== ==============

Not checked: hold (only the slow corner is loaded at placement), and whether
the top can deliver ``threshold`` within 3.00 ns. The second is for flat timing
of the top. Run 01's report step stopped on a report command before the global
route, so its congestion was not measured.
