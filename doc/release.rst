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

``make signoff`` and ``make handoff`` ran in a clean clone at 8 threads
(``runs/release_run_02.rst``). The clone was moved forward while the run
went on, each time before the stages whose inputs the new commit changed,
and its last ``make signoff`` ran every step at commit 1efa2ec.

============================ ============================= ====================
Run                          Verdict or figure             Record
============================ ============================= ====================
bank_signoff_16              am_bank SIGNOFF PASS, 29      runs/release_run_02.rst
                             groups passed; --release
                             passes on the same bank
top_signoff_12               kempten_am SIGNOFF PASS, 31   runs/release_run_02.rst
                             groups passed
project_checks_08            flat timing, insertion delay, runs/release_run_02.rst
                             floorplan figures, latency
                             and scan shift pass; port
                             register skew top to bank,
                             one bank budget and the idle
                             power ratio fail
handoff_03                   every view of both levels     runs/release_run_02.rst
                             built and read back
============================ ============================= ====================

``signoff run --release`` was run on the bank (SIGNOFF PASS) and not on the
top.

CI (``.ci/run``, which runs ``make ci``) passed in a fresh clone with an empty
HOME at commit 7ae581e in 350 s; the commits after it change the top's ECO
script, the pending list and documents, none of which CI runs.

Open at release
---------------

Every open item stands in ``signoff/pending`` with its figure and cause, and
the README lists them with the known weaknesses. In short:

- The skew between the top's port registers and the banks' (0.974 ns at ss
  against the plan's 0.2 ns). The ECO moves registers one whole clock stage
  at a time. Sign-off's own port register skew passes at both levels.
- The u_bank1 ``road_out[54]`` output budget (-0.136 ns at ss), through the
  returns' parity check into the bitmap gate's enable. The fix is known
  (the valid bits alone), but the top synthesized from it did not close in
  this flow.
- The idle-to-full power ratio, 0.233 against 0.15 after three attempts.
  The best, 0.186, came from clock gates for the top's free registers on a
  layout that did not close.
