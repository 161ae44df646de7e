# PORT REGISTER LATENCY
# For each port of the routed bank, the clock latency of the bank's port
# registers behind it, late at ss with the SDC's derates, counted from the
# bank's clock pin: the figure that the top's ECO adds to the clock arrival at
# a bank's clock pin to balance the top's registers on the other side of that
# port against the bank's. Bus ports count the registers behind them; the
# reset and threshold count only the bus port registers among theirs, as the
# flat run pairs them. Written as a table: port, fewest and most ns.
#
# OUTPUT BUDGETS
# For each output port, the latest arrival that its budget allows at the
# driver just inside the pin, late at ss, counted from the bank's clock pin:
# the SDC's output delay taken from the mean clock arrival at the bank's
# registers. The top's ECO times the paths from each bank output as if the
# bank delivered at this edge (am_bank_port_budget.tsv: port, required ns).
source flow/common/setup.tcl
set level_dir $::env(LEVEL_DIR)
read_db $level_dir/6_final.odb
read_spef $level_dir/6_final_ss_100C_1v60.spef
set ::clock_tree_built 1
source flow/common/view_constraints.tcl
set_propagated_clock [all_clocks]
# The table is timed with the 0.245 ns edge that release 1.3's top delivered
# at the bank's clock pin at ss. Release 2.0's top delivers 0.31 ns, which
# puts every port register 0.03 ns later than the table. A new edge would
# move the ECO's windows and so the top's layout, so it is left for the next
# layout change. The edge is written into the table's header, and the top's
# ECO prints it beside the edge that it measures at the bank pins.
set clock_edge 0.245
set_input_transition $clock_edge [get_ports clk]
source flow/common/clock_edits.tcl

proc registers_behind {port} {
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    set pins {}
    foreach cell $cells {
        if {[string match sky130_fd_sc_hd__*df* [get_property $cell ref_name]]} {
            lappend pins [get_full_name [get_pins -of_objects $cell -filter "is_clock == 1"]]
        }
    }
    return $pins
}

set bus_patterns {hit_in* hit_first_in wr_in* thru_in* hit_out* hit_first_out wr_out* road_out* thru_out*}
set control_patterns {rst_n threshold*}
set bus_registers [dict create]
set rows {}
foreach port [get_ports $bus_patterns] {
    set pins [registers_behind $port]
    foreach pin $pins {
        dict set bus_registers $pin 1
    }
    lappend rows [list [get_full_name $port] $pins]
}
foreach port [get_ports $control_patterns] {
    lappend rows [list [get_full_name $port] [lmap pin [registers_behind $port] {
        if {![dict exists $bus_registers $pin]} continue
        set pin
    }]]
}

report_worst_slack -max
set out [open $level_dir/am_bank_port_latency.tsv w]
puts $out "# port\tfewest_ns\tmost_ns (clock latency of the port registers, late at ss, clock edge $clock_edge ns)"
set count 0
foreach row $rows {
    lassign $row port pins
    if {$pins eq ""} {
        continue
    }
    set times [lmap pin $pins {clock_arrival [get_pins [string map {[ \\[ ] \\]} $pin]]}]
    if {"" in $times} {
        error "port $port: a register behind it has no clock arrival"
    }
    puts $out [format "%s\t%.4f\t%.4f" $port [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    incr count
}
close $out
if {$count == 0} {
    error "no port register found"
}
puts "port register latency: $count ports"

# Required time at the driver of each output port, taken as the arrival of the
# worst path plus its slack
set out [open $level_dir/am_bank_port_budget.tsv w]
puts $out "# port\trequired_ns (latest arrival within the output budget at the pin's driver, late at ss)"
set count 0
foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        error "output $name: [llength $drivers] drivers"
    }
    set vertex [lindex [[lindex $drivers 0] vertices] 0]
    set path [sta::vertex_worst_slack_path $vertex max]
    set slack [get_property [lindex $drivers 0] slack_max]
    if {$path eq "NULL" || abs($slack) > 1e6} {
        continue
    }
    puts $out [format "%s\t%.4f" $name [expr {[$path arrival] * 1e9 + $slack}]]
    incr count
}
close $out
if {$count == 0} {
    error "no constrained output port"
}
puts "output budgets: $count ports"
