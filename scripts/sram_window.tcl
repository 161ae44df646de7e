source [file dirname [info script]]/flat_common.tcl

read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design kempten_am

# The SDC is read with no port reference named, as in the reference session. Port budgets do not
# reach the SRAM read paths, which run from an SRAM clock pin to the top's registers.
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/kempten_am.$mode.sdc
read_parasitics
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# CAPTURE REGISTERS
# Forward from a port's dout pins through wires and combinational cells to the data pins that a
# clock pin checks. The clock network ends the search, so a clock gate's enable is a capture.
proc capture_pins {douts} {
    set found {}
    set seen {}
    set queue $douts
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
                if {[$edge role] eq "setup"} {
                    dict set found $name [get_full_name [$edge from_pin]]
                    set captured 1
                }
            }
            $edges finish
            if {$captured} {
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
    return $found
}

# The check's own figures of the worst path from a dout pin into one data pin, in ns.
proc read_check {douts data side} {
    set ends [find_timing_paths -path_delay $side -through $douts -to $data -group_path_count 1]
    if {![llength $ends]} {
        return {{} {}}
    }
    set end [lindex $ends 0]
    return [list [format %.4f [ns [$end margin]]] [format %.4f [ns [$end slack]]]]
}

# COMMON CLOCK PIN
# The last pin shared by the SRAM clock pin's early path and the register's late path, with the
# rising arrivals there. One edge cannot be both early and late on the shared part, so the spread
# at this pin is credited back as sign-off's timer does. Empty fields when the paths share no pin.
proc path_pins {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
        return {}
    }
    return [lreverse [$path pins]]
}

proc common_pin {sram_pins register_pins} {
    set common {}
    foreach sram_pin $sram_pins register_pin $register_pins {
        if {$sram_pin eq "" || $register_pin eq "" ||
            [get_full_name $sram_pin] ne [get_full_name $register_pin]} {
            break
        }
        set common $sram_pin
    }
    if {$common eq ""} {
        return {{} {} {}}
    }
    set times [clock_arrivals $common]
    if {$times eq ""} {
        return {{} {} {}}
    }
    return [list [get_full_name $common] {*}[lmap time $times {format %.4f $time}]]
}

# READ PORTS
set stream [open $out/sram_window_$corner.tsv w]
puts $stream "# parasitics $parasitics"
set macros [get_cells -filter "ref_name =~ sky130_sram_*"]
puts $stream "# macros [llength $macros]"
foreach macro $macros {
    set instance [get_full_name $macro]
    set kind [get_property $macro ref_name]
    foreach port {0 1} {
        set clock [get_pins $instance/clk$port]
        set douts [get_pins $instance/dout$port*]
        set clock_times [clock_arrivals $clock]
        if {$clock_times eq ""} {
            set clock_times {{} {}}
        }
        set captures [capture_pins $douts]
        set sram_pins [path_pins $clock min]
        puts $stream [join [list port $instance $kind clk$port [llength $douts] [dict size $captures] \
            {*}[lmap time $clock_times {format %.4f $time}]] \t]
        dict for {data register} $captures {
            set register_times [clock_arrivals [get_pins $register]]
            if {$register_times eq ""} {
                set register_times {{} {}}
            } else {
                set register_times [lmap time $register_times {format %.4f $time}]
            }
            lassign [read_check $douts [get_pins $data] min] hold hold_slack
            lassign [read_check $douts [get_pins $data] max] setup setup_slack
            set cell [get_property [get_cells -of_objects [get_pins $register]] ref_name]
            set common [common_pin $sram_pins [path_pins [get_pins $register] max]]
            puts $stream [join [list capture $instance clk$port $register $data $cell {*}$register_times \
                $hold $hold_slack $setup $setup_slack {*}$common] \t]
        }
    }
}
puts $stream "# end"
close $stream
