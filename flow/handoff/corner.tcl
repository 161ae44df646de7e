source flow/common/setup.tcl
set level $::env(LEVEL)
set out $::env(OUT)
read_db $::env(ODB)
set ::clock_tree_built 1

# CONSTRAINTS, with no driving cell on the clock ports
source flow/common/view_constraints.tcl

# PARASITICS
set corner [lindex $corners 0]
source flow/common/corner_rc.tcl
define_process_corner -ext_model_index 0 $rules_rc
extract_parasitics -ext_model_file $rules
write_spef $out/${level}_$corner.spef
read_spef $out/${level}_$corner.spef

# TIMING VIEW
set_propagated_clock [all_clocks]
report_clock_latency -digits 3
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
