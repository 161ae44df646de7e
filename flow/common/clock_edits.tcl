# Clock and net edits shared by the top's tree and its ECO.

# PINS BY PLACE
# A group's buffer goes on its pin nearest the group's centre, which keeps it
# in a row and off the macros.

# Centre of a pin, in microns
proc pin_location {pin dbu} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Mean centre of a list of pins, in microns
proc pins_centre {pins} {
    global dbu
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_location $pin $dbu] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# The tree builder places its buffers before legalization, some outside the
# core (one stood at x = -20.3 um, and insert_buffer stops at a negative
# location), so a location is held inside the core.
proc inside_core {x y} {
    global block dbu
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] / double($dbu)), [$core xMax] / double($dbu))}]
    set y [expr {min(max($y, [$core yMin] / double($dbu)), [$core yMax] / double($dbu))}]
    return [list $x $y]
}

# Pins grouped within a radius of the first pin of each group, and for each
# group the location of its pin nearest the group's centre
proc pin_groups {pins radius} {
    global dbu
    set groups {}
    foreach pin $pins {
        lassign [pin_location $pin $dbu] x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] seed_x seed_y members
            if {abs($x - $seed_x) + abs($y - $seed_y) < $radius} {
                lappend members $pin
                lset groups $index [list $seed_x $seed_y $members]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $pin]]
        }
    }
    set result {}
    foreach group $groups {
        set members [lindex $group 2]
        lassign [pins_centre $members] centre_x centre_y
        set best_distance inf
        foreach pin $members {
            lassign [pin_location $pin $dbu] x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set location [list $x $y]
            }
        }
        lappend result [list $members [inside_core {*}$location]]
    }
    return $result
}

# BRANCHES
# STA handles of odb objects. A name with a bus index is escaped, since
# get_nets and get_pins read it as a pattern.
proc sta_net {net} {
    return [get_nets [string map {[ \[ ] \]} [$net getName]]]
}
proc sta_pin {iterm} {
    return [get_pins [string map {[ \[ ] \]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Timer objects once each, in the order of their names. A handle names a
# memory address, so a sort on the handles changes from run to run.
proc by_name {objects} {
    set named [dict create]
    foreach object $objects {
        dict set named [get_full_name $object] $object
    }
    return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# Worst clock arrival at a pin, in ns, or "" where no clock reaches it
proc clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e9}]
}

# The gate above a leaf buffer, or "" for a free leaf
proc branch_gate {inst} {
    while {1} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set output [[$input getNet] getFirstOutput]
        if {$output eq "NULL"} {
            return ""
        }
        set inst [$output getInst]
        if {[string match sky130_fd_sc_hd__*dlclkp* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
}

# A stage goes in front of the listed clock pins, beside the first of them or
# beside the given instance. In front of several registers it stands at their
# centre and is a clkbuf_4: a clkbuf_1 beside the first of a leaf's registers
# drove 125 fF of wire to the others with a 2.3 ns edge at ss.
proc insert_stage {pins name {cell sky130_fd_sc_hd__clkbuf_1} {anchor ""}} {
    global block dbu
    if {$anchor ne ""} {
        lassign [$anchor getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.72}]]
    } elseif {[llength $pins] > 1} {
        set location [pins_centre $pins]
        set cell sky130_fd_sc_hd__clkbuf_4
    } else {
        lassign [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.72}]]
    }
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [inside_core {*}$location] -buffer_name $name -net_name $name
}

proc clock_input {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    return [sta_pin $input]
}

