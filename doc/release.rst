Release 1.1 of kempten-am
=========================

Release 1.1 is the design at the commit that carries this note: the RTL, the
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

Release 1.1
-----------

Release 1.1 keeps release 1.0's RTL, constraints, bank and top up to the
top's final stage, all identical, and changes the top's ECO stage:

- The bank's final database gives the clock latency of the port registers
  behind each bank pin (``am_bank_port_latency.tsv``), and the ECO's second
  round balances the top's registers at the bank pins against those
  registers on the routed and extracted layout (the kempten-am plan, Top
  tree and balance). A third round repairs slew, capacitance and hold on the
  routed result.
- The top-to-bank port register skew fell from 0.974 to 0.649 ns at ss and
  the flat insertion delay from 5.649 to 5.356 ns.

Release run
-----------

``make signoff`` and ``make handoff`` ran in a clean clone at 8 threads at
commit 9719926 (``runs/release_run_03.rst``). Every step of the second start
ran at that commit; the first start, at b66cbd4, was stopped after the
bank's final stage.

============================ ============================= ====================
Run                          Verdict or figure             Record
============================ ============================= ====================
bank_signoff_17              am_bank SIGNOFF PASS, 29      runs/release_run_03.rst
                             groups passed
top_signoff_13               kempten_am SIGNOFF PASS, 31   runs/release_run_03.rst
                             groups passed
top_release_bars_02          ``signoff run --release`` on  runs/top_release_bars_02.rst
                             both levels
project_checks_09            flat timing, insertion delay, runs/release_run_03.rst
                             floorplan figures, latency
                             and scan shift pass; port
                             register skew top to bank and
                             bank to bank, one bank budget
                             and the idle power ratio fail
handoff_04                   every view of both levels     runs/release_run_03.rst
                             built and read back
============================ ============================= ====================

CI (``.ci/run``, which runs ``make ci``) passed in a fresh clone with an empty
HOME at commit 9719926 in 385 s; the commits after it change documents, run
records and the pending list, none of which CI runs.

Open at release
---------------

Every open item stands in ``signoff/pending`` with its figure, its attempts
and what limits it, and the README lists them with the known weaknesses. In
short:

- The skew between the top's registers at the bank pins and the banks' port
  registers, 0.649 ns at ss against the plan's 0.2 ns, after three attempts.
  The hit bus registers stand about 1 mm below the superstrip gate, and the
  two buffers that reach them put them 0.3 to 0.7 ns late. The banks' port
  registers of two banks stand 0.215 ns apart, the spread of the bank's own
  port registers. Sign-off's own port register skew passes at both levels.
- The u_bank1 ``road_out[54]`` output budget, -0.110 ns at ss, through the
  returns' parity check into the bitmap gate's enable, after two attempts
  (the valid bits alone in the enable; a return budget of its own, with
  which the bank did not close in its flow).
- The idle-to-full power ratio, 0.233 against 0.15 after three attempts.
  The best, 0.186, came from clock gates for the top's free registers on a
  layout that did not close.

Release 1.0
-----------

Release 1.0 was the design at commit 1efa2ec, whose release run
(``runs/release_run_02.rst``) gave SIGNOFF PASS at both levels (bank_signoff_16,
top_signoff_12), ``signoff run --release`` on the bank, and project checks
that missed the port register skew top to bank (0.974 ns), the u_bank1
``road_out[54]`` budget (-0.136 ns) and the idle ratio (0.233)
(project_checks_08). ``signoff run --release`` on its top was run later, on
the release run's build, and passed (``runs/top_release_bars_01.rst``).
