source flow/common/setup.tcl
source flow/common/reports.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/5_route.odb
set ::clock_tree_built 1
source flow/common/design.tcl

# ANTENNAS AFTER ROUTING
# The detailed routes are not the global ones, and the first routed bank had 18 nets over the
# ratio. Each round puts diodes on the nets that still break the rule and routes again.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route -output_drc $reports/6_final_drc.rpt -verbose 1
}
check_antennas -report_file $reports/6_final_antennas.txt

# FILLER CELLS
# Plain fill only: decap cells placed after routing can break spacing to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v

# PARASITICS
# Extraction with the max rules, for the slow corner report and as the hand-off SPEF.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $rules
write_spef $level_dir/6_final.spef
read_spef $level_dir/6_final.spef

# REPORTS
set_propagated_clock [all_clocks]
set timing $reports/6_final_timing.txt
file delete $timing
save_report $timing {report_worst_slack -max -digits 3}
save_report $timing {report_worst_slack -min -digits 3}
save_report $timing {report_tns -digits 3}
save_report $timing {report_clock_latency -include_internal_latency -digits 3}
save_report $timing {report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3}
save_report $timing {report_check_types -max_slew -max_capacitance -max_fanout -violators}
save_report $reports/6_final_area.txt report_design_area
