Release 1.0 of kempten-am
=========================

Release 1.0 is the design at the commit that carries this note: the RTL, the
constraints, the flow that builds both levels from the RTL, the sign-off
configuration, the project's own checks and the documents. Views and layouts
are built, not committed; ``make signoff`` builds them from a clean checkout,
and ``make handoff`` writes the views that chip integration takes.

Contents
--------

============================== ===============================================
Item                           Where
============================== ===============================================
RTL, ``ROADS`` = 64            ``rtl/``, frozen at ``c796797``, changed once
                               since in ``46335f0`` (core gate and the two
                               gates held open)
Testbench and model            ``tb/``, ``model/``
Constraints, both modes        ``constraints/``
Flow, both levels              ``flow/``, ``Makefile``
Sign-off configuration         ``signoff/``; the locked limits are copied
                               unchanged
Own checks and their self-test ``scripts/``, ``make check-selftest``
Hand-off views                 ``make handoff`` (Integration notes, Hand-off
                               views)
Specification                  Interface of kempten_am, kempten-am plan, bus
                               plan, integration notes, design review
============================== ===============================================

Release run
-----------

``make signoff`` was started from a clean clone for this release and did not
run to its end: the bank's final stage failed or undid its clock repair in
the attempts to keep the router's met3 patches, and the run was stopped before
the top (``runs/release_1_0.rst``). The figures of the release therefore come
from the working build, built stage by stage at 8 threads with the stage
scripts of the release:

============================ ============================= ====================
Run                          Verdict or figure             Record
============================ ============================= ====================
bank_signoff_12              am_bank SIGNOFF OPEN, 26      runs/bank_clock_03.rst
                             groups passed; open drc,
                             routing (met3 minimum area),
                             record
top_signoff_08               kempten_am SIGNOFF FAIL, 26   runs/top_tree_02.rst
                             groups passed; failed clocks
                             (port register skew), drc and
                             lvs (the bank inside it);
                             open levels, record
project_checks_04            flat timing, insertion delay, runs/project_checks_04.rst
                             floorplan figures and latency
                             pass; port register skews,
                             one bank budget and the idle
                             power ratio fail
============================ ============================= ====================

``signoff run --release`` on the same databases: am_bank gives SIGNOFF FAIL
with 26 groups passed, failing drc, routing (the met3 minimum area) and
record (build/signoff_release/am_bank); kempten_am gives SIGNOFF FAIL with 26 groups passed, failing drc and lvs (the
bank inside it), clocks (port register skew), levels and record
(build/signoff_release/kempten_am).

CI passed in a fresh clone at commit d037a1e, whose tests and CI flow are
those of the release, in 6.5 minutes.

Open at release
---------------

Every open item stands in ``signoff/pending`` with its figure and cause, and
the README lists them with the known weaknesses. In short:

- am_bank: the met3 minimum area on 481 nets after the final stage's
  rerouting, and its run record.
- kempten_am: the skew of its port registers about the mean arrival of its
  registers, the levels check (the bank is not signed off) and its record.
- Project checks: the skew between the top's and the banks' port registers,
  one bank budget (u_bank1 ``road_out[62]``), and the idle-to-full power
  ratio (0.231 against 0.15, two attempts of three).
- ``make signoff`` from a clean checkout, and the top's hand-off views on the
  final top.
