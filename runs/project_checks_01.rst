Project checks on the routed layouts
====================================

We ran the project's own checks on the final databases of both levels: the
signed-off bank (``build/am_bank/6_final.odb``) and the routed top
(``build/kempten_am/6_final.odb`` of run top_route_03, before its own
sign-off). The flat timing figures of top_route_01 were the same to the
picosecond. The netlists and
the SPEF of each level were written from these databases by
``scripts/flat_views.tcl``, with OpenRCX and the kit's max, min and nom calibre
rules. Latency and the power windows come from the bench on RTL.

Results
-------

================= ============================================ ============ ======== ==============================
Check             Figure                                       Limit        Result   Read
================= ============================================ ============ ======== ==============================
flat-timing       setup slack, func, ss: +0.296 ns             >= 0         pass     both 6_final, SPEF
flat-timing       hold slack, func and shift, ss: -0.286 ns    >= 0         fail     both 6_final, SPEF
flat-timing       hold slack, func and shift, ff: -0.198 ns    >= 0         fail     both 6_final, SPEF
flat-timing       setup slack, shift, ss: +10.085 ns           >= 0         pass     both 6_final, SPEF
flat-timing       loaded drivers without parasitics: 0         0            pass     both 6_final, SPEF
bank-budgets      worst margin, setup: -0.614 ns (scan_in)     >= 0         fail     flat sessions, ss and ff
bank-budgets      worst margin, hold: -0.544 ns (road_out)     >= 0         fail     flat sessions, ss and ff
clock-checks      insertion delay, func, ss: 6.091 ns          <= 6.0 ns    fail     flat session, ss
clock-checks      port register skew, top clk, ss: 0.331 ns    <= 0.5 ns    pass     flat session, ss
clock-checks      port register skew, banks, ss: 0.250 ns      <= 0.3 ns    pass     flat session, ss
clock-checks      clock-path slew                              none in SDC  not run  
floorplan-figures flat utilization: 47.7%                      45 +- 3%     pass     both 6_final
floorplan-figures bank utilization: 59.1%                      50 +- 3%     fail     am_bank 6_final
floorplan-figures aspect ratio: 1.80                           1.6 to 2.0   pass     kempten_am 6_final
floorplan-figures widest channel: 29.92 um                     <= 30 um     pass     kempten_am 6_final
power-ratio       idle over workload: 0.278                    <= 0.15      fail     final netlists, tt SPEF
latency           10 cycles, spread 0, every bank              13, 0        pass     RTL bench, workload run
scan shift, bank  4 chains (838, 838, 838, 839)                all flops    pass     am_bank 6_final.v
scan shift, top   20 chains, 15,431 flops                      all flops    pass     both 6_final.v
================= ============================================ ============ ======== ==============================

The floorplan figures on the placed databases read 51.1% for the bank and
45.7% flat, both inside their targets. The bank grows by 23,700 um2 between
placement and the final database (tree, hold buffers and antenna diodes), so
the outline no longer holds 50% once routed.

Misses
------

Hold at the top. The worst paths start at the top's ports and end on
registers clocked well after the mean arrival that the port budgets count
from::

   scan_in[18]  u_cand.bitmap_rest[179]_reg  -0.286   (ss)
   scan_in[17]  u_cand.bitmap[191]_reg       -0.273
   scan_in[16]  g_map[5].u_map.din0[7]_reg   -0.246
   hit_valid[1] u_hit.pin_valid[1]_reg       -0.208
   u_bank1/road_out[34]_reg  u_cand.bitmap[98]_reg  -0.131   (ff)

The last kind appears only flat. The top's return registers are clocked
about 0.4 ns after the mean of the bank's own registers, which the bank's
zero minimum output delay does not allow for. bank-budgets shows the same
paths as a hold margin of -0.544 ns on ``road_out`` of the east banks.

Insertion delay. ``u_scrub.result_pattern[10]_reg`` is reached 6.091 ns after
the edge at the slow corner, 91 ps over the specification's 6.0 ns. The banks'
registers are reached by 5.32 ns.

Scan budgets. The top gives its ``scan_in`` ports 40% of the period (4.99 ns)
outside the chip, and the wire to the bank's south edge adds the rest. With
the bank's functional SDC at 3.0 ns for ``scan_in`` every instance missed by
3.5 to 3.9 ns. With the bus budget of 6.30 ns, which the bank's SDC now
gives, the misses at the slow corner are 0.16 ns (``u_bank3``) to 0.61 ns
(``u_bank0``). The fast corner passes.

Idle power. The gate-level runs of the final netlists annotate every pin from
their own activity, and give 17.44 mW of standard-cell power at idle against
62.70 mW under the workload (tt, SRAMs excluded):

============== ======== ========
Group (mW)     idle     workload
============== ======== ========
Sequential     3.99     15.4
Combinational  3.05     25.9
Clock          10.4     21.4
============== ======== ========

The clock network alone is 60% of the idle figure, so the tree above the leaf
gates, and not the data, keeps the ratio at 0.278.

Script fixes
------------

- flat-timing counted 1,316 drivers without parasitics. Every one was an
  output that drives no net (the tree's dummy loads and the unused half of
  tie cells). Only drivers of nets with loads are counted now, and there are
  none.
- The bench was built without ``--timescale 1ns/1ps``. The kit's SRAM models
  then ran with other delays, and the workload run ended in the watchdog at
  cycle 400,001. Built as the bench's own description states, it passes.
- The power simulator never built. Tracing the wrapper's own variables stops
  Verilator 5.046 with an internal error (V3Localize), so the wrapper is not
  traced, and a control file keeps the bench and the design from being
  inlined into it (the first SAIF had no net of the top, 82% of the pins).
  The activity is written as SAIF, and its duration is set to the
  measurement window, since Verilator reports the whole run from time zero.
- The scan shift script takes the top's netlist with the bank's, and counts
  the bank's flops once per instance. The top's chain list is made from the
  bank's own list (bank b chain k is chain 4b+k) and the top's.
- The self-test read the top's placed database, which CI does not build. It
  now gives the bank's globally placed database for both levels.

Not checked
-----------

- Clock-path slew, since neither SDC sets ``set_max_transition -clock_path``.
- The SRAM timing rests on their typical-only views with the 10% derate, so
  every flat figure that passes through an SRAM is an estimate.
- The lock comparison reads N/A in a scratch clone that has no lock folder
  beside it.
