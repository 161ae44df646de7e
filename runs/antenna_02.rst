Antenna rule at the bank pins
=============================

The first layout with the balanced bank ports (``535915a``) broke the kit's
antenna rule in the top's streamed GDS on one net, ``u_scrub.bus_pattern[5]``,
routed into ``u_bank3``'s ``wr_in[5]`` and on to the bank's hold buffer
``hold2228/A``: 417.1 on met3 against 400 (side area 52.56 um2 over
0.126 um2 of gate). The router's check and sign-off's ``antenna`` passed.
This record gives the cause, the change and the figures of the builds of
release run 15.

Cause
-----

The router sees a bank through its abstract, which OpenROAD writes without
antenna values. The flow's copy gave every bank input a flat 0.06 um2 of
gate area, and nothing for the bank's own metal between the pin and its
gates. In the streamed layout that metal and the top's wire form one
cluster at each layer: the top's check judged the top's met3 alone, the
kit's rule judges both. The installed router does not read
``ANTENNAPARTIALMETALSIDEAREA`` on a macro pin (a trial copy of the cell
LEF that gave the hold buffer's input 1,000 um2 of it left
``check_antennas`` on the bank at 0 violations), so the bank's metal cannot
be carried as such.

Change
------

``flow/kempten_am/bank_pin_antenna.tcl`` writes the top's copy of the bank
abstract from the database that the abstract was written from. Each input
pin gets the gate area that leaves the top's wires the part of the rule that
the bank's metal has not used: G (1 - max over layers of A / (G R)), with G
the kit's gate area of every cell input on the pin's net inside the bank
(diodes apart), A the net's area on the layer inside the bank (side area on
a metal, drawn area on a cut) and R the layer's ratio without a diode. All
of the net's metal on a layer counts, which can only make the top's share
smaller. The value is never below a tenth of G, and pins at that floor are
listed. The table beside the copy (``am_bank_pin_antenna.tsv``) gives G, the
diffusion of the bank's diodes on the net, the worst layer and its share.

The first form of the change (``94e9286``) credited the bank's own diodes on
the net, through their diffusion in the pin's ``ANTENNADIFFAREA`` and a
ratio taken at it. Build A was laid out with it:

=====================================  ==========================================
``make antenna-gds``, build A          Result
=====================================  ==========================================
Bank                                   0 nets over; nearest 0.824 of the limit
Top as drawn, and with pins merged     1 net over: ``u_scrub.bus_pattern[5]`` into
                                       ``u_bank3/hold2228/A``, met3, 855.1 against
                                       400 (side area 107.74 um2, gate 0.126 um2,
                                       no diffusion in the cluster)
=====================================  ==========================================

The bank's ``wr_in[5]`` carries two diodes (0.8694 um2), so the copy gave
the pin 0.1069 um2 with that diffusion, and the top's check allowed the top
up to about 315 um2 of met3 on it. Neither diode lies in the hold buffer's
met3 cluster: the bank's repair put them beside the gates that its own
check found over, which need not be the gates behind the pin. The second
form (``7835568``) counts no bank diode. With it 31 of the bank's 178
inputs stand at the floor, ``wr_in[5]`` among them (0.0126 um2).

Build C was laid out with the second form, on the same bank: ``make
antenna-gds`` read 0 nets over at both levels, as drawn and with pins
merged (antenna_gds_04); among the clusters with diffusion the nearest
stood at 0.824 of its limit in the bank and 0.882 in the top. Its top
carries 5,288 diode instances, build A's 3,650 (release run 15).

Open
----

A pin at the floor leaves the top 40 G of side area on a layer without a
diode; where the bank's own cluster behind the pin stands above 360 G, the
streamed layout could still break the rule there. The whole net's metal is
an upper bound of that cluster, not the cluster itself, and only
``make antenna-gds`` measures it.
