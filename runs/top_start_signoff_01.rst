Routed start of the functional ECO, signed off on build A
=========================================================

``signoff run signoff/kempten_am.toml -j 4`` on build A's ``7_eco`` stage
(``runs/top_repro_02.rst``), the top of release 1.3's RTL on the floorplan
that keeps macro pins off the routing grid, 2026-12-26 23:11 to 23:26. Its
flow files equal those of ``2c432dc``. The bank was not signed off in that
build folder, so ``lvs`` and ``levels`` could not take the bank's GDS as
judged.

::

    PASS  equiv        6 of 6 items passed, 56 s
    PASS  crossings    6 of 6 items passed, 83 s
    PASS  routing      6 of 6 items passed, 214 s
    FAIL  electrical   17 of 19 items passed, 214 s
            fail slew/func/ss_100C_1v60: 3 pins over; worst ANTENNA_2496/DIODE 0.9395 ns (at most 0.75), ANTENNA_2494/DIODE 0.9395 ns (at most 0.75)
    PASS  slack        45 of 45 items passed, 215 s
    FAIL  clocks       14 of 16 items passed, 347 s
            fail slew/func/tt_025C_1v80: 197.89 ps (at most 150), u_scrub.bus_valid_reg/CLK; 1 of 2033 pins over
    PASS  ir           2 of 2 items passed, 493 s
    ERROR lvs          13 of 14 items passed, 560 s
            error inside/am_bank: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    PASS  gatesim      24 of 24 items passed, 623 s
    PASS  drc          3 of 3 items passed, 1113 s
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  record       21 of 22 items passed, 0 s
            fail power_mw: 67.45, recorded as 71.999 (within 1.44)
    SIGNOFF FAIL kempten_am (not signed off): 26 passed; failed: lvs, clocks, electrical, levels, record

Setup +0.066 ns, hold +0.051 ns, cell area 159,910 um2, power 67.45 mW. The
ECO's last round ended at setup +0.066 ns with three diode pins of one net
over the slew limit at 0.94 ns; its two rounds had started from setup
-0.084 ns and 23 pins over, then -0.154 ns and 7 over. The second-round
balance took the registers at the bank pins from 1.841 to 0.362 ns off their
window (its own estimate), and the bank outputs stood +0.023 ns from their
budget edge after the ECO.

The three diode pins and the one clock pin are misses of the start's ECO on
this floorplan, which has more congestion than release 1.3's; lvs and levels
need the bank's own sign-off in the same folder, which ``make signoff`` runs
first. The recorded power is release 1.3's; this start has 6% less.
