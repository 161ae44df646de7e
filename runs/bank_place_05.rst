Bank flow in CI: open scan pins and new cells
=============================================

The first run of ``make ci-flow`` on the bank's global placement failed three of
its checks.

::

   Warning: There are 3353 unconstrained endpoints.
     wr_out[9]_reg/SCD
     write_valid_reg/SCD
   FAIL  3252 supply pins unconnected: place762/VGND place762/VNB ...
   [ERROR PSM-0069] Check connectivity failed on VPWR.
   [ERROR PSM-0069] Check connectivity failed on VGND.

Diagnosis
---------

- The scan flops' data pins (SCD) were left open until the chains are stitched,
  so every one of them was an unconstrained endpoint.
- The timing-driven global placement inserts buffers (``place*``) after the
  floorplan's ``global_connect``, so their supply pins were on no net.
- The grid check also walks the cells' rails, which cells do not sit on before
  legalization.

Fix
---

- Each scan flop's SCD takes its own Q until stitching, so the pin is driven
  and timed. This costs a short stub per flop (total wire length 863,486 um
  against 804,305 um in bank_place_04).
- ``global_connect`` runs after global placement and again after every repair
  in the placement stage, and the placement stage checks both grids in full.
- At global placement the grid check runs with ``-floorplanning``, and the
  cells' supply pins are checked net by net instead.

============================ ============= =============
                             bank_place_04 bank_place_05
============================ ============= =============
unconstrained endpoints      3353          0
unconnected supply pins      3252          0
WNS after placement (ns)     +0.777        +0.639
utilization (%)              50.5          50.7
============================ ============= =============

The early sign-off run on the same database still fails its ``sdc`` check,
because the bank's sign-off configuration gives no port budgets yet.
