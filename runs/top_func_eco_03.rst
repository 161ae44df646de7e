Functional ECO: the golden copy's reset mark
============================================

Release 2.1 breaks the pair rule of the golden copy (interface note,
Concurrent requests). A core reset between the even word's frame (0x01) and
the odd word's frame clears the held even word, and the odd word is then
stored alone with 0x01, because ``pair`` needs ``held_valid`` and every odd
write is issued. The road word fails its check bits, and from the next pass
on the scrubber sends the road to the banks as unused. A reset that falls in
the odd frame's first ring cycle does the same, since the node sees the core
ready again before byte 8.

Fix
---

``eco/held_mark.patch`` adds the reset mark (interface note, Golden copy):
``u_config.held_mark_reg`` is set by the core reset and cleared by a held
even word, and an odd golden write while it is set is not issued and ends
with 0x07. The patch changes the next state of five start registers by
terms OR'd onto the old ones (the plan, Functional ECO), so the ECO keeps
every start cell and adds one OR gate in front of each changed D pin.

Tests before the layout
-----------------------

The bench's closing sweep of ``reset_transfer`` (``reset_pair``) holds the
road to both old or both new words and the odd frame's status to the
outcome, for a reset between the frames and for a reset falling in each
ring cycle from two before the odd frame to cycle 26. On ``rtl/`` (release
2.1) the bench fails, in a sign-off bench run (``--only bench``) with
``signoff/kempten_am.toml``:

::

    FAIL  bench        15 of 16 items passed, 39 s
    ERROR 1 (clk cycle 35626): frame a5002600bd4ded2a5600 returned status 01, expected 07
    ERROR 3 (clk cycle 37076): core reset between the frames of road 94: road reads 0000b5541157f8a9,
      expected the old pair 0001c5e01157f8a9 (new 0000b5546b1a4049, odd frame status 01)

On the patched copy (``signoff/kempten_am_eco.toml``, ``--only
lock,design,bench``, then ``mutants,coverage``): ``bench`` 16 of 16,
``coverage`` 3 of 3, ``mutants`` 2 of 2 with survivors 100 and 105, as in
release 2.1. ``reset_pair`` also passed with seeds 1 to 24 on the patched
RTL and failed with each of them on ``rtl/``. The model's tests
(``python3 -m pytest -q model``), the four-state check, the bad-parity test
at RTL and the mutant tests pass on the patched copy.

ECO runs
--------

