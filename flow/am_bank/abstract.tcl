source flow/common/setup.tcl
set level_dir $::env(LEVEL_DIR)
set source $::env(ABSTRACT_SOURCE)
read_db $level_dir/$source.odb
set ::clock_tree_built 1
source flow/common/view_constraints.tcl

# PHYSICAL VIEW
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/am_bank.lef
    exit
}

# PARASITICS
# A routed bank is extracted with the rules of this corner's RC. The early view from the tree
# stage estimates from placement.
set corner [lindex $corners 0]
source flow/common/corner_rc.tcl
if {$source eq "6_final"} {
    define_process_corner -ext_model_index 0 $rules_rc
    extract_parasitics -ext_model_file $rules
    write_spef $level_dir/6_final_$corner.spef
    read_spef $level_dir/6_final_$corner.spef
} else {
    estimate_parasitics -placement
}

# TIMING VIEW
# The bank's clock is propagated, so every arc carries the insertion delay of the bank's own
# tree and the top can balance against it.
set_propagated_clock [all_clocks]
report_clock_latency -digits 3
write_timing_model -library_name am_bank_$corner -cell_name am_bank $level_dir/am_bank_$corner.lib
