Probe: clones of the superstrip gate beside the hit bus registers
=================================================================

The top-to-bank port register skew stays at 0.649 ns at ss after three
attempts (``signoff/pending``): the hit bus registers, which drive the west
banks' ``hit_in``, stand 4.99 to 5.28 ns after the source (late arrival at
ss) against 4.38 to 4.59 ns for the banks' port registers. They hang below
``u_hit.u_superstrip_gate`` in seven groups 700 to 950 um (Manhattan) from
the gate, each reached through a buffer beside the gate and a leaf buffer
beside the group.

This probe asked how far a clone of the gate beside each group would take
them, with the clone's clock taken from the free tree nearby. It was a
scratch session on the release 1.2 ECO database (``7_eco.odb`` and its SPEF
from runs/release_run_04.rst), 4 threads; nothing was routed and nothing of
it is kept in the flow.

For each group: the free clock buffers (no gate above them) within 250 um of
the group's centre were listed with the clock arrival at their input and
output; the net whose arrival stood nearest 3.95 ns was taken as the tap; a
``sdlclkp_4`` was placed at the centre with its clock on the tap, its enable
and test enable on the gate's own nets, and the group's clock pins moved
onto its output, whose wire was estimated at 40 um.

===================================== ========= ============ ================
Group (leaf)                          Registers Before (ns)  With a clone (ns)
===================================== ========= ============ ================
``eco_clock_leaf_98982`` (170, 698)   4         5.279-5.283  5.121
``eco_port_balance_8`` (1038, 715)    15        5.099-5.100  4.429
``eco_port_balance_16`` (341, 1700)   7         4.996-4.997  no free tap
``eco_clock_leaf_78980`` (824, 1700)  7         5.054        no free tap
``eco_port_balance_17`` (47, 709)     5         5.076-5.077  5.128
``eco_port_balance_18`` (301, 688)    3         5.025        5.419
``eco_port_balance_19`` (248, 657)    1         5.000        5.098
===================================== ========= ============ ================

Only the group near the banks (x = 1038 um) came into the banks' window. In
the west, beside the map columns, the free tree's buffers stand 4.76 ns or
later at their input, so a clone there is no earlier than the gated tree
that it replaces; two groups had no free buffer within 250 um. The clone's
enable kept +8.666 ns of setup and +0.367 ns of hold; the worst hold of the
design fell from +0.071 to +0.013 ns with no repair.

What it shows: the hit bus skew is bounded by the top's free tree in the
west, which reaches the map region about 0.3 ns after the banks' port
registers. Keeping for each group the earlier of its present clock and a
clone's, the latest group would move from 5.279 to 5.121 ns, which takes the
worst pair from 0.649 to about 0.5 ns (estimated, not routed); closing it
would take an early branch of the free tree into the west region, of its
own, which the tree stage does not build today.
