# EDITS OF THE ECO'S LAST ROUND
# Clock insertion and stranded antenna diodes, for eco_last.tcl. Needs: block,
# dbu, corners, the procedures of clock_edits.tcl and balance_procs.tcl.

# CLOCK INSERTION
# The specification holds the clock's insertion delay to 6.0 ns at the slow
# corner. On release 1.4's floorplan the configuration clock's tree wanders:
# from its gate beside the clock pin (1657, 44) its path runs up to
# clkbuf_2_0_0_config_clk at (1016, 1066), back down to (1087, 775), and then
# 600 um and 600 um again on two clkbuf_16 stages (0.30 and 0.39 pF) to a
# group of 50 registers at (2290, 860), which the flat check found at
# 6.428 ns (release run 08). The straight distance from the gate is 1,450 um.
#
# A register clock pin whose late arrival at ss is over the limit is traced up
# its tree to the highest buffer below which every register is late as well
# (the head). The head's loads are hung on a relay of clkbuf_16 stages, about
# 300 or 400 um apart on the straight line, from a tap net: the head's input
# net or one of the five nets above it. Each tap and spacing is tried with the
# new wires' capacitance from their half-perimeter; the trial kept is the
# latest one within the target, or else the earliest, where every new
# buffer's pins stay within 0.5 ns of slew. The head, left without loads, is
# removed.
proc late_register_pins {limit} {
    set late {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set arrival [clock_arrival $pin]
        if {$arrival ne "" && $arrival > $limit} {
            lappend late [list $iterm $arrival]
        }
    }
    return [lsort -real -decreasing -index 1 [lsort -index 0 -command {apply {{a b} {
        string compare [[$a getInst] getName] [[$b getInst] getName]}}} $late]]
}

# Latest clock arrival over a list of sink pins (db), in ns
proc sinks_arrival {sinks} {
    sta::find_timing_cmd 0
    set latest 0.0
    foreach iterm $sinks {
        set arrival [clock_arrival [sta_pin $iterm]]
        if {$arrival ne ""} {
            set latest [expr {max($latest, $arrival)}]
        }
    }
    return $latest
}

proc late_head {iterm floor} {
    set head ""
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        set inst [$driver getInst]
        set sinks [sinks_below $inst]
        set early [lmap sink $sinks {
            set arrival [clock_arrival [sta_pin $sink]]
            if {$arrival ne "" && $arrival > $floor} continue
            set sink
        }]
        if {$early ne ""} {
            break
        }
        set head $inst
        set net [[$inst findITerm A] getNet]
    }
    return $head
}

# A relay stage keeps 12 um from every macro's edge: one 3 um past the top
# edge of u_bank3, where the banks' clock net reaches its pin, left the router
# with a short between that net and the bank that no iteration removed. The
# channels between the banks are 29.4 and 29.9 um wide, so a stage there
# stands in their middle.
proc clear_of_macros {x y margin} {
    global block dbu
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] / double($dbu) - $margin}]
            set y0 [expr {[$box yMin] / double($dbu) - $margin}]
            set x1 [expr {[$box xMax] / double($dbu) + $margin}]
            set y1 [expr {[$box yMax] / double($dbu) + $margin}]
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
                continue
            }
            set moves [list [list $x0 $y [expr {$x - $x0}]] [list $x1 $y [expr {$x1 - $x}]] \
                [list $x $y0 [expr {$y - $y0}]] [list $x $y1 [expr {$y1 - $y}]]]
            lassign [lindex [lsort -real -index 2 $moves] 0] x y
            set moved 1
        }
        if {!$moved} {
            break
        }
    }
    return [inside_core $x $y]
}
proc place_relay_cell {name x y} {
    global block dbu
    lassign [clear_of_macros $x $y 12.0] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${name}_cell]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return [list $inst $net]
}

set relay_index 0
# Trial relay: the pins onto a chain of clkbuf_16 from the tap's driver to
# the pins' centre, with hops of at most the given length. Returns what
# undoes it.
proc apply_relay {pins tap hop name} {
    global dbu wire_ff_per_um
    set old [lmap iterm $pins {$iterm getNet}]
    lassign [[[$tap getFirstOutput] getInst] getLocation] x y
    set start [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.72}]]
    set points {}
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set end [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points] + 2.72}]]
    set distance [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    set stages [expr {max(1, int(ceil($distance / $hop)))}]
    set made {}
    set input $tap
    set driver_point $start
    for {set stage 0} {$stage < $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set x [expr {[lindex $start 0] + $fraction * ([lindex $end 0] - [lindex $start 0])}]
        set y [expr {[lindex $start 1] + $fraction * ([lindex $end 1] - [lindex $start 1])}]
        lassign [place_relay_cell ${name}_$stage $x $y] inst net
        [$inst findITerm A] connect $input
        if {$stage > 0} {
            lassign [$inst getLocation] cx cy
            set here [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
            set_load [expr {[half_perimeter [list $driver_point $here]] * $wire_ff_per_um / 1000.0}] [sta_net $input]
            set driver_point $here
        }
        lappend made $inst $net
        set input $net
    }
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $input
    }
    set_load [expr {[half_perimeter [concat [list $driver_point] $points]] * $wire_ff_per_um / 1000.0}] [sta_net $input]
    return [list $pins $old $made $stages]
}

