# Hand-off views

The LEF, Liberty (ss, tt and ff) and SDC (func and shift) views of `am_bank`
and `kempten_am`, as integration takes them. They are generated files, and
none is edited by hand: `make handoff-views` builds them from the final
database of each level (`flow/handoff/`), and `make commit-views` copies them
here. The top's sign-off compares every rebuild with these copies (`rebuilt`
in `signoff/kempten_am.toml`); Liberty and LEF carry no comment of their
own that says so, since a header added here would differ from every rebuild.

The copies here come from build A of release 2.0 at commit `498ad15`
(runs/release_run_11.rst), copied as `make commit-views` does; build B of the
same commit, from another empty build folder, gave the same files byte for
byte. The LEF views are release 1.4's: neither level's outline or pins
changed.
