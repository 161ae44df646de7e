source flow/common/setup.tcl
source flow/common/reports.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/4_cts.odb
set ::clock_tree_built 1
source flow/common/design.tcl
source flow/common/corner_rc.tcl
set_propagated_clock [all_clocks]
source flow/common/gcell_grid.tcl

# LAYER ADJUSTMENTS
# met1 is mostly taken by pin access and met2 by the cells' vertical hops, so both are cut
# deeper than met3 and met4, which take the long wires. met4 also carries the supply straps.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10

# GLOBAL ROUTE
congestion_report 5_1_grt_congestion.rpt
global_route -congestion_iterations 30 -verbose -grid_origin [gcell_grid_origin]

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
fix_spares

# REPAIR ON ROUTED WIRES
# The first routed bank, extracted, broke the 1.5 ns slew limit on 235 pins (up to 3.45 ns on
# the road decoder's long nets to the pattern gates, with their diodes) that this estimate
# had passed. Slew and capacitance are therefore repaired with half their limit as margin,
# after the diodes are in.
estimate_parasitics -global_routing
congestion_report 5_1_grt_repair_congestion.rpt
global_route -start_incremental -grid_origin [gcell_grid_origin]
repair_design -slew_margin 50 -cap_margin 50
repair_timing -setup -setup_margin 0.5 -repair_tns 100
repair_timing -hold -hold_margin 0.08
detailed_placement
global_route -end_incremental -congestion_iterations 30 -grid_origin [gcell_grid_origin]
check_placement

global_connect
match_gcell_grid
write_db $level_dir/5_1_grt.odb

# REPORTS
estimate_parasitics -global_routing
set timing $reports/5_1_grt_timing.txt
file delete $timing $reports/5_1_grt_antennas.txt
save_report $timing {report_worst_slack -max -digits 3}
save_report $timing {report_worst_slack -min -digits 3}
save_report $timing {report_tns -digits 3}
save_report $timing {report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 5 -fields {slew capacitance fanout} -digits 3}
save_report $timing {report_checks -path_delay min -scenes ff_n40C_1v95 -group_path_count 5 -digits 3}
save_report $timing {report_check_types -max_slew -max_capacitance -max_fanout -violators}
save_report $reports/5_1_grt_antennas.txt {check_antennas -verbose}
