Tests of release 2.0's untested cases
=====================================

Release 2.0 listed four cases that no test reached: mutant 100, a mutant of
the pass gate's reset term, bank returns with bad parity, and two proofs
that stopped in Yosys. Each now has a test of its own, run by make and seen
to fail on its bad input. The lines below come from CI at ``f2223f4``
(``.ci/run`` with an empty HOME, 7 minutes), from ``make signoff`` on build I
of release run 12 (``ce723c5``), and from ``make proofs`` at ``7884699``'s
files.

Mutant 100
----------

The mutant resets the scrubber's slot to 6 instead of 7, so every slot ends
one cycle later. Counters and write-backs show the shift only through ring
reads, which cannot resolve one cycle. The hit gate opens on a crossing
boundary after the scrubber's first pass and an eight-cycle drain, so where
that drain ends on a boundary the mutant opens the gate one crossing later.
``scrub_phase`` (``tests/mutants/reset_tests_tb.sv``) loads one road,
sweeps the ``run`` write over nine ring cycles with a core reset before
each, and checks that the first candidate leaves in a crossing numbered 0
modulo 4. A proof was not needed.

::

    TEST PASS scrub_phase: first candidates of crossings 8 8 12 12 12 12 16 16 16 for nine run write times
    TEST FAIL scrub_phase: first candidate of crossing 9 at cycle 2177, expected a crossing of 0 modulo 4

Pass gate's reset term
----------------------

``gate_reset`` opens the hit gate, clears ``run``, resets the core for nine
cycles and reads ``STATUS``.

::

    TEST PASS gate_reset: STATUS 00000000 after the core reset
    TEST FAIL gate_reset: STATUS 00000002 after the core reset, expected the gate shut and run clear

``make mutant-tests`` applies each patch of ``tests/mutants`` to a copy of
``rtl/`` (``patch --fuzz=0``), runs both tests on ``rtl/`` and each on its
own mutant, and requires the failing line there:

::

    MUTANT TESTS PASS: both tests pass on rtl/ and fail on their mutants

Bad-parity returns
------------------

``make parity`` forces one bank's ``road_out`` pins for one cycle in its
return cycle: odd parity with valid set or clear, in one bank and in all
four in one crossing, 17 cases in all. It reads ``PARITY_ERRORS`` and
``DROPPED_ROADS`` over the ring after each crossing and checks every
candidate against the interface note.

::

    case 2 P, bank 0 valid set: crossing 3, candidates 73 137, PARITY_ERRORS 1 (expected 1), DROPPED_ROADS 3 (expected 3)
    case 13 P, all banks valid set: crossing 224, candidates -1 -1, PARITY_ERRORS 15 (expected 15), DROPPED_ROADS 10 (expected 10)
    PARITY PASS 17 cases, clk cycle 21645                 (RTL, CI)
    PARITY PASS 17 cases, clk cycle 21737                 (final netlists of both levels, build I)
    PARITY ERROR 1 (clk cycle 19513): P, no force: PARITY_ERRORS 0, expected 1          (+selftest=count)
    PARITY ERROR 1 (clk cycle 19525): candidate 03095a09121b, expected road 73 of crossing 3   (+selftest=even)
    PARITY SELFTEST PASS

The RTL agreed with the interface note in every case. The note gave only
the register's one line, so the rule that the test checks is now written
there (Registers): a bad return counts once whatever its valid bit, and its
road bits give no candidate and no dropped road.

Proofs
------

``phase_error`` and ``dropped_roads`` have reset synchronously since
release 1.4, and the old harnesses tied an asynchronous load on flops that no
longer had one, which crashed Yosys. Each harness now checks that the flop
exists and takes the unreset copy's D from its input. ``make proofs`` runs
every harness and fails on a crash, a time-out (one hour a file) or any
status but PASS:

::

    PROOF PASS bank_mutants:local_valid_stuck (907 s for the file)
    PROOF PASS bank_row_mutants:write_valid_inverted (1464 s for the file)
    PROOF PASS config_gate_mutants:group_enable_stuck (67 s for the file)
    PROOF PASS dropped_roads_reset (67 s for the file)
    PROOF PASS hit_gate_mutants (24 s for the file)
    PROOF PASS phase_error_reset (1 s for the file)

All eleven tasks passed, about 42 minutes at 2 threads. The self-test, in
CI, fails on a harness whose mutant holds ``phase_error`` at 1 and on a
5 s time-out:

::

    PROOF FAIL phase_error_stuck: status FAIL
    PROOF FAIL dropped_roads_reset: stopped after the 5 s time-out
    PROOF FAIL dropped_roads_reset: status missing
    PROOFS SELFTEST PASS

What was not run
----------------

- The mutant tests run at RTL only, not on the netlists.
- Sign-off's own mutant run still lists mutant 100 as survived, since its
  bench is the locked one.
- ``make proofs`` is not part of CI or ``make signoff``.