# A branch is the registers behind one clock gate, or the registers of one free
# leaf. Where a buffer of the builder's drives registers beside other clock
# buffers, its registers alone form the branch, and their stage is inserted in
# front of them rather than in front of the buffer.
proc drives_buffers {inst} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__clk* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Registers grouped by branch: a dict of arrivals by branch head, and a dict
# of the pins in front of which a branch's stage goes
proc register_branches {pins} {
    set branches [dict create]
    set branch_pins [dict create]
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            continue
        }
        set leaf [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        set leaf [$leaf getInst]
        set gate [expr {[string match *dlclkp* [[$leaf getMaster] getName]] ? $leaf : [branch_gate $leaf]}]
        if {$gate ne ""} {
            set head [$gate getName]
            dict set branch_pins $head [list [clock_input $gate]]
        } elseif {[drives_buffers $leaf]} {
            set head "[$leaf getName] registers"
            dict lappend branch_pins $head $pin
        } else {
            set head [$leaf getName]
            dict set branch_pins $head [list [clock_input $leaf]]
        }
        dict lappend branches $head $arrival
    }
    return [list $branches $branch_pins]
}

# Registers grouped by leaf: the cell that drives their clock pins. A leaf
# buffer that drives registers alone takes a stage in front of its input;
# otherwise the stage goes in front of the registers themselves.
proc register_leaves {pins} {
    set leaves [dict create]
    set leaf_pins [dict create]
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            continue
        }
        set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
        if {[string match sky130_fd_sc_hd__clkbuf_* [[$leaf getMaster] getName]] && ![drives_buffers $leaf]} {
            set head [$leaf getName]
            dict set leaf_pins $head [list [clock_input $leaf]]
        } else {
            set head "[$leaf getName] registers"
            dict lappend leaf_pins $head $pin
        }
        dict lappend leaves $head $arrival
    }
    return [list $leaves $leaf_pins]
}

# LONG NETS
# repair_design sizes the nets that an ECO round has touched by wire load
# (EST-0027), and sees the extracted edges of the others only as estimates,
# so a buf_12 kept a 2.29 ns edge at ss on a long net (top_eco_06). Every
# load pin over the slew limit on the extracted layout, clock pins aside
# (the ECO groups the loads of a long clock net), gets a
# buf_8 (a clkbuf_16 after a clock cell) halfway between its driver and the
# late loads of its net, off the macros, which cuts the wire's delay about
# fourfold.
proc long_net_pins {} {
    tee -variable report -quiet {report_check_types -max_slew -violators}
    set nets [dict create]
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input" || [sta::is_clock $pin]} {
            continue
        }
        set net [get_nets -of_objects $pin]
        if {![string match */DIODE $name]} {
            dict lappend nets [get_full_name $net] $pin
            continue
        }
        # A diode over the limit stands beside a load that is nearly so: the
        # net's loads over 0.65 ns take its place.
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {![string match */DIODE [get_full_name $load]] && [get_property $load slew_max] > 0.65} {
                dict lappend nets [get_full_name $net] $load
            }
        }
    }
    dict for {name pins} $nets {
        dict set nets $name [by_name $pins]
    }
    return $nets
}

# A point inside a macro moves 3 um past the macro's nearest edge.
proc outside_macros {x y} {
    global block dbu
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        set moves [list [list [expr {$x0 - 3}] $y [expr {$x - $x0}]] [list [expr {$x1 + 3}] $y [expr {$x1 - $x}]] \
            [list $x [expr {$y0 - 3}] [expr {$y - $y0}]] [list $x [expr {$y1 + 3}] [expr {$y1 - $y}]]]
        lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
    return [inside_core $x $y]
}

proc repair_long_nets {nets prefix} {
    global dbu
    set index 0
    dict for {name pins} $nets {
        set net [get_nets $name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        lassign [pin_location $driver $dbu] driver_x driver_y
        lassign [pins_centre $pins] centre_x centre_y
        lassign [outside_macros [expr {($driver_x + $centre_x) / 2.0}] [expr {($driver_y + $centre_y) / 2.0}]] x y
        # A clock net keeps clock cells.
        set cell [expr {[string match *clk* [get_property [get_cells -of_objects $driver] ref_name]] ?
            "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_8"}]
        puts [format "long net %s: %d late loads, %s at (%.1f %.1f)" $name [llength $pins] $cell $x $y]
        insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
            -buffer_name ${prefix}_$index -net_name ${prefix}_$index
        incr index
    }
    puts "long nets repaired: $index"
}
