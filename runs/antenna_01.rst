Antenna rule on the streamed layouts
====================================

Release 2.2 passed sign-off's antenna check and the router's
``check_antennas`` at both levels, yet measured on the streamed GDS its bank
broke the kit's side-area ratio on 6 nets and its top on 25. This record
gives the cause, the changes of release 2.3 and the figures of both builds.

Cause
-----

The kit's cell LEF gives the DIODE pin of ``sky130_fd_sc_hd__diode_2``
0.4347 um2 of gate area (``ANTENNAGATEAREA``) beside its 0.4347 um2 of
diffusion. ``check_antennas`` and ``repair_antennas`` add that to the gate
area of every net that a diode joins, so each inserted diode lowered the
computed ratio as if a gate had been added, and the repair stopped on nets
that still broke the rule. A diode is a junction with no gate; in the GDS it
only raises the limit through its diffusion. Sign-off's antenna check reads
the final database, whose masters came from the same LEF, so it passed too.

Release 2.2's bank, rebuilt from an empty folder at ``2d33efe``, read by
``check_antennas`` with the kit's LEF and with a copy whose diode has
diffusion only:

=====================================================  =====  =========  ====================  =====
Net (gate pin)                                         Metal  Kit's LEF  Diffusion-only diode  Limit
=====================================================  =====  =========  ====================  =====
``net408`` (``place408/A``)                            met3   602        3892                  2948
``net1423`` (``hold2550/A``)                           met3   957        3573                  2774
``net406`` (``place875/A``)                            met3   411        3783                  3122
``net2527`` (``_08091_/B``)                            met3   747        3323                  2774
``road_load`` (``u_road_gate.u_cell/GATE``)            met4   979        3657                  3130
``net879`` (``pattern_in[24]_reg/D``)                  met3   268        3927                  3469
=====================================================  =====  =========  ====================  =====

With the copy, the rebuilt bank shows 9 violations, the six above among them,
and the rebuilt top's ``6_final`` 50.

Changes
-------

- The flow reads ``build/cells/sky130_fd_sc_hd.lef``, a copy of the kit's
  cell LEF made by the Makefile without ``ANTENNAGATEAREA`` in antenna cell
  macros; the rule checks that exactly one line was dropped. Every stage of
  both levels has the copy among its inputs, so both layouts were rebuilt
  from the floorplan. Every other input pin of the kit's cells has an
  antenna gate area; the SRAM and bank LEF copies give each input 0.06 um2,
  as in release 2.2.
- Antenna rounds after detailed routing: up to four in the top's route, the
  ECO routing and the bank's final stage (two or three before), since a net
  that needs more diffusion than one round gives takes another.
- Top global route: the repair legalizes its diodes and put one inside a
  tie cell's padding (DPL-0033); the diodes are legalized again with every
  other cell locked.
- Bank final stage: with the copy, the first rebuilt bank missed setup by
  0.079 ns (``hit_in[15]`` to the hit gate) and port skew by 0.010 ns. A
  leaf whose registers all stand 0.25 ns before the mean gets a buffer one
  size smaller, and the ECO rounds repair setup by sizing alone.
- Metal-only change: the tie net of spare group 18 now has no diode, and
  routed with the spare clock buffer's input alone (0.213 um2) the trunk
  broke the met4 ratio (4880 against 3872). The group's first spare
  inverter (0.495 um2) joins the trunk with its output open and is listed as
  used (``8_metal_eco.spares``).
- ``make antenna-gds`` measures the rule on the streamed GDS of the bank and
  of the top, with the transistors and metal inside the SRAMs and bank
  instances (``scripts/antenna_gds.py``, KLayout's netlist extractor, one
  extraction per metal with the metals up to it, so that a driver or diode
  counts only from the metal that joins it). It is a step of ``make
  signoff``, and its self-test, on small layouts placed and wired at run time
  from the kit's cells, runs in CI and fails on a long met3 wire.

Results
-------

Build of release 2.3 (bank and top from the floorplan at ``a0830b1``, the
metal-only change and the functional ECO again at ``2c39920``):

