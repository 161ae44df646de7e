Idle power of release 1.2 by clock segment and bank net
=======================================================

The release 1.2 build takes 13.81 mW of standard-cell power in the idle window
against 59.15 mW under the workload, a ratio of 0.233 against the limit of
0.15 (project_checks_11 in runs/release_run_04.rst). The top takes 10.03 mW of
it and each bank about 0.94 mW. This run takes that idle figure apart, so that
the next attempt on the limit knows where the power is: the top's clock tree
by segment, the top's flops by clock, and the busiest nets in one bank's
combinational group.

Inputs and session
------------------

We read exactly what ``make power-ratio`` read in project_checks_11, from the
build folder of the release run at commit ``cde4e50`` (release_run_04):

- ``build/signoff/kempten_am/layout/final.v`` and
  ``build/signoff/am_bank/layout/final.v``, which checks.mk takes while the
  sign-off views exist. They are ``kempten_am/7_eco.v`` and
  ``am_bank/6_final.v`` without their fill cells.
- ``build/signoff/{kempten_am,am_bank}/parasitics/tt_025C_1v80.spef``, equal to
  ``7_eco_tt_025C_1v80.spef`` and ``6_final_tt_025C_1v80.spef`` but for the
  date line. The bank SPEF is read under each of the four instances.
- ``constraints/kempten_am.func.sdc`` (unchanged since ``cde4e50``), the tt
  Liberty of the cells and the SRAMs' TT views, through
  ``scripts/flat_common.tcl``.
- ``build/checks/power/idle.saif``, the gate-level ``+test=idle`` run already
  cut to its window (54.878 us, 4,399 cycles of ``clk``).

The session is ``scripts/idle_breakdown.tcl`` in OpenSTA 3.1.0 (``sta``, 4
threads), loaded as ``scripts/power_ratio.tcl`` loads its design, and
``scripts/idle_breakdown.py`` runs it and prints the tables:

::

    python3 scripts/idle_breakdown.py --activity build/checks/power/idle.saif \
        --top-netlist build/signoff/kempten_am/layout/final.v \
        --bank-netlist build/signoff/am_bank/layout/final.v \
        --spef 'build/signoff/{level}/parasitics/tt_025C_1v80.spef' --out <folder>

The annotation and the groups are those of project_checks_11, digit for
digit:

::

    Annotated 234337 pin activities.
    saif        234337
    unannotated     6
    Group                  Internal  Switching    Leakage      Total
    Sequential             3.59e-03   4.53e-04   1.42e-07   4.04e-03  10.2%
    Combinational          7.97e-04   2.50e-03   1.53e-07   3.29e-03   8.3%
    Clock                  2.89e-03   3.58e-03   2.36e-08   6.47e-03  16.4%
    Macro                  2.56e-02   0.00e+00   8.43e-05   2.56e-02  65.0%

The walk starts at each clock port and follows every cell that passes the
clock. Each top clock cell goes in one segment by its name and its place in
the walk. Builder levels are counted from the builder's own root of each
tree (``clkbuf_0_clk`` for the tree that reaches the clock gates,
``clkbuf_regs_0_clk`` for the register tree), and depth is the cell's
position below the clock port, the pin buffer being 1. Power is internal plus
switching, as ``report_power -instances`` gives it per cell. The switching of
a cell is that of the net that it drives, with the activity from the SAIF.

Top clock tree by segment
-------------------------

