source flow/common/setup.tcl
source flow/kempten_am/corners.tcl
source flow/common/reports.tcl
source flow/kempten_am/timing_summary.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/5_route.odb
set ::clock_tree_built 1
source flow/common/design.tcl
set_propagated_clock [all_clocks]

# FILLER CELLS
# Plain fillers only. Decap cells would have to go in before routing, since
# their li1 and met1 shapes can break spacing to routed wires. The padding of
# conb_1 keeps logic away from tie cells, and the placement check also counts
# it against a macro edge, where a tie cell of an SRAM input stands. Fill may
# abut a tie cell, so the padding is dropped here.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# DATABASE AND DEF
# Both are written ahead of extraction, which drops the router's patches.
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v

# EXTRACTED TIMING
# The same max rules stand in at both corners. Sign-off extracts afresh, so
# this report only shows where the layout stands.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $rules
write_spef $level_dir/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $level_dir/6_final.spef
}

set timing $reports/6_final_timing.txt
file delete $timing
timing_summary $timing
file delete $reports/6_final_clocks.txt
foreach corner $corners {
    save_report $reports/6_final_clocks.txt "report_clock_latency -scenes $corner -include_internal_latency -digits 3"
}
report_design_area
