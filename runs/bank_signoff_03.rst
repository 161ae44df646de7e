Bank sign-off 03: leaf assignment
=================================

The third build moved 22 flops to a nearer leaf buffer of their own tree
after the tree was balanced (bank_signoff_02). Everything of the layout now
passes except the clock slew at the typical corner. Its worst pin did not
improve, and more pins now miss.

::

   FAIL  clocks       slew/func/tt_025C_1v80: 168.32 ps (at most 150), g_road[3].u_road.pattern[30]_reg/CLK; 21 of 3353 pins over
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   FAIL  mutants      all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   N/A   record       17 figures were written to runs/signoff.csv, not compared

Diagnosis
---------

The outlying flops were not the cause. The tree builder leaves each leaf
buffer at its branch point of the H-tree, and in the gated trees that point
can lie 100 to 160 um from the leaf's flops. The long leaf wire's resistance
sets the slew at the far flops, which the placement estimate did not show:
146 ps at the slow corner there, against 168 to 191 ps at the typical corner
once extracted. The one heavy data net of bank_signoff_02 routed short this
time, and no net is over its slew or capacitance limit.

Fix
---

For the next build, each leaf buffer moves to the centre of the flops it
drives before legalization. The long wire is then the branch wire, which has a
single load.

================================ =============== ===============
sign-off figure                  bank_signoff_02 bank_signoff_03
================================ =============== ===============
setup slack, ss (ns)             +0.092          +0.159
hold slack, ff (ns)              +0.073          +0.080
clock latency, ss (ns)           2.93            2.91
clock skew (ns)                  0.38            0.39
port skew (ns)                   0.21            0.22
clock slew, tt (ps)              170 (8 pins)    168 (21 pins)
pins over slew or cap, ss        5               0
cell area (um2)                  170,262         169,768
utilisation (%)                  59.3            59.2
wire length (um)                 789,156         785,476
power (mW), IR drop (%)          2.64, 0.012     2.63, 0.012
drc, lvs, antenna, routing       pass            pass
================================ =============== ===============

The scan shift simulation passes on this netlist, and the abstract views were
written from it.
