source flow/common/setup.tcl
source flow/kempten_am/corners.tcl
source flow/common/reports.tcl
source flow/kempten_am/timing_summary.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/4_cts.odb
set ::clock_tree_built 1
source flow/common/design.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source flow/common/gcell_grid.tcl

# LAYER CAPACITY
# Part of each layer is held back for what the detailed router needs around
# pins and straps. Heavier cuts on met1 and met2 left no track at all in the
# narrow gaps between the map SRAMs, where global routing then overflowed.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_global_routing_layer_adjustment met5 0.10

# GLOBAL ROUTE
# A few gcells that a map SRAM nearly covers keep no vertical track after the
# adjustment, and one or two nets overflow there. The run goes on, and the
# detailed router is judged on its own violation count.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
congestion_report 5_1_grt_congestion_first.rpt
global_route -congestion_iterations 50 -allow_congestion -verbose -grid_origin [gcell_grid_origin]

# TIMING REPAIR
# Hold moves from the placement estimate to the global routes, mostly on scan
# links between neighbouring flops. The repair runs on the first routes and
# the design is then routed afresh, because repair under incremental routing
# had not finished its first pass after ten minutes. Slew and capacitance are
# repaired first on the routed lengths, with the margin that the diodes of the
# antenna repair below will take.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 0.05
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
check_placement
congestion_report 5_1_grt_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -verbose -grid_origin [gcell_grid_origin]

# ANTENNAS
# The SRAM and bank views carry 0.06 um2 of gate area on every input, so nets
# into them are repaired too. The margin covers the difference between the
# guides and the detailed routes. Repair reroutes under the same congestion
# allowance as the global route, or it stops on the gcells at the SRAM edges.
congestion_report 5_1_grt_antenna_congestion.rpt
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
fix_spares

# The repair legalizes its own diodes and can put one inside a tie cell's
# padding. Only the diodes may move out of it, and their nets follow.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental -allow_congestion -grid_origin [gcell_grid_origin]
detailed_placement
global_route -end_incremental -allow_congestion -grid_origin [gcell_grid_origin]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# The floorplan kept macro pins clear of this grid.
match_gcell_grid
write_db $level_dir/5_1_grt.odb

# REPORTS
estimate_parasitics -global_routing
set timing $reports/5_1_grt_timing.txt
file delete $timing
timing_summary $timing
tee -file $reports/5_1_grt_antennas.txt -quiet check_antennas
