Bank sign-off 02: setup margin and repair after antenna diodes
==============================================================

The second routed bank was built with the fixes of bank_signoff_01: setup
repaired with a 0.5 ns margin at the tree and global-route stages, and slew and
capacitance repaired once more after the global-route antenna repair, with 50%
margin. The global-route repair found 739 slew and 97 capacitance violations
against the margins and resized or buffered them. The final stage's antenna
loop took two rounds (113 diodes, then 4) and routed clean.

::

   PASS  slack        30 of 30 items passed
   PASS  bench        4 of 4 items passed
   FAIL  electrical   slew/func/ss_100C_1v60: 4 pins over; worst _07597_/A 1.912 ns (at most 1.5)
                      capacitance/func/ss_100C_1v60: 1 pins over; worst place1178/X 254.5 fF (at most 198.7)
   FAIL  clocks       slew/func/tt_025C_1v80: 169.76 ps (at most 150), g_road[7].u_road.pattern[31]_reg/CLK; 8 of 3353 pins over
   FAIL  mutants      all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)

Diagnosis
---------

- Setup now passes at every corner. The through gate's enable, -0.405 ns in
  bank_signoff_01, meets with the extra repair.
- The electrical misses are one net. A ``buf_2`` placed by global placement
  drives three gates over a 165 by 106 um box, and the routed net reads
  254 fF, two and a half times what the repair saw.
- The clock slew misses are at one leaf buffer. It drives eight pattern flops
  of road 7 that stand 90 um away, and one more that stands 135 um away. The
  tree builder's cluster limits did not keep that flop off the leaf.
- The surviving mutants are in the match and write logic. They are the bench's
  to catch and have nothing to do with the layout.
- The bench, gate simulation and power now run, because the SRAMs are named
  in the bank's configuration. IR drop is 0.012% at 2.64 mW.

Fix
---

After the tree is balanced, a flop that lies over 60 um from its leaf buffer
moves to the nearest leaf of the same tree, if that leaf is at most half as far.
All leaves of a tree stand at the same depth. On the third build this moved 22
flops. The single heavy net is left to the next run's routing.

================================ =============== ===============
sign-off figure                  bank_signoff_01 bank_signoff_02
================================ =============== ===============
setup slack, ss (ns)             -0.405          +0.092
hold slack, ff (ns)              +0.047          +0.073
clock latency, ss (ns)           3.00            2.93
clock skew (ns)                  0.41            0.38
port skew (ns)                   0.24            0.21
clock slew, tt (ps)              191             170
pins over slew, ss               235             4
cell area (um2)                  164,116         170,262
utilisation (%)                  57.2            59.3
wire length (um)                 777,485         789,156
power (mW), IR drop (%)          not run         2.64, 0.012
drc, lvs                         pass, pass      pass, pass
================================ =============== ===============
