Bank scan shift: zero-delay race in the clock tree
==================================================

The first shift simulation of the bank's four chains, on the netlist of the
globally routed bank, failed three chains out of four. A trace of the
netlist's SCD connections showed all four chains whole and of the listed
lengths (838, 838, 838 and 839 flops).

::

   chain 0: length 838, 905 bits compared, 451 wrong
   chain 1: length 838, 905 bits compared, 453 wrong
   chain 2: length 838, 905 bits compared, 431 wrong
   chain 3: length 839, 904 bits compared, 0 wrong
   BENCH FAIL 3 of 4 chains

Diagnosis
---------

The kit's models were compiled with ``-DUNIT_DELAY=`` (no delay). The netlist
has the clock tree, so a flop behind a deeper branch is clocked a few delta
cycles after its neighbour and takes the neighbour's new value, and a bit
skips a flop.

Fix
---

``-DUNIT_DELAY=#1``: every flop and latch of the models gets 1 ns of
clock-to-output, and the tree's buffers and gates stay at zero delay.

==================================== ============== ==============
netlist of 5_1_grt.odb               UNIT_DELAY=    UNIT_DELAY=#1
==================================== ============== ==============
chains passing                       1 of 4         4 of 4
damaged copy (one flop of chain 2    not run        chain 2 fails,
skipped by its SCD)                                 452 of 905 bits
==================================== ============== ==============

The damaged copy was made by hand in a scratch folder and is not kept.
