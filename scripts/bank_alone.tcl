source [file dirname [info script]]/flat_common.tcl

read_verilog $::env(BANK_NETLIST)
link_design am_bank

# The SDC is read between two reads of the SPEF, so that its mean clock arrival sees the wires and
# its set_load is timed with them.
set spef $::env(BANK_SPEF)
set parasitics [expr {$spef eq "" ? "none" : "extracted"}]
if {$spef ne ""} {
    read_spef $spef
}
set ::clock_tree_built 1
read_sdc constraints/am_bank.$mode.sdc
if {$spef ne ""} {
    read_spef $spef
}
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set stream [open $out/bank_alone_${mode}_$corner.tsv w]
boundary_table $stream "" [get_ports *]
close $stream