======================  ==========================  ==========================
                        Release 2.2 (``2d33efe``,   Release 2.3
                        rebuilt; antenna_gds_01)    (antenna_gds_02)
======================  ==========================  ==========================
Bank, GDS check         9 nets over the limit       0 (nearest 0.841 of it)
Top, GDS check          70 clusters on 68 nets: 32  0 (nearest 0.841, top
                        top nets, 9 bank nets in    level 0.838)
                        each of the four instances
``check_antennas``      0 with the kit's LEF        0 with the copy, both levels
Diode cells             bank 1,272, top 2,750       bank 1,940, top 4,411
======================  ==========================  ==========================

The 12 top nets listed with release 2.2's fault are among the 32 that the
check finds on the rebuilt release 2.2 top (run ``antenna_gds_01``); the
figures are those of the check, 0.2 to 1.8% below the listed ones.

Release run 14 (``make signoff`` at 8 threads on this build at
``8d578d4``) ran ``make antenna-gds`` as one of its steps:

::

    ANTENNA GDS am_bank PASS: 0 violations on 0 nets, 69 s
    ANTENNA GDS kempten_am PASS: 0 violations on 0 nets, 524 s
    ANTENNA GDS kempten_am_pins PASS: 0 violations on 0 nets, 479 s

Nearest cluster within its limit, per metal, on the top as drawn:

::

    li1: nearest within it 0.336 of the limit on am_bank:$I47352
    met1: nearest within it 0.662 of the limit on net8738
    met2: nearest within it 0.691 of the limit on net7078
    met3: nearest within it 0.841 of the limit on am_bank:$2631
    met4: nearest within it 0.838 of the limit on eco_mark_pair_second_net
    met5: nearest within it 0.824 of the limit on net8528

The same run gave sign-off's ``antenna`` group a pass at both levels
(bank_signoff_28, top_signoff_25), and ``check_antennas`` on the top's
``8_metal_eco`` and ``9_func_eco`` with the corrected view finds no net.
Timing and the other figures of the build are in the README (Status).

The metal-only change, routed with the spare clock buffer's input alone on
the trunk (a trial of the stage without the inverter):

::

    Net: clock_trunk_418887
      Pin:   spare_18_clock_buf/A (sky130_fd_sc_hd__clkbuf_4)
        Layer: met4
          Partial area ratio: 4880.45
          Required ratio: 3872.32 (Side area) (VIOLATED)

With the inverter the three changed nets pass, and ``make spare-check``
lists ``spare_18_clock_buf`` and ``spare_18_inv_0`` as used.

Run top_repro_03 ran ``8_metal_eco`` and ``9_func_eco`` again at 8 threads
from a copy of the build's ``7_eco`` in a second checkout at ``2446323``.
Both databases, DEF, netlists, spare lists and the scan chain list equal
the build's; the GDS has the same content sum (``scripts/content_sum.py``,
``f72633d6...``) and each SPEF differs in its date line alone.

Not checked
-----------

- The ratios that the check gives on release 2.2's bank are 1.7 to 2.6%
  below the listed ones (3892 against 3967 on ``net408``), at equal limits
  and gate areas; on the top's listed nets 0.2 to 1.8%. The cause of the
  difference was not found. On release 2.3 the cluster nearest its limit
  stands at 0.841 of it at both levels, which leaves room for it.
- The check finds 32 top nets over the limit on release 2.2 where the listing
  counts 25; which measure differs on the other nets was not traced.
- The bank's block pins are streamed on the pin purpose alone, and the top's
  wires end on them: measured on release 2.2's top, 1,324 bank pins meet no
  drawn metal of the top. The check runs the top as drawn and again with the
  pin purpose merged into each metal; both pass on release 2.3. If the pin
  purpose is not a mask layer, those pins are opens in the GDS, which
  sign-off's ``drc`` and ``lvs`` would not show, since they count pins as
  metal. This is listed as a weakness and was not changed in this release.