proc relay_slew {undo} {
    set worst 0.0
    foreach {inst net} [lindex $undo 2] {
        foreach pin {A X} {
            set worst [expr {max($worst, [get_property [get_pins [$inst getName]/$pin] slew_max])}]
        }
    }
    return $worst
}

proc repair_insertion {limit target} {
    global relay_index
    set late [late_register_pins $limit]
    if {$late eq ""} {
        puts [format "clock insertion: no register over %.2f ns at ss" $limit]
        return {}
    }
    set heads {}
    foreach item $late {
        lassign $item iterm arrival
        set head [late_head $iterm [expr {$limit - 0.3}]]
        if {$head eq ""} {
            puts [format "clock insertion: %s at %.3f ns has no buffer above it with only late registers, left" \
                [[$iterm getInst] getName] $arrival]
            continue
        }
        if {$head ni $heads} {
            lappend heads $head
        }
    }
    set edited {}
    foreach head $heads {
        set sinks [sinks_below $head]
        set before [sinks_arrival $sinks]
        set out_net [[$head findITerm X] getNet]
        set pins [lmap iterm [$out_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        set in_net [[$head findITerm A] getNet]
        set best ""
        foreach tap [concat [list $in_net] [nets_above $in_net]] {
            foreach hop {300.0 400.0} {
                set undo [apply_relay $pins $tap $hop eco_relay_$relay_index]
                set after [sinks_arrival $sinks]
                set slew [relay_slew $undo]
                set stages [lindex $undo 3]
                undo_trial [lrange $undo 0 2]
                puts [format "  trial %s from %s, %d stages of %.0f um: %.3f ns, new pins %.3f ns of slew" \
                    [$head getName] [$tap getName] $stages $hop $after $slew]
                if {$slew > 0.5} {
                    continue
                }
                set fits [expr {$after <= $target}]
                if {$best eq ""} {
                    set take 1
                } else {
                    lassign $best best_fits best_after
                    set take [expr {($fits && !$best_fits) || ($fits && $best_fits && $after > $best_after)
                        || (!$fits && !$best_fits && $after < $best_after)}]
                }
                if {$take} {
                    set best [list $fits $after $tap $hop]
                }
            }
        }
        if {$best eq "" || [lindex $best 1] > $before - 0.1} {
            puts [format "clock insertion: %s (%d registers, %.3f ns): no better relay" [$head getName] \
                [llength $sinks] $before]
            continue
        }
        lassign $best fits after tap hop
        set undo [apply_relay $pins $tap $hop eco_relay_$relay_index]
        incr relay_index
        set after [sinks_arrival $sinks]
        puts [format "clock insertion: %s (%d registers) %.3f -> %.3f ns, %d clkbuf_16 from %s" [$head getName] \
            [llength $sinks] $before $after [lindex $undo 3] [$tap getName]]
        foreach {inst net} [lindex $undo 2] {
            lappend edited $net
        }
        if {[llength [$out_net getITerms]] == 1} {
            [$head findITerm A] disconnect
            [$head findITerm X] disconnect
            puts "clock insertion: [$head getName] has no load left and is removed"
            odb::dbInst_destroy $head
            odb::dbNet_destroy $out_net
        }
    }
    return $edited
}

# STRANDED DIODES
# The long-net repair of the first rounds moves a net's late loads behind a
# new buffer and leaves the net's antenna diodes where they stood: on release
# run 08's net8159 three diodes stayed 475 um from their buf_16 at up to
# 0.979 ns of slew at ss, with the one gate that they had guarded behind the
# buffer beside them. A diode over the slew limit moves to the net, among its
# own and those of the buffers on it, whose nearest other load stands nearest
# the diode; the antenna check of the route adds a diode wherever a gate then
# needs one.
proc move_stranded_diodes {report} {
    global dbu
    set moved {}
    foreach {line name} [regexp -all -inline -line {^(\S+/DIODE)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found dx dy
        set candidates [list $net]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [is_buffer $inst] && [$inst findITerm X] ne "NULL"
                    && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend candidates [[$inst findITerm X] getNet]
            }
        }
        set best ""
        foreach candidate $candidates {
            foreach load [$candidate getITerms] {
                if {![$load isInputSignal] || [string match *diode* [[[$load getInst] getMaster] getName]]} {
                    continue
                }
                lassign [$load getAvgXY] found x y
                set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $candidate]
                }
            }
        }
        if {$best eq "" || [lindex $best 1] eq $net} {
            continue
        }
        $iterm disconnect
        $iterm connect [lindex $best 1]
        puts [format "diode %s: from %s to %s, whose nearest load stands %.1f um from it" \
            [get_full_name $pin] [$net getName] [[lindex $best 1] getName] [lindex $best 0]]
        lappend moved $net [lindex $best 1]
    }
    return $moved
}
