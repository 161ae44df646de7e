set env(MODE) func
source [file dirname [info script]]/flat_common.tcl

read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design kempten_am

read_spef $::env(TOP_SPEF)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    read_spef -path $bank $::env(BANK_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/kempten_am.func.sdc
read_spef $::env(TOP_SPEF)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    read_spef -path $bank $::env(BANK_SPEF)
}
set_propagated_clock [all_clocks]

# ACTIVITY
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation > $out/annotation_$::env(RUN).txt
report_power -format json > $out/power_$::env(RUN).json
report_power
