Metal-only change on the golden copy's port-0 clock: trials
============================================================

``make sram-window`` found release 2.0's golden copy ``clk0`` 0.044 ns
outside its read window at ss (plan, SRAM read window). We tried the change
of the plan (Release 2.1: the golden copy's port-0 clock) on copies of build
A's ``7_eco.odb`` from release run 11, with ``flow/kempten_am/metal_eco.tcl``
in a folder of its own at 4 threads, before the release run. Each trial
read the same database, so the trials differ only in the change.

Trial 1: the spare drives the pin
---------------------------------

The first form of the plan put ``spare_18_clock_buf`` between the tap
(``clock_tap_208916``) and ``clk0``. The route was clean (DRC 0), but two
nets broke the antenna rule, and the stage stopped, since it may add no
diode:

::

    Net: clock_tap_208915
      Pin:   spare_18_clock_buf/A (sky130_fd_sc_hd__clkbuf_4)
        Layer: met3
          Partial area ratio:  862.16
          Required ratio:  400.00 (Side area) (VIOLATED)
    Net: eco_golden_clk0
      Pin:   u_golden.u_macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
        Layer: met3
          Partial area ratio: 3320.40
          Required ratio: 2918.08 (Side area) (VIOLATED)

The first is a met3 piece that joins the buffer's input (0.213 um2) to the
tap only through met4. The second is 118 um of met3 against the 0.06 um2
that the project's copy of the SRAM LEF gives every input. A repair by
jumpers alone (``repair_antennas -jumper_only``, trial 2) inserted none and
left both. Holding the three nets to met1 to met2 (trial 3) cannot reach
``clk0``, a met3 pin (GRT-0029), and met1 to met3 stopped the detailed
router on guides of other nets (DRT-0155).

Trial 4: the spare drives the tap
---------------------------------

The buffer goes in front of the tap instead. The trunk net ends at the
buffer's input, the new net ``eco_golden_tap`` takes its output to the tap's
input (a clkbuf_16, 0.852 um2 of gate), and the 9 um net from the tap to
``clk0`` is left alone. The diode that the last antenna repair had put beside
the buffer's input on the tie net (``ANTENNA_2483``, 1.4 um away) moves to
the trunk net with it. The trunk net, the new net and ``spare_18_lo`` were
routed again:

::

    spare spare_18_clock_buf at 137.4 um from u_golden.u_macro/clk0, in front of clock_tap_208916 on clock_trunk_408919
    diode ANTENNA_2483 at 1.4 um from the buffer's input
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

``make sram-window``'s script on the trial's netlist and extraction, with
build A's bank:

======================================== ============= =============
Figure                                   Release 2.0   Trial 4
======================================== ============= =============
``clk0`` early arrival at ss             3.157 ns      3.450 ns
Window margin at ss (``gold_read[21]``)  -0.044 ns     +0.251 ns
Upper edge at ss                         4.114 ns      3.799 ns
Window margin at ff                      +0.525 ns     +0.630 ns
Least hold at port-0 inputs, ff          0.327 ns      0.211 ns
Worst setup of the stage's session       +0.079 ns     +0.076 ns
======================================== ============= =============

The worst margin at ss is then the candidate table's ``clk0`` (+0.248 ns),
which the change does not touch. Sign-off's ``frozen``, ``equiv``,
``antenna``, ``routing`` and ``drc`` passed on trial 4 with its GDS
(``--only``, 2 threads), and ``frozen`` counted no cell added, removed,
resized or moved, and 164 nets rerouted. ``lvs`` passed 13 of 14 items;
the last asks for the bank's own sign-off, which that folder did not hold.

What did not hold
-----------------

- The detailed router moved the wires of 161 nets besides the three, along
  the trunk's new path, to clear its own violations. Their new pin contacts
  changed li1 in 87 places, each an enclosure under a new contact, so the
  sign-off configuration keeps ``base_layers`` but not ``li1``.
- The first stage report read +0.003 ns of setup, on ``hit_valid[0]``
  against the strip gate. That session read the constraints before the
  parasitics, so the port budgets counted from another reference register.
  The stage now reads them again after extraction, as the ECO's last round
  does, and reads +0.076 ns.
- Timing, the bench on the netlist and the mutants were not run on the
  trials; the release run judges them.
