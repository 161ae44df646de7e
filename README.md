# kempten-am

kempten-am is the associative-memory road finder of a Level-1 muon trigger
ASIC in sky130hd at 80.16 MHz. It takes one hit per cycle from each of six
detector layers, maps strips to superstrips in six 1024x8 SRAMs, compares every
hit with 256 stored roads in four hardened `am_bank` partitions, and sends at
most two candidates per bunch crossing. A SEC-DED golden copy in a 512x32 SRAM
scrubs the banks continuously, a 256x32 SRAM holds the candidate words, and an
8-bit ring at 40 MHz loads the tables and registers.

![routed top of release 2.0 (build A of release run 11, metal 2 to 5)](runs/kempten_am_eco_10.png)

## Status

Release 2.0 is the released design, signed off at both levels with its
release bars. It folds release 1.4's reset change into `rtl/` (equal to
release 1.4's patched copy), adds spare cells at both levels, builds the
top's clock tree from regional taps and a trunk, and keeps the routing grid
off every signal pin
(doc/release.rst, Release 2.0). Release run 11 (runs/release_run_11.rst)
built it twice from empty folders, build A with `make signoff` and build B
with `make bank-final top-eco handoff-views`, at 8 threads; the two gave the
same 133 files byte for byte (databases, DEF, netlists, SPEF, GDS, stage
sums and hand-off views). Both banks were built at `759b5e1` and both tops at
`498ad15`; no input of the bank's stages differs between the two commits.

- `am_bank`: SIGNOFF PASS, 29 groups, in `make signoff` at `498ad15`
  (setup +0.070 ns, hold +0.037 ns, port skew 0.257 ns).
