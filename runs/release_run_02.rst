Release run from a clean checkout
=================================

``make signoff THREADS=8`` followed by ``make handoff THREADS=8`` in a fresh
clone with an empty build folder. The steps that share no file run side by
side (the bank's sign-off beside the top's flow at 4 threads, the scan
shifts beside the top's sign-off).

First attempt
-------------

Started at 19:04 at commit d159018, whose RTL opened the candidate's bitmap
gate on the returns' valid bits. The bank built and signed off (SIGNOFF
PASS, 29 groups, its record within 2%, identical netlist and views to the
working build's bank_route_09). The top's clock tree stage stopped with
RSZ-0086: the tree builder had left a level buffer at x = -20.3 um, outside
the core, and the long-net step put its new clkbuf_16 at that load. With the
location held inside the core (commit 94709be) the same clone ran the top
again, and its trial sign-off failed:

::

    FAIL  clocks  port_skew/func/ss_100C_1v60/clk: 1.1457 ns (at most 0.5),
          cand_data[42]_reg/CLK at 5.738, mean 4.593; 48 of 122 port registers over
          slew/func/tt_025C_1v80: 159.47 ps (at most 150), hit_bus_first_reg/CLK
    fail  port_buffers: 4 ports meet logic with no buffer or pad between:
          cand_data[33], cand_data[42], cand_data[44], cand_data[46]

The changed netlist gave another tree, and the ECO's fixed list of candidate
outputs that get a port buffer no longer matched it. The run was stopped at
20:20, and the RTL and ``flow/common/clock_edits.tcl`` went back to the state
of the signed-off top (commit 602d2e5), whose flow inputs equal those of the
working build's top_eco_10.

Release run
-----------

Started at 19:58 at commit 94709be in a second fresh clone. The clone was
moved to commit 602d2e5 at 20:21, while the bank's final stage ran and
before any stage of the top had started; the commits between change no
input of the bank's stages. Every stage of both levels was therefore built
in this clone, from an empty build folder, with the inputs of 602d2e5.

RESULTS
