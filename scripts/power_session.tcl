set env(MODE) func
source [file dirname [info script]]/flat_common.tcl

read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design kempten_am

read_parasitics
set ::clock_tree_built 1
read_sdc constraints/kempten_am.func.sdc
read_parasitics
set_propagated_clock [all_clocks]

# ACTIVITY
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
