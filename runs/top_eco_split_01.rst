Top ECO: the last round in a session of its own
==============================================

The release run of the root-gated top (``runs/release_run_05.rst``) missed
sign-off on four items: setup on the strip gate's enable (-0.201 ns), one
clock net over the slew limit, the port skew behind it (2.113 ns) and 605
met3 shapes under the minimum area. A trial of the ECO with the weak-driver
swap (``runs/top_tree_03.rst``) passed electrical and missed setup on the
threshold registers (-0.704 ns) and port skew on a map data register
(0.812 ns). This record traces the causes and the trial of the fixes.

Every figure below comes from a trial build: the release run's top database
before its ECO (``6_final.odb`` of release run 05, the same stages and
inputs as at commit ``e135c1e``) with the ECO of the commits named, at 8
threads, judged by ``signoff run --only parasitics,slack,clocks,electrical,
routing``. Drc, lvs, IR drop, power, gate-level simulation and the project's
own checks were not run on it.

Causes
------

- **Met3 minimum area.** The release run's ``7_eco.def`` held no router
  patch (release 1.2's held 1,521). OpenRCX drops the patches from every
  wire that it extracts, and the new last round of the ECO ended with an
  extraction in the same session before the database was written; release
  1.2's ECO ended with a detailed route. Sign-off's note said the same: "no
  wire has a patch".
- **Setup on the strip gate's enable.** The SDC counts the hit inputs'
  budget from the register that ``at_mean_arrival`` finds nearest the mean
  clock arrival when the SDC is read. The ECO read it once, on the routed
  database before its clock edits and without parasitics, and its budgets
  counted from a register at 3.199 ns at ss; sign-off's counted from one at
  3.816 ns. The ECO timed the path at +0.416 ns and sign-off at -0.201 ns.
  OpenSTA cannot replace an input delay with a reference pin within a
  session, so the SDC cannot be read again there.
- **Threshold registers.** In the trial of ``runs/top_tree_03.rst`` the
  balance at the bank pins undid the move of the two late threshold
  registers, which took setup from -0.58 to +0.057 ns, because setup stayed
  under its fixed floor of 0.1 ns; with setup still negative every later edit
  of the balance was undone as well (the release run's balance, at another
  thread count, had kept it at +0.075 ns).
- **Port skew.** ``g_map[5].u_map.din0[7]_reg`` heads the scan chain from
  ``scan_in[16]``, and sign-off counts it as a port register. The ECO left
  the scan ports out of its own list.

Fixes (commits ``745a031``, ``1f69075``, ``e135c1e``)
----------------------------------------------------

- The ECO's last round runs in a second session (``eco_last.tcl``) from the
  balanced database: it extracts first, reads the SDC on that layout and the
  parasitics again, and repairs setup with slew, capacitance and hold.
  Every extraction before a database is written runs apart
  (``extract_apart``).
- The balance undoes an edit only when setup falls below 0.1 ns and below
  the setup before the edit.
- The scan chains' end registers on ``clk`` count as port registers; the
  ring's chain, on ``ring_clk``, does not.
- The last round measures the port registers as the SDC helper does
  (midway arrival, mean of the ``clk`` registers at ss) and hangs one more
  than 0.42 ns after the mean on a net above it through new buffers, with
  the balance's trial edits.

Trials
------

=========================================== ============ ============ ==========
Last round                                  sig1         sig2         sig3
=========================================== ============ ============ ==========
port register fix                           none         plain move   buffers
setup, ss (ns)                              +0.201       +0.201       +0.190
hold, ff (ns)                               +0.043       +0.043       +0.042
port skew clk, ss (ns, limit 0.5)           0.562        0.408        0.403
clock-pin slew, tt (ps, limit 150)          131.9        384.1        109.1
slew and capacitance pins over              0            0            0
met3 minimum area                           0            0            0
router patches in ``7_eco.def``             1,694        1,691        1,696
=========================================== ============ ============ ==========

In all three the balance at the bank pins moved the superstrip gate, two
subtrees and four register groups and left the worst register 0.179 ns off
its window (1.564 ns before), and the bank outputs stood +0.171 ns from
their budget edge before the repair. In sig1 the last round's setup repair
took setup from -0.140 to +0.201 ns, and the map register at the head of
chain 16 stood 0.562 ns after the mean. In sig2 it moved straight onto the
net above (cts_clock_trunk to clknet_3_2_0_config_clk, about 730 um of new
wire) and its clock pin took a 0.384 ns edge at tt. In sig3 the trial edits
chose a clkbuf_16 beside the driver of ``clknet_1_0_0_config_clk`` and a
clkbuf_8 beside the register (+0.589 to +0.101 ns estimated); sign-off's
worst port register is then an early one, ``u_cand.bitmap[188]_reg`` at
0.403 ns before the mean. Each trial failed sign-off only on the pending
rows that nothing failed under any more, which were then taken out.

Not judged here: the share of the trial's database in the release run. The
release run at ``e135c1e`` builds the top afresh and is recorded on its own.
