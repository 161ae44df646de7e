Bank placement: scan chains and port buffers
============================================

The bank's 3,353 scan flops are now stitched into four chains right after
global placement, and every switching port gets its own buffer before the
placement repair.

::

   scan: chain scan_in[2] -> scan_out[2], 838 flops
   scan: chain scan_in[3] -> scan_out[3], 838 flops
   scan: chain scan_in[0] -> scan_out[0], 838 flops
   scan: chain scan_in[1] -> scan_out[1], 839 flops
   [INFO RSZ-0027] Inserted 177 sky130_fd_sc_hd__clkdlybuf4s15_1 input buffers.
   [INFO RSZ-0028] Inserted 236 sky130_fd_sc_hd__clkdlybuf4s15_1 output buffers.

Diagnosis
---------

- The chains follow four stripes of equal flop count from west to east, each
  climbing its west half and coming down its east half, so that every chain
  starts and ends at the scan pins on the south edge. They cost about 30,000 um
  of wire over the placeholder connections.
- ``rst_n`` drove 28 loads straight from the pin (slew 1.37 ns at the slow
  corner), and sign-off wants a buffer at every switching port.
- Left to choose, ``buffer_ports`` took the delay cell ``clkdlybuf4s15_1`` for
  all 413 port buffers, which cost a whole nanosecond on the port paths.

Fix
---

``buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4`` before ``repair_design``.

============================= ============= ============ ============ ==========
after placement               bank_place_06 chains       chains,      chains,
                                                         delay cells  buf_4
============================= ============= ============ ============ ==========
WNS, ss_100C_1v60 (ns)        +1.187        +1.187       +0.260       +1.312
global-route wire (um)        863,038       893,750                   897,641
design area (um2)             147,212       147,787                   150,886
utilization (%)               50            50                        51
============================= ============= ============ ============ ==========
