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
# (the head). The head's loads are hung on a relay of clkbuf_16 stages, 150
# to 400 um apart along an L-shaped path (apply_relay), from a tap net: the
# head's input net or one of the five nets above it. Each tap and spacing is
# tried with the new wires' capacitance from their half-perimeter; the trial
# kept is the latest one within the target, or else the earliest, where every
# stage stands outside the relay zones and every new buffer's pins stay
# within 0.5 ns of slew. The head, left without loads, is removed.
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

# Relay stages stand off the macros and out of the channels between them.
# One stage 3 um above u_bank3's top edge, and in a second trial one in the
# middle of the channel above u_bank3's clock pin, left the router a short or
# a spacing fault on the banks' clock net at that pin for 50 iterations. The
# zones are every macro grown by 12 um, and every gap of less than 40 um
# between two macros that face each other, grown by 12 um at its mouths.
proc relay_zones {} {
    global block dbu
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    set zones [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        list [expr {$x0 - 12}] [expr {$y0 - 12}] [expr {$x1 + 12}] [expr {$y1 + 12}]
    }]
    foreach a $boxes {
        lassign $a ax0 ay0 ax1 ay1
        foreach b $boxes {
            lassign $b bx0 by0 bx1 by1
            # b above a, or b right of a, by less than 40 um
            if {$by0 >= $ay1 && $by0 - $ay1 < 40 && min($ax1, $bx1) > max($ax0, $bx0)} {
                lappend zones [list [expr {max($ax0, $bx0) - 12}] $ay1 [expr {min($ax1, $bx1) + 12}] $by0]
            }
            if {$bx0 >= $ax1 && $bx0 - $ax1 < 40 && min($ay1, $by1) > max($ay0, $by0)} {
                lappend zones [list $ax1 [expr {max($ay0, $by0) - 12}] $bx0 [expr {min($ay1, $by1) + 12}]]
            }
        }
    }
    return $zones
}
proc in_zones {zones x y} {
    foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}
proc place_relay_cell {name x y} {
    global block dbu
    lassign [inside_core $x $y] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${name}_cell]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return [list $inst $net]
}

set relay_index 0
# Share of a path's sample points, one every 20 um, that fall in the zones
proc path_in_zones {zones corners} {
    set inside 0
    set samples 0
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set steps [expr {max(1, int((abs($bx - $ax) + abs($by - $ay)) / 20.0))}]
        for {set k 0} {$k <= $steps} {incr k} {
            incr samples
            incr inside [in_zones $zones [expr {$ax + ($bx - $ax) * $k / double($steps)}] \
                [expr {$ay + ($by - $ay) * $k / double($steps)}]]
        }
    }
    return [expr {double($inside) / $samples}]
}
# The nearest point along the path, within 150 um of the given distance,
# that lies outside the zones, with 1; the given point and 0 where there is
# none
proc path_point_clear {zones corners distance length} {
    for {set step 0} {$step <= 150} {incr step 5} {
        foreach d [list [expr {$distance + $step}] [expr {$distance - $step}]] {
            if {$d < 0 || $d > $length} {
                continue
            }
            lassign [path_point $corners $d] x y
            if {![in_zones $zones $x $y]} {
                return [list $x $y 1]
            }
        }
    }
    return [concat [path_point $corners $distance] 0]
}
# The point at a distance along a path of corners
proc path_point {corners distance} {
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$distance <= $length || $b eq [lindex $corners end]} {
            set f [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
            return [list [expr {$ax + $f * ($bx - $ax)}] [expr {$ay + $f * ($by - $ay)}]]
        }
        set distance [expr {$distance - $length}]
    }
}

# Trial relay: the pins onto a chain of clkbuf_16 from the tap's driver to
# the pins' centre, with hops of at most the given length. The chain follows
# the one of the two L-shaped paths between them that runs less through the
# zones above, and each stage takes the nearest point of the path outside
# them: on the straight line, the stages that fell on the banks were pushed
# into the channel between them, where the global route sent the first hop
# round a loop of 5 mm (0.69 pF) in a trial. With estimate 1 the new wires'
# capacitance is set from their half-perimeter; the relay that is kept has
# none, since a load set on a net stands in the timer in place of the
# extracted one (in that trial the last round read no slew over the limit on
# the 0.69 pF net, and the functional ECO, in a session of its own, read
# 1.39 ns). Returns what undoes it.
proc apply_relay {pins tap hop name {estimate 1}} {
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
    set zones [relay_zones]
    set across [list $start [list [lindex $end 0] [lindex $start 1]] $end]
    set upward [list $start [list [lindex $start 0] [lindex $end 1]] $end]
    set path [expr {[path_in_zones $zones $upward] < [path_in_zones $zones $across] ? $upward : $across}]
    set distance [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    set stages [expr {max(1, int(ceil($distance / $hop)))}]
    set made {}
    set input $tap
    set driver_point $start
    set clear 1
    for {set stage 0} {$stage < $stages} {incr stage} {
        lassign [path_point_clear $zones $path [expr {$distance * $stage / double($stages)}] $distance] x y ok
        set clear [expr {$clear && $ok}]
        lassign [place_relay_cell ${name}_$stage $x $y] inst net
        [$inst findITerm A] connect $input
        if {$stage > 0} {
            lassign [$inst getLocation] cx cy
            set here [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
            if {$estimate} {
                set_load [expr {[half_perimeter [list $driver_point $here]] * $wire_ff_per_um / 1000.0}] [sta_net $input]
            }
            set driver_point $here
        }
        lappend made $inst $net
        set input $net
    }
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $input
    }
    if {$estimate} {
        set_load [expr {[half_perimeter [concat [list $driver_point] $points]] * $wire_ff_per_um / 1000.0}] \
            [sta_net $input]
    }
    return [list $pins $old $made $stages $clear]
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
            foreach hop {150.0 200.0 300.0 400.0} {
                set undo [apply_relay $pins $tap $hop eco_relay_$relay_index]
                set after [sinks_arrival $sinks]
                set slew [relay_slew $undo]
                lassign [lrange $undo 3 4] stages clear
                undo_trial [lrange $undo 0 2]
                puts [format "  trial %s from %s, %d stages of %.0f um%s: %.3f ns, new pins %.3f ns of slew" \
                    [$head getName] [$tap getName] $stages $hop [expr {$clear ? "" : " (a stage in a zone)"}] \
                    $after $slew]
                if {$slew > 0.5 || !$clear} {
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
        set undo [apply_relay $pins $tap $hop eco_relay_$relay_index 0]
        incr relay_index
        puts [format "clock insertion: %s (%d registers) %.3f -> %.3f ns estimated, %d clkbuf_16 from %s" \
            [$head getName] [llength $sinks] $before $after [lindex $undo 3] [$tap getName]]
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
