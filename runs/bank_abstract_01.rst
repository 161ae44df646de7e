Bank timing view: bus pins
==========================

The first timing views of the placed bank could not be linked at the top. The
top's own early sign-off run stopped while reading them.

::

   [WARNING ORD-2001] LEF macro am_bank pin wr_out\[44\] missing from liberty cell.
   Signal 11 received

The Liberty view listed each bit as a pin of its own, with the database's escaped
name (``pin("hit_out\[0\]")``), while the LEF and the top's netlist use the bus
bit ``hit_out[0]``.

Diagnosis
---------

Synthesis split every port into single bits (``splitnets -ports``), so the
bank's netlist declared 414 scalar ports with names that contain brackets. The
database and the model writer kept those names as written, and the model had no
bus for the top's connection ``.hit_out({...})`` to bind to.

Fix
---

Synthesis keeps the ports as vectors and splits only the internal nets. The
model writer now emits bus types and bus groups (11 buses) with plain bit names,
and the top's netlist links against the views with no missing pin.

========================================= ================ ================
                                          before           after
========================================= ================ ================
bank ports in the netlist                 414 scalars      16 ports, 11 buses
escaped names in am_bank_ss_100C_1v60.lib 414              0
top link with am_bank.lef and the view    ORD-2001, crash  clean
bank WNS after placement (ns)             +1.187           +1.187
========================================= ================ ================

The placement itself did not change. The views come from the placed bank with
ideal clocks, so they carry no clock insertion delay until the bank has its tree.