- `kempten_am`: in `make signoff` every group passed but `rebuilt` (the
  committed views were release 1.4's) and `record` (the top has 2.3% less
  wire than release 1.4's record). With the views renewed from build A
  (`1d85d69`), `signoff run --record` on build A gave SIGNOFF PASS, 32
  groups, and wrote the record: setup +0.079 ns, hold +0.078 ns, clock pin
  slew 147 ps at tt, port skew 0.342 ns, `equiv` and `rtl` against `rtl/`,
  `gatesim` 24 of 24, `mutants` 100% and 90%, `drc`, `lvs`, `faults` 2 of 2.
- Project checks of build A: flat setup +0.079 ns and hold +0.337 ns at ss,
  +0.037 ns at ff; clock insertion 4.809 ns at ss (5.894 ns in release 1.4);
  idle over workload 0.131; bank budgets +0.224 ns; scan shift, gate-enable
  check and spare check pass; latency 10 cycles, spread 0. `clock-checks`
  fails on the plan's port register skew alone (0.470 ns at ss), the one
  row in `signoff/pending`.

After both records were committed (`741b4aa`), `signoff run --release` on
build A gave SIGNOFF PASS on both levels (`am_bank` 29 groups, `kempten_am`
33), and `make handoff` read both levels' views back equal to their sign-off
runs. Builds G and H, two more clones at `1d85d69` with empty build folders, built
both levels side by side at 8 threads without moving their checkouts, and
gave the same 133 files as each other and as build A, their views equal to
`views/`.

Release 1.4 (commit `afb0900`, runs/release_run_10.rst) stays buildable as
it is, with its functional ECO. Release 1.3 (`e135c1e`) and 1.2
(`cde4e50`) stay buildable as well.

RTL freeze: the RTL was frozen at commit `c796797` with `ROADS` = 64. It was
changed since for the idle-power and insertion-delay records: in commit
`46335f0` (the bank's core gate and the two gates held open, in release 1.2),
for release 1.3 in `dec21da` (the top's group gates) and `5aefac3` (the
banks' first flag, the configuration gate's acknowledge term), and for
release 2.0 in `8521e8a`, which takes in release 1.4's reset patch (design
review, G10). The outline derivation is in the plan (kempten-am plan,
Sizing), and both dies are under their outline goals (bank 307,315 um2 of
309,000, top 5.501 mm2 of 5.53).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, bank | 12.475 ns, ss and ff, 5% OCV | setup +0.070 ns, hold +0.037 ns | bank_signoff_24 |
| Core clock, top | same | setup +0.079 ns, hold +0.078 ns | top_record_09 |
| Flat setup and hold, both levels, SPEF | >= 0 | setup +0.079 ns, hold +0.337 ns (ss), +0.037 ns (ff) | project_checks_17 |
| Port register skew, bank (sign-off) | 0.3 ns about the mean | 0.257 ns | bank_signoff_24 |
| Port register skew, top (sign-off) | 0.5 ns about the mean | 0.342 ns | top_record_09 |
| Clock pin slew, top (sign-off) | 150 ps at tt | 147 ps | top_record_09 |
| Crossing throughput | 2 cycles | 2 cycles | bench `+test=workload`, bank_signoff_24 |
| Latency, last hit to first candidate | at most 13 cycles, equal for all banks | 10 cycles in every bank, spread 0 | project_checks_17, top_record_09 |
| Clock insertion delay, flat | at most 6.0 ns (plan: 5.7 ns) | 4.809 ns | project_checks_17 |
| Port register skew, top to bank | 0.2 ns (plan) | 0.470 ns (ss), 0.137 ns (ff) | project_checks_17 |
| Port register skew, bank to bank | 0.2 ns (plan) | 0.207 ns (ss), 0.088 ns (ff) | project_checks_17 |
| Bank port budgets, four contexts | >= 0 | +0.224 ns (u_bank1) | project_checks_17 |
| Idle to full standard-cell power | at most 15% | 13.1% (7.41 / 56.70 mW, tt) | project_checks_17 |
| Static IR drop | 1.0% bank, 2.0% top | 0.006% bank, 0.246% top (fed at the met5 strap ends) | bank_signoff_24, top_record_09 |
| Flat utilization, placed | 45% | 45.7% | project_checks_17 |
| Bank utilization, placed | 50% | 51.0%, spares apart (58.5% routed) | project_checks_17 |
| Spare cells, bank and top | 1 to 2.5% of cells; every register within 150 um (bank), 400 um (top) | 16 groups, 1.54%, 128.6 um; 23 groups, 2.00%, 296.4 um | project_checks_17 |
| Core aspect ratio | about 1.8:1 | 1.80 | project_checks_17 |
| Channels between banks | at most 30 um | 29.44 and 29.92 um | project_checks_17 |
| Mutants caught, all and control | 85% and 70% | bank 96.7% and 75.0%, top 100% and 90% | bank_signoff_24, top_record_09 |
| Coverage | 90% lines and branches | 100% at both levels | bank_signoff_24, top_record_09 |

Every figure of the table comes from build A of release run 11
(runs/release_run_11.rst): `make signoff` at `498ad15` and the top's
`signoff run --record` at `1d85d69`, on the same build.

The SRAM timing views are typical only and carry a 10% derate, so every figure
on a path through an SRAM is an estimate. The run table is `runs/runs.csv`, and
each run that decided something has a record in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, its model, the four-state check |
| `model/` | Python reference model and the generator of the bench's vector files |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks (flat timing, budgets, clocks, floorplan, power ratio, spare cells, gate enables) and the stage sums |
| `tests/` | scan shift simulation, floorplan check, four-state check, vector files, proofs, self-tests |
| `views/` | the small hand-off views of both levels (LEF, Liberty, SDC), generated by `make commit-views` |
| `signoff/` | sign-off configurations (the top and the bank), locked limits and open items |
| `doc/` | plan, interface note, bus plan, integration notes, review table |
| `runs/` | run table, run records, pictures and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. It also needs Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module, Python
3.11 with pytest, GNU make and jq, and the sky130A PDK with `sky130_fd_sc_hd`
and the sky130 SRAM macros under `$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the four-state check, the bank flow through global
placement with its constraint, supply and floorplan checks, the top's sign-off
groups `lock`, `design`, `bench`, `mutants` and `coverage`, the bank's `lock`
and `design`, the early sign-off run of each level and the self-tests of the
project's own checks, the clock-gate enable check and the spare-cell check
among them.

Other targets:

    make synth            # both levels
    make bank-final       # am_bank to GDS
    make top-gds          # kempten_am to GDS
    make top-eco          # the top's final layout, after its ECO rounds
    make spare-check      # every spare group's kinds and place, on both final databases
    make gate-enable-check  # every clock-gate enable from registers of its clock, on the final netlists
    make handoff-views    # LEF, Liberty and SDC of both levels; make commit-views copies them to views/
    make signoff          # both levels from a clean checkout, sign-off and own checks
    make handoff          # LEF, Liberty, netlists, SPEF, SDC and GDS of both levels, read back
    make check-selftest   # each own check on a bad input
    make content-sum-selftest  # the stage sums of a GDS (needs KLayout's Python module)
    make bus-slack        # worst flat slack through each bus's bank pins

OpenROAD runs use `THREADS` threads (default 8). Results repeat exactly only at
the same thread count. `build/` may be a link to a cache folder, and every stage
redoes itself when the content of its inputs changes.

## Known weaknesses

- Builds A and B of release run 11 moved from `759b5e1` to `498ad15`
  between the bank and the top, and each had its top built again after two
  makes ran in its folder at once; builds G and H at `1d85d69` ran from empty
  folders at one commit and gave the same files. Identical builds are shown
  on one machine at 8 threads only, since results depend on the thread
  count.
- The plan's port register skew is open: 0.470 ns at ss between
  `hit_bus[9]_reg` and the port registers of u_bank0 and u_bank2, against
  0.2 ns (0.466 ns in release 1.4). The ECO's second round left every
  register at a bank pin within 0.161 ns of its window by its own measure,
  so its measure and the flat check's differ on this layout, and that
  difference is not traced (`signoff/pending`).
- No metal-only change has been made on release 2.0's layout: the spares'
  reach, their ties and a change's sign-off with `[frozen] keep =
  ["base_layers"]` rest on the plan, the spare check and the review (P6), not
  on a trial. At the top a spare can stand 400 um from its logic, so a
  change takes the group's clock buffer and buffer as well. Antenna repair
  put up to 20 diodes on one tie net; they stay when an input is freed.
- Utilization counts spare cells apart (the plan, Utilization). With them
  the placed bank would read 52.4% in the floorplan check, over its 50% +- 2,
  and 51.9% in the floorplan figures (spares 0.86% of the core, build A).
- The clock-pin slew at tt passes sign-off at 147 ps against 150 ps. The
  ECO's last round measures 12 clock pins over its own 0.145 ns and leaves
  them: map registers at 0.147 ns on one leaf buffer of the ECO
  (`eco_clock_leaf_59460`), eight of them within 100 um of it.
- The routing grid's y lines lie on row boundaries by the router's code and
  the pins' geometry; a DRT-1231 on a y line was not reproduced, so the y
  rule is shown not to fail rather than to cure (runs/routing_grid_01.rst).
  A full bank route takes about 38% longer on it.
- OpenROAD writes the congestion report of some incremental global routes
  with overflow to a file with a garbled name (`\001`,
  `sky130_fd_sc_hd__tapvpwrvgnd_1`) in the working folder; the files are
  left there and are not part of the build.
- Two proofs in `tests/proofs` (`phase_error_reset.sby`,
  `dropped_roads_reset.sby`) stop in Yosys with a segmentation fault on the
  folded RTL, whose registers they tie to an asynchronous load that these
  registers no longer have. They served release 1.3's survivors, which
  release 2.0's mutant run no longer leaves; they are kept as they are.
  Release 2.0's survivors are 100 (the scrubber slot's synchronous reset
  value 7 read as 6), listed, and 105 (the configuration gate's event term
  stuck at 1), proved unobservable by `config_gate_mutants.sby` (abc pdr, both
  tasks pass on the folded RTL). The other proofs pass on it.
- The functional SDC's reset comment describes release 1.3's synchronizer;
  the constraints it explains hold for release 2.0's, and the comment is
  left until the constraints change next, since an edit would rebuild the
  top.
- The core reset synchronizer's second stage samples the first stage's
  asynchronous fall, so a pin that falls within its setup and hold window can
  leave it metastable; the plan argues the risk small, and no run measures
  it. A ring reset that falls while the node launches a request can still
  let the core take that request (design review, K5). The candidate's parity
  error flags stay free, and the bench cannot reach a return with bad parity
  (G4). A mutant of the pass gate's reset term held at 0 is observable but
  was not drawn in the sign-off runs.
- The ECO's second-round balance trials new clock buffers on estimated
  wires. Once routed, some came out 0.1 to 0.3 ns later than estimated
  (runs/top_port_balance_01.rst). The bank's final stage moves late leaves in
  one round only, since a second round of moves made a trial bank 0.36 ns
  later; a leaf that comes out late once routed stays so.
- The bank output budgets hold because the top's ECO repairs its side of
  each path against the budget edge (runs/top_budget_repair_01.rst).
- No check holds an SRAM clock pin within a window of the registers that
  take its read data (design review, G3).
- The banks get `first` only after a crossing with hits. That this leaves
  every bank's returns unchanged is argued in the plan (Hit bus) and covered
  by the bench, not proved.
- The bank proofs run on a bank with `ROADS` = 2 and a row of two banks
  with `ROADS` = 1, not at full size, under stated assumptions on how the top
  drives the bank, which are argued, not proved, at the top.
- Both trees are balanced on the placement estimate, which reads 0.2 to 0.5 ns
  less than the extracted layout on long stars; the bank's final stage and the
  top's ECO correct the late ends on the extracted layout.
- The ring's node-to-controller fields have no flat slack in the bus plan:
  they cross clock domains through synchronizers under a maximum delay and
  end on no SRAM pin or port, which is what `make bus-slack` reports on.
- A stage sum reads a GDS record by record, about 1.5 s for the top's GDS
  against 0.15 s for sha256sum.
