Clock edges on the routed top
=============================

The first sign-off run of the routed top failed the clock-pin slew at the
typical corner::

   fail slew/func/tt_025C_1v80: 505.06 ps (at most 150), hit_bus[20]_reg/CLK; 49 of 2031 pins over

Diagnosis
---------

The SRAM clock pins had been joined to the register leaf whose buffer stood
nearest, which left stubs of up to 460 um on some leaves. Choosing the leaf by
its nearest register shortened most stubs, but the slew stayed (522 ps, 47
pins), so the stubs were not the cause.

The slow pins sit on leaves of the gated trees. The leaf buffer of the gated
hit bus tree (``clkbuf_2_0_0_u_hit.superstrip_clk``) stood at (841, 1194) um,
and its twelve registers at x 132 to 308 um and y 652 to 737 um, about
1,000 um of wire from one clkbuf_16. The builder places its buffers around
the macros and, next to the map columns, far from their sinks.

Trial
-----

After the tree, every buffer that drives registers directly and stands more
than 100 um from their centre is moved onto it, and the placer legalizes it
with the rest. 52 leaf buffers moved. The wire moves to the level above,
which drives one buffer instead of a dozen registers.

============================== =============== =============== ===============
typical corner, extracted      first route     SRAM stubs      leaves moved
============================== =============== =============== ===============
clock pins over 150 ps         49              47              40
worst clock-pin slew (ps)      505             522             412
setup WNS, ss (ns)             +0.291          +0.759          +1.313
hold WNS (ns)                  -0.016          +0.015          -0.043
pins over the slew limit, ss   473             505             665
SRAM dout load, worst (fF)     33              33              69
============================== =============== =============== ===============

The second detailed route after the move started from 6,047 violations and
converged, with 379 nets over the antenna rule before its repair round. The
move helped the clock edge only a little, broke hold on two endpoints and
doubled the worst SRAM output load, so it was taken out again. The database
with the SRAM stubs chosen by nearest register stays the best one. The clock
edge needs the gated trees' leaves placed with their registers from the
start, which the builder does not do beside the map columns, and is still
open.

The columns come from sign-off runs limited to the timing checks. Drc, lvs
and the other groups ran only on the first route.
