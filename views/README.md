# Hand-off views

The LEF, Liberty (ss, tt and ff) and SDC (func and shift) views of `am_bank`
and `kempten_am`, as integration takes them. They are generated files, and
none is edited by hand: `make handoff-views` builds them from the final
database of each level (`flow/handoff/`), and `make commit-views` copies them
here. The top's sign-off compares every rebuild with these copies (`rebuilt`
in `signoff/kempten_am_eco.toml`); Liberty and LEF carry no comment of their
own that says so, since a header added here would differ from every rebuild.

The copies here come from build B of release 1.4 at commit `4938b42`
(runs/release_run_09.rst), built beside the release run from another empty
build folder; the release run's sign-off compares its own rebuild with them.
