# Hand-off views

The LEF, Liberty (ss, tt and ff) and SDC (func and shift) views of `am_bank`
and `kempten_am`, as integration takes them, will stand here. They are
generated files: `make handoff-views` builds them from the final database of
each level, and `make commit-views` copies them here. The top's sign-off
compares every rebuild with these copies (`rebuilt` in
`signoff/kempten_am_eco.toml`).

None is committed yet: they are to be copied from the clean release run of
release 1.4, which has not finished.