=============================================== ===== ======= ======== ========= =======
Segment (cells)                                 Cells Depth   Internal Switching Sum, mW
=============================================== ===== ======= ======== ========= =======
Pin buffer (``clk_pin_buffer``)                 1     1       0.015    0.041     0.056
Bank star balance (``clock_balance_0-4``)       5     2-6     0.006    0.006     0.012
Bank star root (``bank_clock_root``)            1     7       0.015    0.035     0.049
Register branch root (``top_clock_root``)       1     2       0.015    0.044     0.058
Builder padding (``delaybuf_*``)                8     3-9     0.112    0.143     0.255
Gate tree level 0 (``clkbuf_0_clk``)            1     3       0.014    0.032     0.047
Gate tree level 1                               2     4-5     0.030    0.120     0.149
Gate tree level 2 (``clkbuf_leaf_*_clk``)       4     6-7     0.057    0.082     0.139
Register tree level 0 (``clkbuf_regs_0_clk``)   1     5       0.013    0.002     0.016
Register tree level 1                           1     6       0.015    0.036     0.051
Register tree level 2                           2     7       0.029    0.045     0.074
Register tree level 3                           4     8       0.059    0.106     0.165
Register tree level 4                           8     9       0.118    0.496     0.614
Register tree level 5 (leaf buffers)            78    11-13   1.101    0.993     2.094
Branch stages (``branch_stage_*``)              104   7-11    0.134    0.147     0.280
Long-net buffers (``cts_clock_trunk_*``)        16    6-12    0.228    0.288     0.515
ECO long-net buffers (``eco_clock_trunk``)      7     5-10    0.094    0.043     0.137
ECO leaf buffers (``eco_clock_leaf``)           9     11-13   0.062    0.042     0.104
ECO port balance (``eco_port_*``)               12    6-13    0.116    0.111     0.227
Clock gates (``sdlclkp``)                       14    8-12    0.034    0.002     0.036
Cells below the gates                           132   9-14    0.054    0.032     0.086
**clk, all**                                    411           2.321    2.844     5.165
Ring pin buffer                                 1     1       0.007    0.013     0.020
Ring builder levels 0 and 1                     3     2-3     0.022    0.062     0.084
Ring long-net buffers                           2     4       0.014    0.032     0.047
Ring builder level 2 (leaf buffers)             28    4-5     0.193    0.159     0.353
**ring_clk, all**                               34            0.237    0.266     0.504
=============================================== ===== ======= ======== ========= =======

The 445 cells add up to the top's clock group of project_checks_11 (5.669 mW).
The cells below the gates include the builder's subtrees under the 14 gates
and the 6 long-net and 9 ECO buffers that stand there.

The same power seen from the nets that reach a clock pin is below. The
switching is that of the nets, and the internal power is that of the cells
that drive them, which the table above already counts. An SRAM clock net is
also a leaf net wherever flops share it.

=============================== ==== ===== =========== ========= ===============
Nets                            Nets Flops SRAM pins   Switching Driver internal
=============================== ==== ===== =========== ========= ===============
Leaf nets of ``clk``, no gate   87   718   13          0.912     1.131
Leaf nets of ``clk``, gated     83   984   0           0.022     0.040
Leaf nets of ``ring_clk``       28   329   0           0.159     0.193
SRAM clock nets (``clk0/clk1``) 14   75    16          0.202     0.199
=============================== ==== ===== =========== ========= ===============

Top flops by clock
------------------

================== ===== ======== ========= ======= ================ ============
Flops              Count Internal Switching Sum, mW Clock toggles/cy Q toggles/cy
================== ===== ======== ========= ======= ================ ============
``clk``, no gate   718   2.447    0.049     2.496   2.000            0.018
``clk``, gated     984   0.116    0.038     0.154   0.051            0.011
``ring_clk``       329   0.671    0.071     0.743   0.998            0.108
================== ===== ======== ========= ======= ================ ============

Toggles are per cycle of ``clk`` (a free clock pin toggles twice). The 718
free flops hold still nearly all the time, so their 2.45 mW is the internal
power of their clock pins. Only 11 of them toggle at half the cycles or more:
the crossing phase and the ``first`` pipeline (``u_hit.phase_second``,
``hit_bus_first``, ``u_cand.first_delay``), the crossing counter and the
scrubber's slot counter.

Bank combinational nets
-----------------------

u_bank0's combinational group takes 0.577 mW at idle. These are its twenty
nets with the most power (driver internal plus net switching), each followed
back through buffers and inverters to where it comes from and forward to the
registers and gates it reaches:

