Top rebuilt from the same inputs
================================

The release run's top had come out with another tree and ECO than the
working build's (70 against 72 registers moved by the ECO's port step), and
the cause had not been found (release_run_02). This run asks whether the
top's flow repeats itself.

A fresh clone at commit ``08d1d7d`` (whose flow inputs equal those of the
release commit ``1efa2ec``) got a copy of the release run's build folder
with every top stage from the floorplan on deleted, so that the synthesized
netlist, the bank and its views were the release run's. ``make
build/kempten_am/7_eco.odb THREADS=8`` then ran the top's floorplan, place,
tree, global route, route, final and ECO stages again (8 threads, as in the
release run).

Result, compared file by file with the release run's top:

- The logs of every stage from the floorplan to the final stage are the same
  apart from run times and memory. The ECO's log lists the same moves; two of
  its lines come in another order.
- ``7_eco.def`` (without its header comments), the ECO's Verilog netlist and
  its slow-corner SPEF are identical.
- The ECO's own timing report gives the same figures: setup +0.203 ns, hold
  +0.054 ns, port registers 4.342 to 5.649 ns against a mean of 4.661 ns.

The top's flow therefore repeats itself from the same inputs at a fixed
thread count. The working build's top differed because it had been built
stage by stage over several sessions, with stages made by earlier versions
of the scripts and partly at 4 threads, not because a stage gives another
result from the same inputs.
