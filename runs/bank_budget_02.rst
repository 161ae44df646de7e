Return budget of the east banks, second attempt
===============================================

The u_bank1 ``road_out[54]`` output missed its budget by 0.136 ns at ss
(project_checks_08): the top takes the east banks' returns through the
66-input parity check into the enable of the candidate's bitmap gate, whose
clock stands about 1.3 ns before the mean, and that path used 6.44 ns
outside the bank against the 6.30 ns that the bank's SDC gives every bus
output. The first attempt (release_run_02) changed the gate's enable in the
RTL, and the top synthesized from it did not close in the flow.

This attempt gave ``road_out`` and ``thru_out`` their own output budget of
7.30 ns outside (the bank keeps 4.80 ns, of which its return register and
pin buffer use about 2.4 ns; a west bank's ``road_out`` meets the east bank's
``thru_in``, whose 6.30 ns input budget stays, and 4.80 + 0.50 + 5.80 ns
stays within the 12.10 ns hop). The bank was built again from its floorplan
in a clone of commit ``08d1d7d`` with that SDC, 8 threads.

- The timing-driven placement saw the new slack on the return nets and
  placed the bank slightly differently (legalized HPWL 503,649 um against
  503,681 um in the release bank), so every later stage differed.
- The final stage's ECO round stopped in its detailed route with DRT-0352
  (input route guides are congested): the incremental global route of its
  38 touched nets reported overflow (GRT-0115), and the detailed router
  refuses guides that the global router marked congested, although the
  round asks for ``-allow_congestion``. Guides rewritten without the mark
  before ``detailed_route`` did not help, since the router takes them from
  the global router's own state.
- With ``-infinite_cap`` on that incremental route, and again after the
  round's antenna repair, the round routed to zero violations, but the bank
  it left missed hold by 0.116 ns, had a net with a 2.96 ns edge (slew limit
  1.5 ns) and a register leaf 0.51 ns after the mean (bank limit 0.3 ns).

The bank was not kept, and the SDC and flow changes were taken out again.
In the first trial of the ECO's second-round balance of the top's registers
at the bank pins (commit ``b66cbd4``, flat run on the flow's databases), the
u_bank1 return budget came out at +0.032 ns: the flat required time at
``road_out[54]`` stood 0.168 ns later than in project_checks_08. Which of
that round's edits gave it was not traced.
