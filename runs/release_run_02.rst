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

Second attempt
--------------

Started at 19:58 at commit 94709be in a second fresh clone. The clone was
moved to commit 602d2e5 at 20:21, while the bank's final stage ran and
before any stage of the top had started; the commits between change no
input of the bank's stages. The bank came out identical to the working
build's (same netlist and timing views) and signed off: SIGNOFF PASS, 29
groups, within 2% of its record (bank_signoff_15), and ``signoff run
--release`` on it passed as well.

The top did not come out as in the working build, although its flow inputs
were the same (70 registers moved by the ECO's port step against 72 in
top_eco_10; the cause of the difference was not found), and its sign-off
failed one item:

::

    FAIL  clocks  port_skew/func/ss_100C_1v60/clk: 0.5789 ns (at most 0.5),
          u_hit.pin_valid[2]_reg/CLK at 4.995, mean 4.416; 4 of 122 port registers over

Setup (+0.285 ns at the ECO), hold, drc, lvs, mutants and the rest passed.
The ECO's clock-leaf step had put a clkbuf_8 in front of the hit pin
registers, whose leaf buffer stood far from them, which added a stage to
their clock. That buffer now takes its input ahead of the
leaf that it relieves (commit 87f668c), and the run was stopped at 21:06,
moved to 87f668c and started again in the same clone. Only the top's ECO
stage and what follows it were made again.

Third attempt
-------------

The restarted run (21:16, commit d9bdec5, after a fix of the new step that
looked the new buffer up by a name that insert_buffer had changed) made the
top's ECO again and ran every step after it. The top's sign-off passed
every group but electrical:

::

    FAIL  electrical  slew/func/ss_100C_1v60: 3 pins over; worst
          cts_clock_trunk_98534/A 0.7884 ns (at most 0.75), cts_clock_trunk_88533/A 0.7589 ns
    PASS  clocks      port_skew/func/ss_100C_1v60/clk 0.36754 ns (at most 0.5)
    SIGNOFF FAIL kempten_am (not signed off): 30 passed; failed: electrical

The three pins were over the limit before the ECO already. They are inputs
of the trunk buffers that the tree stage adds for long nets
(``cts_clock_trunk_*``), and the ECO's long-clock-net repair looked only at
the builder's ``clkbuf_*`` cells. The top's scan shift failed on a fault of
the check: it read the top's netlist from before the ECO, in which some
buffers carry the names of nets, and Icarus stopped. Both were fixed
(commits 6ce71be and ad7d2c3), the slew row that had been added to
``signoff/pending`` meanwhile was taken out again (1efa2ec), and the clone
was moved to 1efa2ec.

Release run
-----------

``make signoff`` at 22:18 in the same clone, commit 1efa2ec, then ``make
handoff``. The top's ECO stage was made again (the stages before it had the
same inputs); every step ran:

::

    ok    bank-final
    ok    top-eco
    ok    signoff-bank
    ok    signoff-top
    ok    scan-shift
    ok    flat-timing
    FAIL  bank-budgets
    FAIL  clock-checks
    ok    floorplan-figures
    FAIL  power-ratio
    ok    latency
    SIGNOFF PASS am_bank: 29 passed
    SIGNOFF PASS kempten_am: 31 passed

================================== ================= =================
Figure                             working build     release run
================================== ================= =================
bank sign-off                      PASS (bs_14)      PASS (bs_16)
top sign-off                       PASS (ts_10)      PASS (ts_12)
top setup / hold                   +0.405 / +0.118   +0.203 / +0.065 ns
top port register skew, ss         0.296 ns          0.371 ns
flat setup / hold ss / hold ff     +0.405/+0.394/    +0.203/+0.274/
                                   +0.047 ns         +0.047 ns
insertion delay, ss                5.433 ns          5.649 ns
port skew top to bank, ss          0.789 ns          0.974 ns
port skew bank to bank, ss         0.213 ns          0.214 ns
worst bank budget, ss              -0.404 ns         -0.136 ns
idle over workload, tt             0.230             0.233
================================== ================= =================

The bank is identical in both builds (same netlist and timing views). The
top is not: the release run's ECO moved 70 port registers where the working
build's moved 72, from the same inputs, and the cause was not found. Its
record check passes against the working build's recorded figures.

The scan shift simulation shifts every bit through the bank's four chains
and the top's 20 chains (``BENCH PASS``, 0 wrong bits on every chain). The
hand-off views of both levels were built and read back (handoff_03): the
bank's timing read-back gives setup +0.104 ns and hold +0.394 ns at ss, the
top's +0.203 ns and +0.274 ns, each equal to its sign-off run. ``signoff run
--release`` gave SIGNOFF PASS on the bank of the second attempt, which is
identical to this one; it was not run on the top.
