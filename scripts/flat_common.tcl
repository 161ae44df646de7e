set kit $::env(PDK_ROOT)/sky130A/libs.ref
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set srams {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# A table made without SPEF says so, and the scripts that judge it fail.
set parasitics [expr {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne "" ? "extracted" : "none"}]

# LIBRARIES
# The SRAMs have a typical view only, which stands in at both corners with the SDC's own derate.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach name $srams {
    read_liberty $kit/sky130_sram_macros/lib/${name}_TT_1p8V_25C.lib
}

# PARASITICS
# Each bank instance takes the bank's own SPEF under its path. The SDC is read between two reads,
# so that its mean clock arrival sees the wires and its set_load is timed with them.
proc read_parasitics {} {
    if {$::env(TOP_SPEF) eq ""} {
        return
    }
    read_spef $::env(TOP_SPEF)
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
        read_spef -path $bank $::env(BANK_SPEF)
    }
}

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Clock arrival of the rising edge at a register clock pin, early and late, in ns.
proc clock_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
            return {}
        }
        lappend times [ns [$path arrival]]
    }
    return $times
}

# Mean clock arrival over the edge-triggered registers below a prefix, midway between early and late.
proc mean_arrival {prefix} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
        if {![string match $prefix* [get_full_name $pin]]} {
            continue
        }
        set times [clock_arrivals $pin]
        if {$times eq ""} {
            continue
        }
        set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "no clocked register below '$prefix'"
    }
    return [expr {$sum / $count}]
}

# Worst arrival and required time at a leaf pin, max and min, in ns. The worst slack path carries no
# required time of its own on the max side, so it is taken as arrival plus slack there, and as
# arrival less slack for hold. A side with no constrained path gives an empty field.
proc pin_times {pin} {
    set vertex [lindex [$pin vertices] 0]
    set row {}
    foreach side {max min} {
        set arrival [sta::vertex_worst_arrival_path $vertex $side]
        set worst [sta::vertex_worst_slack_path $vertex $side]
        set slack [get_property $pin slack_$side]
        lappend row [expr {$arrival eq "NULL" ? "" : [format %.4f [ns [$arrival arrival]]]}]
        if {$worst eq "NULL" || abs($slack) > 1e6} {
            lappend row ""
        } else {
            set sign [expr {$side eq "max" ? 1 : -1}]
            lappend row [format %.4f [expr {[ns [$worst arrival]] + $sign * $slack}]]
        }
    }
    return $row
}

# BOUNDARY TABLE
# For each port of a bank, the leaf pins just inside it: the loads of an input, the driver of an
# output. Both the bank alone and each flat instance are measured at these same pins, against the
# mean clock arrival at that bank's registers.
proc boundary_table {stream prefix ports} {
    set mean [mean_arrival $prefix]
    puts $stream "# parasitics $::parasitics"
    puts $stream "# mean_arrival_ns [format %.4f $mean]"
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
    }
    foreach port $ports {
        set name [get_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set direction [get_property $port direction]
        set net [get_nets $prefix$name]
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin is_hierarchical]} {
                continue
            }
            set pin_direction [get_property $pin direction]
            if {($direction eq "input" && $pin_direction ne "input") ||
                ($direction eq "output" && $pin_direction ne "output")} {
                continue
            }
            set leaf [string range [get_full_name $pin] [string length $prefix] end]
            puts $stream [join [list $name $direction $leaf {*}[pin_times $pin]] \t]
        }
    }
}
