Bank port registers against their median
========================================

Release 2.3's flat run read 0.274 ns of port register skew from bank to
bank at ss (project_checks_20), against 0.2 ns of the plan and 0.207 ns on
release 2.2. The figure is the latest port register of one bank against the
earliest of another, and the four banks are one layout behind a star of four
equal arms, so it is the spread of one bank's own port registers. This record
gives the trace on the rebuilt bank, the change in the bank's final stage
and its figures.

Trace
-----

The bank was rebuilt from an empty folder at ``b80af54`` with the kit's
layer map in the stream (1,940 diodes, as release 2.3). Read in a timer
session of its own on ``6_final.odb`` with the final extraction at ss
(late arrival, the SDC's derates):

- 232 port registers (the registers behind the bus ports ``hit_out``,
  ``hit_first_out``, ``wr_out``, ``write_*``, ``thru_out`` and
  ``road_*``) from 2.599 to 2.884 ns, a spread of 0.285 ns. Their mean is
  2.695 ns, the mean of all registers 2.720 ns.
- Latest: the nine registers behind ``u_valid_gate`` (``hit_first_out_reg``
  among them) on one leaf, ``gate74_leaf_02167``, behind
  ``gate74_buffer_02168``. The tree stage's branch balance had made that
  buffer a clkbuf_8, which drives 0.161 pF of wire (read in
  ``4_cts.odb``). Next: four leaves of ``u_road_gate`` (``road_out[26]``
  to ``road_out[52]``) behind one buffer at 2.79 to 2.80 ns.
- Earliest: ``hit_out[16]`` on ``gate70_leaf_32140``, a clkbuf_8 that
  drives 17 fF, at 2.599 ns.
- The final stage's rules judged every register against the mean of all of
  them: late above the mean + 0.2 ns, early below the mean - 0.25 ns. These
  port registers were within both, and the late rule skipped a buffer whose
  leaves were all late. Nothing judged the port registers against each
  other.

Trials in sessions on the same database: sizing the leaves alone estimated
0.170 ns; larger leaves under the ``u_road_gate`` buffer did not help, since
the buffer's own load made them late.

Change (535915a)
----------------

``flow/am_bank/port_leaves.tcl``, sourced by the final stage, judges the
port registers against their own median arrival at ss (late), in a band of
0.04 ns about it:

- Round 0: a gate buffer with two or more late port leaves hands the later
  half of them to a new buffer beside it (all of them late: half).
- Round 1, on the routed and extracted first round: up to three passes
  size the port leaves, an early leaf one size smaller and a late one one
  size larger, up to the largest clock buffer, and a gate or buffer whose
  leaves are all late one size larger (clkbuf 4, 8, 16; sdlclkp 1, 2, 4).

The final stage keeps two rounds: a third round stopped a trial in
``repair_design`` with RSZ-0074 (the global route of one net reached 26 of
its 28 pins after the antenna repair).

Results
-------

The bank built from an empty folder at ``535915a`` (its flow is unchanged
since; ``logs/6_final.log`` of build A of release run 15):

============================================  ==================
Step of the final stage                       Port registers, ss
============================================  ==================
Round 0, before the late leaves               2.595 to 2.896 ns
After round 0 (two leaves of ``u_road_gate``  2.593 to 2.872 ns
moved to a new buffer)
Round 1, sizing passes 0 to 2 (estimate)      0.223, 0.191, 0.100 ns
After round 1, routed and extracted           2.621 to 2.693 ns
============================================  ==================

A second checkout gave the same log at 8 threads. The flat run on the top
built on this bank read 0.070 ns bank to bank at ss (release run 15,
build A). Sign-off's own bank port skew, taken about the mean of all
registers, read 0.240 ns (limit 0.3).
