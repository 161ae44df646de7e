# Hand-off views

The LEF, Liberty (ss, tt and ff) and SDC (func and shift) views of `am_bank`
and `kempten_am`, as integration takes them. They are generated files, and
none is edited by hand: `make handoff-views` builds them from the final
database of each level (`flow/handoff/`), and `make commit-views` copies them
here. The top's sign-off compares every rebuild with these copies (`rebuilt`
in `signoff/kempten_am.toml`); Liberty and LEF carry no comment of their
own that says so, since a header added here would differ from every rebuild.

The copies here come from build I of release run 12 at commit `ce723c5`
(release 2.1, runs/release_run_12.rst), copied as `make commit-views` does;
build J of the same commit, from another empty build folder, gave the same
files byte for byte. The top's sign-off of release 2.1
(`signoff/kempten_am_metal.toml`) compares every rebuild with them. Against
release 2.0's copies, only the top's Liberty and SDC views changed: the
metal-only change moved the wires of 164 nets, which moved some arcs by a
few ps and the ring inputs' reference register (`u_ring.line[35]_reg` to
`u_ring.line[18]_reg`). The LEF views are release 1.4's: neither level's
outline or pins changed.
