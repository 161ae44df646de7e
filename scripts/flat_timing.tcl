source [file dirname [info script]]/flat_common.tcl

read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design kempten_am

set banks {u_bank0 u_bank1 u_bank2 u_bank3}
foreach bank $banks {
    if {[get_cells -quiet $bank] eq ""} {
        error "$bank is missing from the linked design"
    }
}

# PARASITICS
# Each bank instance takes the bank's own SPEF under its path. The SDC is read between two reads,
# so that its mean clock arrival sees the wires and its set_load is timed with them.
proc read_parasitics {} {
    global banks
    if {$::env(TOP_SPEF) eq ""} {
        return
    }
    read_spef $::env(TOP_SPEF)
    foreach bank $banks {
        read_spef -path $bank $::env(BANK_SPEF)
    }
}

read_parasitics
set ::clock_tree_built 1
set sdc constraints/kempten_am.$mode.sdc
read_sdc $sdc
read_parasitics
set_propagated_clock [all_clocks]

# ANNOTATION
# The report also lists outputs that drive no net, such as the tree's dummy loads and the
# unused half of a tie cell. Only drivers of a net with loads are kept for the judge.
if {$::env(TOP_SPEF) ne ""} {
    set report $out/annotation_${mode}_$corner.txt
    report_parasitic_annotation -report_unannotated > $report
    set stream [open $report]
    set listed [regexp -all -inline -line {^ (\S+)$} [read $stream]]
    close $stream
    set stream [open $out/unannotated_${mode}_$corner.txt w]
    puts $stream "# listed [expr {[llength $listed] / 2}]"
    foreach {line name} $listed {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            puts $stream $name
        }
    }
    close $stream
}

# SLACK
set reports $out/flat_${mode}_$corner.rpt
report_worst_slack -max -digits 3 > $reports
report_worst_slack -min -digits 3 >> $reports
report_tns -digits 3 >> $reports
report_checks -path_delay max -group_path_count 10 -digits 3 >> $reports
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports
puts [format "FIGURE flat_setup_slack_%s_%s_ns %.3f" $mode $corner [ns [sta::worst_slack_cmd max]]]
puts [format "FIGURE flat_hold_slack_%s_%s_ns %.3f" $mode $corner [ns [sta::worst_slack_cmd min]]]

# PORT REGISTERS
# Registers that launch to or capture from a level's data ports, found from the paths through them.
proc path_registers {prefix args} {
    set found {}
    foreach path_end [find_timing_paths {*}$args -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
        foreach end {startpoint endpoint} {
            set pin [get_property $path_end $end]
            if {[get_property $pin is_port]} {
                continue
            }
            set instance [get_full_name [get_cells -of_objects $pin]]
            if {[string match $prefix* $instance] && ($prefix ne "" || ![string match u_bank* $instance])} {
                dict set found $instance 1
            }
        }
    }
    return [dict keys $found]
}

if {$mode eq "func"} {
    set top_ports [get_ports {hit_* cand_* ring_din* ring_dout*}]
    set port_registers [concat \
        [path_registers "" -from [get_ports {hit_* ring_din*}]] \
        [path_registers "" -to [get_ports {cand_* ring_dout*}]]]
    foreach bank $banks {
        set pins [get_pins $bank/* -filter "name !~ clk && name !~ rst_n && name !~ scan_*"]
        lappend port_registers {*}[path_registers $bank/ -through $pins]
    }
    set port_registers [lsort -unique $port_registers]
}

# CLOCK ARRIVALS
# Every edge-triggered register and every SRAM clock pin, with its level, its clocks and whether it
# sits on a port path.
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
}
foreach instance [get_cells -filter "ref_name =~ sky130_sram_*"] {
    foreach pin [get_pins -of_objects $instance -filter "name =~ clk*"] {
        dict set clock_pins [get_full_name $pin] $pin
    }
}
set stream [open $out/clocks_${mode}_$corner.tsv w]
puts $stream "# parasitics $parasitics"
dict for {name pin} $clock_pins {
    set instance [get_full_name [get_cells -of_objects $pin]]
    set level [expr {[regexp {^(u_bank\d)/} $name -> bank] ? $bank : "top"}]
    set kind [expr {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "register"}]
    set on_port [expr {$mode eq "func" && $instance in $port_registers}]
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    set times [clock_arrivals $pin]
    if {$times eq ""} {
        set times {{} {}}
    }
    puts $stream [join [list $name $level $kind $on_port [join $clocks ,] {*}[lmap time $times {format %.4f $time}]] \t]
}
close $stream

# BANK BOUNDARIES
if {$mode eq "func"} {
    foreach bank $banks {
        set stream [open $out/flat_${mode}_${corner}_$bank.tsv w]
        boundary_table $stream $bank/ [get_pins $bank/*]
        close $stream
    }
}

# CLOCK-PATH SLEW
# Measured only where the SDC limits it. Every pin of the clock network counts, buffers, gates,
# muxes and register clock pins alike.
set stream [open $sdc]
set sdc_text [read $stream]
close $stream
set stream [open $out/clock_slew_${mode}_$corner.tsv w]
puts $stream "# parasitics $parasitics"
if {[regexp -line {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s+.*-clock_path} $sdc_text -> limit] ||
    [regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $sdc_text -> limit]} {
    puts $stream "# limit_ns $limit"
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
            continue
        }
        puts $stream [format "%s\t%.4f" [get_full_name $pin] [get_property $pin slew_max]]
    }
} else {
    puts $stream "# limit_ns none"
}
close $stream