=========== ====================== ====== ======= ===== ===================================================
Net         Driver                 Pins   Toggles uW    What it is
=========== ====================== ====== ======= ===== ===================================================
``_00698_`` inv_8 ``_06277_``      39     1.000   44.7  ``first`` inverted, root of the branch to 314 match bits, the road gate and road valid/parity
``net834``  clkbuf_8 ``place834``  44     1.000   37.9  ``first`` inverted, 90 match bits and one match gate enable
``net831``  clkbuf_8 ``place831``  40     1.000   35.6  ``first`` inverted, 40 match bits
``net830``  buf_6 ``place830``     26     1.000   28.5  ``first`` inverted, 26 match bits
``net1049`` buf_6 ``place1049``    34     1.000   27.7  ``first``, 32 match bits, a match gate enable, one road bit
``net833``  buf_6 ``place833``     33     1.000   25.8  ``first`` inverted, 33 match bits
``net839``  buf_6 ``place839``     28     1.000   24.8  ``first`` inverted, 91 match bits
``net1048`` buf_4 ``place1048``    16     1.000   24.3  ``first``, 13 match bits and 3 match gate enables
``net835``  buf_6 ``place835``     34     1.000   23.5  ``first`` inverted, 162 match bits
``net838``  buf_4 ``place838``     29     1.000   23.0  ``first`` inverted, 51 match bits
``_01159_`` nand2_8 ``_06738_``    30     1.000   22.5  road register clear (``first`` and ``rst_n``), 63 ``road_out`` bits
``net2696`` buf_12 ``wire2714``    6      1.000   22.2  ``first`` trunk from ``hit_first_out_reg`` to the inverter and the clear
``net760``  buf_4 ``place760``     34     1.000   21.9  road register clear, 34 ``road_out`` bits
``net1050`` buf_4 ``place1050``    13     1.000   19.1  ``first``, 54 match bits, 5 match gate enables, the core gate enable
``net832``  buf_4 ``place832``     16     1.000   15.9  ``first`` inverted, 16 match bits
``net837``  buf_4 ``place837``     23     1.000   15.3  ``first`` inverted, 23 match bits
``net1047`` buf_2 ``place1047``    10     1.000   14.4  ``first``, 10 match bits
``net836``  buf_2 ``place836``     14     1.000   12.9  ``first`` inverted, 14 match bits
``net1051`` buf_4 ``place1051``    6      1.000   11.7  ``first`` into the inverter ``_06277_``
``net1509`` buf_4 ``input1509``    13     0.250   9.2   ``wr_in[50]``, write valid from the scrubber, into ``write_valid_reg`` and the write gate
=========== ====================== ====== ======= ===== ===================================================

Toggles are per cycle of ``clk``, from the SAIF annotation at the driver's
output, and the pin count includes antenna diodes (eleven on ``net1509``).
Match bits are ``g_road[*].u_road.g_layer[*].match_bit_reg``, counted as
registers reached through the logic after the net. The twenty nets take
0.461 mW, and the 24 nets that toggle once a cycle take 0.464 mW. All 24
carry the bank's registered ``first`` bit (``hit_first_out_reg``): its input
and hold buffers, the buffer tree above, the road register's clear and the
output buffer to ``hit_first_out``. The write words follow, at 0.05 to 0.13
toggles a cycle and 1 to 2.5 uW a net, on their way from the write register
into the local pattern register and ``wr_out``.

Findings
--------

- The top's idle clock power is at the bottom of the tree. The register
  tree's 78 leaf buffers and their nets take 2.09 mW, the level above with
  its long wires 0.61 mW, and the long-net, ECO, branch stage and padding
  buffers another 1.52 mW. The pin buffer, the bank star and the register
  root together take 0.18 mW. The 14 gates and everything below them take
  0.12 mW for 984 flops.
- The 718 flops on ``clk`` with no gate take 2.50 mW, against 0.15 mW for the
  984 gated ones, and ``ring_clk`` takes 1.25 mW (tree 0.50, flops 0.74).
- A gate at the output of ``top_clock_root``, held closed for the whole
  window, would take away at most 7.55 mW: 4.99 mW of clock cells below the
  root and 2.56 mW of flop internal power on ``clk``. That would leave
  6.25 mW of idle power, 0.106 of the present workload figure. The gate could
  not stay closed, though. The 16 SRAM clock pins hang on this tree, the
  scrubber's read gate is open in a quarter of the cycles (project_checks_11),
  and the crossing phase and ``first`` pipeline toggle every cycle, so their
  flops would need a free branch of their own. With the gate open a quarter of the time the saving
  would be about 5.7 mW in proportion, which was not measured.
- The banks' idle combinational power comes from ``first``. The bank
  registers ``hit_first_in`` on its free clock, and ``first`` is high in the
  first cycle of each two-cycle crossing, so it toggles every cycle with no
  hits at all. Its buffer tree reaches the first-cycle select of the match
  bits in every road and the clear of the road register, whose clocks stay
  closed at idle, so the toggling reaches D pins that never capture. In u_bank0 it
  takes 0.464 of 0.577 mW. A copy of ``first`` for the roads that holds still
  while the core gate is closed would remove most of it. That was not tried.

Not checked
-----------

- Only u_bank0 was traced. The other banks' combinational groups are 0.582 to
  0.588 mW, so about 1.9 mW over the four banks is likely to be ``first``, but
  that was not measured.
- The workload window was not taken apart, and nothing was run at ss or ff.
- The SRAMs' own power (25.6 mW in the macro group, typical-only model) is
  outside the ratio and was not broken down. Their clock pins' load is in the
  switching of the SRAM clock nets above.
- Six pins have no activity from the SAIF, as in project_checks_11.
- The root gate figures are bounds from this activity. Its timing, its place
  in the 6.0 ns insertion delay and the balance against the banks were not
  looked at.