The runs top_func_eco_03 to 07 (listed by their number below) each read release 2.1's final database, rebuilt from an empty folder at
``f0fd5c6`` (the release's commit), at 8 threads.

=== ====================================================== ================================
Run Result                                                 Change for the next run
=== ====================================================== ================================
03  stopped: ``no instance u_config.step[1]_reg``          the database keeps the netlist's
                                                           escapes on bus brackets
04  stopped: no inverter behind the synchronizer's NOR     the reset is taken active high
                                                           from the NOR's buffer tree
05  routed; slew 1.12 ns on the station's cut net, 0.77 ns the station's gates stand beside
    on ``u_config.gold_pair``; worst setup +0.051 ns       it, at size 2 for the cut net
06  routed; slew 0.80 ns on ``eco_mark_pair_second``       that gate at size 2
07  routed; no slew or capacitance violator                kept
=== ====================================================== ================================

Run top_func_eco_07 (``9_func_eco``, ``c2d2406``):

::

    core reset of am_config: net7645 of 18 tree nets, driver 31.4 um from the mark
    u_config.held_mark_reg joins scan_in[17]
    max displacement           14.9 u
    nets touched by the edits: 45
    [INFO ANT-0002] Found 0 net violations.

The ECO adds 16 gates, the register and three antenna diodes. Chain 17
grows from 566 to 567 flops. Timing on the ECO's own extraction
(``reports/9_func_eco_timing.txt``):

============================== =========== ===========
Figure                         8_metal_eco 9_func_eco
============================== =========== ===========
worst setup, ss                +0.076 ns   +0.052 ns
worst hold, ff                 +0.077 ns   +0.078 ns
least setup through new cells  n/a         +3.993 ns
least hold through new cells   n/a         +0.241 ns
============================== =========== ===========

The setup figure that moved is the candidate group gate's enable
(``u_cand.u_group_gate.u_cell/GATE``, from
``u_cand.u_find_a.g_rest[1].below_reg``). Every net on that path has the
same wire length in both databases, and the 0.026 ns come in small steps
along the path (``_08677_`` 0.465 to 0.477 ns), which points at coupling to
wires that the router moved nearby. It was not traced further.

Sign-off and project checks
---------------------------

On the same build, with the views renewed from it (``7a3fe2c``):

- ``signoff run signoff/am_bank.toml`` (bank_signoff_27): SIGNOFF PASS,
  29 groups, setup +0.070 ns, hold +0.037 ns, as in release 2.1. Its bench
  runs inside the patched top. Before ``signoff/am_bank.toml`` took the
  patched copy's design file, the same run failed ``bench``, ``gatesim``
  and ``mutants`` on ``reset_transfer``, since the bench's top was
  ``rtl/``.
- ``signoff run signoff/kempten_am_eco.toml`` (top_signoff_24): SIGNOFF
  PASS, 34 groups. ``frozen``: cells_added 17, removed, resized and moved 0,
  nets_rerouted 197. ``equiv`` 6 of 6, ``rtl`` 6 of 6, ``slack`` setup
  +0.052 ns, hold +0.078 ns, clock pin slew 147 ps at tt, port skew
  0.341 ns, ``mutants`` 100% and 90%, ``record`` 22 of 22.
- Project checks (project_checks_19): flat setup +0.052 ns, hold +0.337 ns
  at ss and +0.037 ns at ff; insertion 4.809 ns; SRAM read window +0.248 ns
  at ss and +0.629 ns at ff; bank budgets +0.226 ns; idle over workload
  0.131; latency 10 cycles, spread 0; scan shift on all 20 chains (chain 17:
  567 flops, 0 wrong bits); gate-enable check 0 findings; spare check and
  bad-parity test on the final netlists pass. ``clock-checks`` fails on the
  plan's port register skew alone (0.469 ns at ss), as in release 2.1.
- ``make handoff`` (handoff_11): both levels read back equal to their
  sign-off runs.
- ``make proofs`` on the patched RTL, at 2 threads beside the layout runs:
  every task passed but ``bank_row_mutants``, which stopped at the 3,600 s
  time-out. Run alone again with ``PROOF_TIMEOUT=5400``, both its tasks
  passed (2,758 s for the file):

  ::

      PROOF FAIL bank_row_mutants: stopped after the 3600 s time-out
      PROOF PASS config_gate_mutants:events_in_stuck (64 s for the file)
      PROOF PASS config_gate_mutants:group_enable_stuck (64 s for the file)
      PROOF PASS bank_row_mutants:write_valid_reset (2758 s for the file)
      PROOF PASS bank_row_mutants:write_valid_inverted (2758 s for the file)

The changed shapes between ``8_metal_eco.gds`` and ``9_func_eco.gds`` in
the window from 2,150 to 2,500 um by 650 to 1,100 um are drawn in
``runs/kempten_am_func_change_01.png`` (``scripts/change_picture.py``).

Build from an empty folder
--------------------------

Build C (release_run_13): a fresh clone at ``79f9403`` with an empty build
folder ran ``make signoff THREADS=8 SIDE_THREADS=4`` from 17:48 to 20:07,
beside the runs above.

::

    ok    bank-final            ok    top-func-eco          FAIL  signoff-top
    ok    top-eco               ok    handoff-views         FAIL  clock-checks
    ok    signoff-bank          ok    top-metal-eco         (every other step ok)

- Every database, DEF and netlist of both levels through ``9_func_eco``
  equals the build above byte for byte, the GDS by content and the SPEF but
  for its date line.
- ``signoff-top`` failed ``rebuilt`` alone (32 groups passed, ``lock`` not
  applicable), since ``79f9403`` held release 2.1's views. Its 12 hand-off
  views equal those committed at ``7a3fe2c``.
- ``clock-checks`` fails on the plan's port register skew (0.469 ns).
  Flat setup +0.052 ns and hold +0.337 ns at ss, +0.037 ns at ff, SRAM
  window +0.248 and +0.629 ns, bank budgets +0.226 ns, idle ratio 0.131,
  latency 10 cycles: as above. At ``79f9403`` the power check's bench still
  read ``rtl/``.
