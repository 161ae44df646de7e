source flow/common/setup.tcl
source flow/kempten_am/corners.tcl
source flow/common/reports.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/5_1_grt.odb
set ::clock_tree_built 1
source flow/common/design.tcl
source flow/common/gcell_grid.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# Diodes for what the guides did not foresee, then the router again. Each
# round costs a detailed route, and a net that needs more diffusion than one
# round gives takes another.
for {set round 0} {$round < 4 && [check_antennas] > 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
    fix_spares
    match_gcell_grid
    detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1
}
tee -file $reports/5_route_antennas.txt -quiet check_antennas

write_db $level_dir/5_route.odb
