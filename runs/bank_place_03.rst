Bank placement: outline calibration
===================================

The bank outline is the scan netlist's area at 50%, times a growth factor for
what placement adds. The first value, 1.04, was a guess for repair buffers
alone. It left the placed bank at 52.9% (149,375 um2 of cells, taps and end
caps on a 529.92 x 533.12 um core), outside the 50% +- 2 target.

::

   Cell type report:                       Count       Area
     Fill cell                               392    1471.41
     Tap cell                               3762    4707.01
     Timing Repair Buffer                    813    7586.03
     Total                                 14623  149374.51

Diagnosis
---------

Taps and end caps alone are 4.6% of the scan area, and the timing-driven
placement's repair adds another 5 to 6%, so the factor was about 1.11. Run 03
used 1.11 and read 48.8%, because the larger core needed fewer repair buffers
(766 instead of 813). Run 04 used 1.09.

============================= ============= ============= =============
after placement               bank_place_02 bank_place_03 bank_place_04
============================= ============= ============= =============
growth factor                 1.04          1.11          1.09
core (um)                     529.92 x      547.40 x      542.80 x
                              533.12        549.44        544.00
utilization (%)               52.9          48.8          50.5
WNS (ns)                      +1.447        +1.394        +0.777
global route overflow         0             0             0
============================= ============= ============= =============

The factor stays at 1.09. Run 05 added the temporary scan data connections of
bank_place_05 and read 50.7% and +0.639 ns, with 3.2% more wire. The outline
follows any later change of the RTL's area, but the factor does not, so a
change of the budgets or of the repair settings must be checked against the
utilization again.
