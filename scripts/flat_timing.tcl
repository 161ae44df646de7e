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

# PORT REFERENCE
# The reference session has found the register that the top's own run takes as the reference of
# its port budgets. The SDC uses it in place of the mean over every register of both levels.
set stream [open $out/reference_${mode}_$corner.tsv]
set reference [dict create {*}[regsub -all -line {^#.*$} [read $stream] ""]]
close $stream
set ::flat_port_reference [dict get $reference top_reference]
puts "port reference clk $::flat_port_reference"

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

# CLOCK PINS
# Every edge-triggered register and every SRAM clock pin.
set clock_pins {}
foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
}
foreach instance [get_cells -filter "ref_name =~ sky130_sram_*"] {
    foreach pin [get_pins -of_objects $instance -filter "name =~ clk*"] {
        dict set clock_pins [get_full_name $pin] $pin
    }
}

# PORT REGISTERS
# The first registers on each side of a bank pin, found through wires and combinational cells.
# A data pin belongs to the register whose clock pin starts a setup check on it. The search
# never enters the clock network, so a clock gate's enable ends it.
proc first_registers {pins direction} {
    global clock_pins
    set found {}
    set seen {}
    set queue $pins
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach vertex [$pin vertices] {
            set edges [$vertex in_edge_iterator]
            set captured 0
            while {[$edges has_next]} {
                set edge [$edges next]
                set from [$edge from_pin]
                set role [$edge role]
                if {$direction eq "forward"} {
                    if {$role eq "setup" && [dict exists $clock_pins [get_full_name $from]]} {
                        dict set found [get_full_name $from] 1
                        set captured 1
                    }
                } elseif {$role eq "Reg Clk to Q"} {
                    if {[dict exists $clock_pins [get_full_name $from]]} {
                        dict set found [get_full_name $from] 1
                    }
                } elseif {$role in {wire combinational} && ![sta::is_clock $from]} {
                    lappend queue $from
                }
            }
            $edges finish
            if {$direction ne "forward" || $captured} {
                continue
            }
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] in {wire combinational} && ![sta::is_clock [$edge to_pin]]} {
                    lappend queue [$edge to_pin]
                }
            }
            $edges finish
        }
    }
    return [dict keys $found]
}

# Loads of a driver's net that lie outside a bank.
proc outside_loads {driver prefix} {
    set loads {}
    foreach vertex [$driver vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire" && ![string match $prefix* [get_full_name [$edge to_pin]]]} {
                lappend loads [$edge to_pin]
            }
        }
        $edges finish
    }
    return $loads
}

# The bank's port registers face its bus pins. Its reset and threshold fan out to core registers
# too, so only the port registers among those count as met there.
if {$mode eq "func"} {
    set classes {
        bus {hit_in* hit_first_in wr_in* thru_in* hit_out* hit_first_out wr_out* road_out* thru_out*}
        control {rst_n threshold*}
    }
    set port_registers {}
    set pairs {}
    foreach bank $banks {
        set inside_ports {}
        foreach {class patterns} $classes {
            foreach port [get_pins [lmap pattern $patterns {string cat $bank/ $pattern}]] {
                set name [string range [get_full_name $port] [string length $bank/] end]
                set direction [get_property $port direction]
                set leaves [get_pins -quiet -of_objects [get_nets $bank/$name] \
                    -filter "is_hierarchical == 0 && direction == $direction"]
                if {$direction eq "input"} {
                    set inside [first_registers $leaves forward]
                    set outside [first_registers $leaves backward]
                } else {
                    set inside [first_registers $leaves backward]
                    set outside [first_registers [concat {*}[lmap leaf $leaves {outside_loads $leaf $bank/}]] forward]
                }
                foreach register $inside {
                    if {$class eq "bus"} {
                        dict set inside_ports $register 1
                        dict set port_registers $register 1
                    } elseif {![dict exists $inside_ports $register]} {
                        continue
                    }
                    foreach other $outside {
                        dict set port_registers $other 1
                        if {![dict exists $pairs $other $register]} {
                            dict set pairs $other $register $bank/$name
                        }
                    }
                }
            }
        }
    }

    set stream [open $out/port_pairs_${mode}_$corner.tsv w]
    puts $stream "# parasitics $parasitics"
    dict for {other met} $pairs {
        dict for {register via} $met {
            puts $stream [join [list $other $register $via] \t]
        }
    }
    close $stream
}

# CLOCK ARRIVALS
# Every clock pin with its level, its clocks and whether its register faces a bank pin.
set stream [open $out/clocks_${mode}_$corner.tsv w]
puts $stream "# parasitics $parasitics"
dict for {name pin} $clock_pins {
    set level [expr {[regexp {^(u_bank\d)/} $name -> bank] ? $bank : "top"}]
    set kind [expr {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "register"}]
    set on_port [expr {$mode eq "func" && [dict exists $port_registers $name]}]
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

# TOP BUS PINS
# The buses that stay inside the top end on SRAM pins or on the top's own ports. For each SRAM
# signal pin and each port other than a clock, the worst setup and hold slack of the paths through
# it: at a port, over the leaf pins on its net. An unconstrained side gives an empty field.
proc slack_field {pins side} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {abs($slack) < 1e6} {
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
    }
    return [expr {$worst eq "" ? "" : [format %.4f $worst]}]
}
set stream [open $out/bus_pins_${mode}_$corner.tsv w]
puts $stream "# parasitics $parasitics"
set clock_sources {}
foreach clock [all_clocks] {
    lappend clock_sources {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
foreach instance [get_cells -filter "ref_name =~ sky130_sram_*"] {
    foreach pin [get_pins -of_objects $instance] {
        if {[sta::is_clock $pin] || [get_property $pin direction] ni {input output}} {
            continue
        }
        puts $stream [join [list [get_full_name $pin] [slack_field [list $pin] max] [slack_field [list $pin] min]] \t]
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_sources} {
        continue
    }
    set leaves [lmap pin [get_pins -quiet -of_objects [get_nets $name]] {
        if {[get_property $pin is_hierarchical]} continue
        set pin
    }]
    puts $stream [join [list $name [slack_field $leaves max] [slack_field $leaves min]] \t]
}
close $stream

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
