Bank output budgets repaired at the top, third attempt
======================================================

The u_bank1 ``road_out[54]`` output missed its 6.30 ns output budget by
0.110 ns at ss in release 1.1 (project_checks_09). The path leaves the bank
at its return register and runs through the top's 66-input parity check into
the enable of the candidate's bitmap gate (``u_cand.u_bitmap_gate``), whose
clock pin stands 2.873 ns after the source, about 1.57 ns before the mean
clock arrival at u_bank1's registers (4.448 ns). Read on release 1.1's
ECO database with the flat session's setup at ss, the top's part of the path
was 4.274 ns from the bank pin to the gate's enable, with a buf_2
(``place5767``) driving the parity bit's four loads at a 0.48 ns edge. The
top's own runs time that path from the bank's real output delay, about
3.3 ns before the budget edge, and saw +3.2 ns of slack, so nothing in the
flow had reason to speed it up.

Change (commit ``7f3b05b``; ``cde4e50`` moves the table reader into
``flow/common/eco_round.tcl`` with no change of behaviour): the bank's port
latency step also writes ``am_bank_port_budget.tsv``, the latest arrival within
each output's budget at the pin's driver, counted from the bank's clock pin
(8.377 ns for every bus output at ss on the release bank). The ECO's second
round gives every bank output with a top load that arrival as an assigned
delay at ss, repairs setup to 0.15 ns of slack, and removes the assigned
delays before the rest of the round (``flow/kempten_am/port_budget.tcl``).

Trial on release 1.1's ECO database
-----------------------------------

A session that read ``7_eco.odb`` and its SPEF from the release 1.1 build
(``release_run_03``) at 4 threads, with ``port_budget.tcl`` as committed
in ``7f3b05b`` but not yet committed (run top_budget_repair_01), with the budget edges assigned, found the
worst bank output at -0.090 ns (u_bank1 ``road_out[54]``; the flat check
had -0.110 ns, so this view reads 0.02 ns later than the flat run).
``repair_timing -setup -setup_margin 0.15`` resized five gates and swapped the
pins of two, and the worst bank output came to +0.198 ns. Without an
incremental global route in the session, the repair's rebuffering crashed in
``GlobalRouter::getPinGridPositions`` (signal 11); the ECO's second round
always runs after ``global_route -start_incremental``.

Run
---

The release 1.1 build copied into a clone of ``7f3b05b`` and ``make top-eco
THREADS=8``: only the bank's port latency step and the top's ECO and what
follows them ran again. Then ``make signoff-top THREADS=4``, ``make top-scan
THREADS=4`` and ``make -k project-checks THREADS=4``, 2026-12-26 03:17 to 04:09.

- top_eco_14: before the repair the worst bank output stood at -0.137 ns
  against its budget edge; the repair resized five gates (among them
  ``place5767`` buf_2 to buf_6 and ``place5713`` buf_4 to buf_6) and swapped
  the pins of two, giving +0.154 ns; after the ECO's last extraction
  +0.199 ns (u_bank1 ``road_out[62]``). Setup +0.169 ns, hold +0.057 ns.
  The repair printed RSZ-0075 (``makeBufferedNet failed``) for five bank
  output pins: it does not buffer a macro's output, and sized the gates
  behind it instead.
- top_signoff_14: SIGNOFF PASS, 31 groups; setup +0.169 ns, hold +0.071 ns,
  port register skew 0.387 ns, IR drop 0.346%.
- project_checks_10: bank budgets pass, worst margins u_bank1 +0.183 ns
  (``road_out[62]``), u_bank3 +0.185 ns (``thru_out[62]``), u_bank0 and
  u_bank2 +0.416 ns. Flat timing passes (setup +0.169 ns, hold +0.260 ns at
  ss and +0.047 ns at ff), insertion delay 5.356 ns, floorplan figures and
  latency (10 cycles in every bank) pass; the top-to-bank port register skew
  (0.649 ns at ss) and the idle ratio (0.233, 13.80 / 59.20 mW) fail as in
  release 1.1; bank to bank 0.215 ns.

Excerpt of ``make bank-budgets``:

::

    ss_100C_1v60   u_bank0      0.416 threshold[2]        0.885 hit_in[7]        186
    ss_100C_1v60   u_bank1      0.183 road_out[62]        0.272 road_out[5]      52
    ss_100C_1v60   u_bank2      0.416 threshold[2]        0.886 hit_in[7]        186
    ss_100C_1v60   u_bank3      0.185 thru_out[62]        0.303 thru_out[7]      52
    ff_n40C_1v95   u_bank0      2.065 threshold[2]        0.517 scan_out[3]      186
    ff_n40C_1v95   u_bank1      2.370 threshold[0]        0.185 road_out[4]      52
    ff_n40C_1v95   u_bank2      2.065 threshold[2]        0.541 hit_in[7]        186
    ff_n40C_1v95   u_bank3      2.277 threshold[2]        0.189 thru_out[7]      52
    bank_budgets: passed

The release run at ``cde4e50`` (runs/release_run_04.rst) gave the same
figures from a clean checkout, but for one wire of the ECO's routing and the
flat hold of the reset and threshold bus (+0.863 ns there).
