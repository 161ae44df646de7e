source flow/common/setup.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/3_1_global_place.odb
source flow/common/design.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own beside the pin, so that the wire across the
# channel sees one small load and the bank's own fanout stays inside the bank.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# SPARE CELLS
# The tree stage puts every clock gate in a grid at the core's centre, where a spare group
# displaced the gates and their buffers, and the routed leaves behind them came out late.
set core [[ord::get_db_block] getCoreArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $unit}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $unit}]
set gate_grid [list [expr {$centre_x - 100}] [expr {$centre_y - 60}] [expr {$centre_x + 100}] [expr {$centre_y + 60}]]
insert_spares [spare_centres 4 4 10 15 140 [list $gate_grid]]

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
check_placement
fix_spares

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# SUPPLIES
global_connect
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $level_dir/3_place.odb

# REPORTS
source flow/common/reports.tcl
estimate_parasitics -placement
set timing $reports/3_place_timing.txt
set area $reports/3_place_area.txt
file delete $timing $area $reports/3_place_congestion.txt
save_report $timing {report_worst_slack -max -digits 3}
save_report $timing {report_tns -digits 3}
save_report $timing {report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3}
save_report $timing {report_check_types -max_slew -max_capacitance -max_fanout -violators}
save_report $area report_design_area
save_report $area report_cell_usage

# PICTURE
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set stream [open $level_dir/3_place.cells w]
puts $stream "[expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]"
foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    puts $stream "[$inst getName] [[$inst getMaster] getName]\
        [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]\
        [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]"
}
close $stream
set groups {
    roads=g_road hit=hit_,u_hit_gate write=wr_,write_,local_,u_write_gate,u_local_gate
    match_gates=g_match_gate road_register=road_,u_road_gate through=thru_,u_thru_gate
}
exec klayout -zz -r flow/common/picture.py -rd cell_file=$level_dir/3_place.cells \
    -rd png_file=$reports/3_place.png -rd width=900 -rd groups=[join $groups]

# CONGESTION
# A global route that is not kept gives the congestion estimate.
congestion_report 3_place_congestion.rpt
save_report $reports/3_place_congestion.txt {global_route -allow_congestion -verbose}
