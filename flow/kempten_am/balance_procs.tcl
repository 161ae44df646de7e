# CLOCK TREE EDITS OF THE ECO'S BALANCES
# Tree cells, the nets above a net, and trial edits that hang clock pins on a
# tap net through new buffers and undo them. The balance at the bank pins
# (port_balance.tcl) and the last round's port registers (eco_last.tcl) use
# them. Needs: block, dbu and the procedures of clock_edits.tcl.

proc is_tree_cell {inst} {
    return [expr {[regexp {^sky130_fd_sc_hd__(clkbuf_|buf_|clkdlybuf|.*dlclkp)} [[$inst getMaster] getName]]
        && ![string match spare_* [$inst getName]]}]
}
proc is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(clkbuf_|buf_)} [[$inst getMaster] getName]]
}
proc tree_input {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    return $input
}
proc tree_output {inst} {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
    }
    return $output
}

# Clock sinks below a tree cell: register clock pins, and anything else
# (SRAM or bank clock pins) as "other"
proc sinks_below {inst} {
    set sinks {}
    set net [[tree_output $inst] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[is_tree_cell $load] && [tree_input $load] eq $iterm} {
            lappend sinks {*}[sinks_below $load]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Nets above a net: the input nets of the buffers in front of it, up to five
# stages and never past a gate
proc nets_above {net} {
    set nets {}
    for {set stage 0} {$stage < 5} {incr stage} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
        lappend nets $net
    }
    return $nets
}

# A trial edit: the unit's input pins onto a tap net through a new buffer.
# The buffer stands beside the tap's driver, so that the tap takes no long
# wire, and drives the wire to the unit. A pair of cells ("first+second")
# puts the second beside the unit's pins, so that the first takes the long
# wire and the second the pins, which keeps the edge at the pins sharp over a
# long distance. Until the new wires are routed, each one's capacitance is set
# from the half-perimeter of its pins. It returns what undoes the edit.
set wire_ff_per_um 0.18
# The cell takes the name that eco_finish would give it. A net that shares
# its name with an instance is misread from the SPEF of the next extraction
# (STA-1652 on every node of the balance's nets in the last round).
proc place_cell {cell name x y} {
    global block dbu
    lassign [outside_macros $x $y] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_cell]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return [list $inst $net]
}
proc half_perimeter {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc apply_trial {pins tap cells name {estimate 1}} {
    global dbu wire_ff_per_um
    set old [lmap iterm $pins {$iterm getNet}]
    lassign [[[$tap getFirstOutput] getInst] getLocation] x y
    set tap_point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.72}]]
    set load_points {}
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        lappend load_points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set centre [list [expr {[tcl::mathop::+ {*}[lmap point $load_points {lindex $point 0}]] / [llength $load_points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $load_points {lindex $point 1}]] / [llength $load_points] + 2.72}]]
    set made {}
    lassign [split $cells +] first second
    lassign [place_cell $first $name {*}$tap_point] inst net
    [$inst findITerm A] connect $tap
    lappend made $inst $net
    set driver_point $tap_point
    if {$second ne ""} {
        lassign [place_cell $second ${name}_leaf {*}$centre] leaf leaf_net
        [$leaf findITerm A] connect $net
        if {$estimate} {
            set_load [expr {[half_perimeter [list $tap_point $centre]] * $wire_ff_per_um / 1000.0}] [sta_net $net]
        }
        lappend made $leaf $leaf_net
        set net $leaf_net
        set driver_point $centre
    }
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    if {$estimate} {
        set_load [expr {[half_perimeter [concat [list $driver_point] $load_points]] * $wire_ff_per_um / 1000.0}] \
            [sta_net $net]
    }
    return [list $pins $old $made]
}
proc undo_trial {undo} {
    lassign $undo pins old made
    foreach iterm $pins net_before $old {
        $iterm disconnect
        $iterm connect $net_before
    }
    foreach {inst net} $made {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
        }
    }
    foreach {inst net} $made {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
