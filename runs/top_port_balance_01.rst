Top registers at the bank pins against the banks' port registers
================================================================

Third attempt at the plan's 0.2 ns window between a top register at a bank
pin and the bank's port registers behind that pin, after the balance against
the mean of the bank registers (project_checks_04) and against the mean of
the top's registers (project_checks_08, 0.974 ns at ss). The ECO's second
round now balances those registers against the banks' own port registers on
the routed and extracted layout (``flow/kempten_am/port_balance.tcl``, the
kempten-am plan, Top tree and balance).

Both trials ran in a clone that held a copy of the release run's build
folder (runs/release_run_02.rst), so the bank and the top's stages up to
``6_final`` were the release run's, and only the bank's new latency table
and the top's ECO were made again (8 threads). The flat run read the views
that ``make flat-timing`` writes from the flow's databases, not sign-off's.

Trial 1, run top_port_balance_01 (before commit ``b66cbd4``; one pass over the
leaves, no third round):

- The balance measured 114 of the 363 top registers at bank pins more than
  0.17 ns off their window (worst 1.141 ns) and left 48 (worst 0.619 ns).
- Flat run: top to bank 0.557 ns at ss and 0.287 ns at ff (worst
  ``hit_bus[38]_reg``), east banks 0.287 ns; bank to bank 0.214 ns
  (unchanged, the banks' own tree); u_bank1 return budget +0.032 ns; setup
  +0.176 ns, hold +0.263 ns at ss and +0.047 ns at ff.
- The ECO's own report showed a scan link from ``u_scrub.bus_pattern[22]``
  to ``cfg_gold_addr0[4]`` 0.062 ns short of hold at ff: the balance had
  moved the scrubber bus registers earlier, and its hold repair ran before
  the new clock wires were routed.

Trial 2, run top_port_balance_02 (commit ``b66cbd4``; two passes over the
leaves, third round for hold):

- 43 registers left over the limit (worst 0.632 ns); hold after the second
  round -0.064 ns, repaired by the third round to +0.051 ns; setup +0.180 ns.
- Sign-off of the top: SIGNOFF FAIL, 30 groups passed, electrical failed on
  two pins of the new buffers, ``eco_port_balance_0_cell/A`` at 0.773 ns and
  ``eco_port_balance_4_cell/X`` at 0.768 ns at ss (limit 0.75 ns), whose
  estimated wires had read well inside the limit.
- Flat run: top to bank 0.702 ns at ss and 0.316 ns at ff (worst
  ``hit_bus[18]_reg``), east banks 0.206 ns at ss and 0.155 ns at ff;
  u_bank1 return budget -0.037 ns; insertion delay 5.349 ns (5.649 ns in
  project_checks_08); setup +0.180 ns, hold +0.257 ns at ss and +0.047 ns at
  ff.

What limits it. The hit bus registers stand under the hit unit's superstrip
gate, next to the west banks' ``hit_in`` pins, up to about 1 mm from the
gate. From the gate's output a clock needs a long-wire buffer and a leaf
buffer to reach them, which puts them 0.3 to 0.7 ns after the bank registers
that they meet, and no tap below the gate is earlier. Moving the gate itself
up the free tree found no trial that cut the deviation. The trials' delays
on new wires are estimates from the half-perimeter; once routed, some came
out 0.1 to 0.3 ns later. The u_bank1 return budget moves with the
candidate's bitmap branch by tens of ps from one trial to the next (+0.032
and -0.037 ns).

After trial 2 the new buffers' pins are held within 0.5 ns of slew in the
trials, and the third round repairs slew and capacitance as well as hold
(commit ``9719926``). The release run at that commit (top_eco_13,
project_checks_09, runs/release_run_03.rst) left 46 registers over the
limit in the ECO and gave 0.649 ns at ss and 0.301 ns at ff top to bank,
-0.110 ns on the u_bank1 return budget and 5.356 ns of insertion delay;
sign-off passed.
