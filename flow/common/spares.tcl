# SPARE CELL GROUPS
# Cells of a group in two rows: the registers below, the gate and logic above.
set spare_rows {
    {reg_0 dfrtp_1 reg_1 dfrtp_1 scan_reg sdfrtp_1}
    {gate sdlclkp_1 clock_buf clkbuf_4 inv_0 inv_2 inv_1 inv_2 nand nand2_2 nor nor2_2 aoi a21oi_2 mux mux2_2 buf buf_4 tie conb_1}
}

# Nearest point to x y on a 10 um grid that lies in the core, clear of its
# edge and of every box by halo.
proc spare_free_point {x y boxes core halo} {
    lassign $core x0 y0 x1 y1
    set best {}
    set best_distance 1e9
    for {set dx -400} {$dx <= 400} {incr dx 10} {
        for {set dy -400} {$dy <= 400} {incr dy 10} {
            set distance [expr {abs($dx) + abs($dy)}]
            if {$distance >= $best_distance} {
                continue
            }
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            if {$px < $x0 + $halo || $px > $x1 - $halo || $py < $y0 + $halo || $py > $y1 - $halo} {
                continue
            }
            set free 1
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$px > $bx0 - $halo && $px < $bx1 + $halo && $py > $by0 - $halo && $py < $by1 + $halo} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set best [list $px $py]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Group centres for the placed registers. Each cell of a columns x rows
# lattice over the core that holds at least min_registers registers gets a
# group at their mean, moved off the macros and the keep-out boxes (in um).
# Then, while some register stands farther than max_distance from every
# group, the registers within half that distance of the farthest one get a
# group of their own at their mean.
proc spare_centres {columns rows min_registers halo max_distance {keep_out {}}} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set area [$block getCoreArea]
    set core [list [expr {[$area xMin] / double($unit)}] [expr {[$area yMin] / double($unit)}] \
        [expr {[$area xMax] / double($unit)}] [expr {[$area yMax] / double($unit)}]]
    lassign $core x0 y0 x1 y1
    set boxes $keep_out
    set registers {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
                [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
        } elseif {[[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]]} {
            lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
        }
    }

    # LATTICE
    foreach point $registers {
        lassign $point x y
        set column [expr {min($columns - 1, max(0, int(($x - $x0) * $columns / ($x1 - $x0))))}]
        set row [expr {min($rows - 1, max(0, int(($y - $y0) * $rows / ($y1 - $y0))))}]
        lappend members([expr {$row * $columns + $column}]) $point
    }
    set centres {}
    foreach cell [lsort -integer [array names members]] {
        if {[llength $members($cell)] >= $min_registers} {
            set centre [spare_free_point {*}[spare_mean $members($cell)] $boxes $core $halo]
            if {$centre ne {}} {
                lappend centres $centre
            }
        }
    }

    # COVER
    while {1} {
        set worst 0
        set farthest {}
        foreach point $registers {
            set nearest 1e9
            foreach centre $centres {
                set nearest [expr {min($nearest, abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]))}]
            }
            if {$nearest > $worst} {
                set worst $nearest
                set farthest $point
            }
        }
        if {$worst <= $max_distance} {
            break
        }
        set near {}
        foreach point $registers {
            if {abs([lindex $point 0] - [lindex $farthest 0]) + abs([lindex $point 1] - [lindex $farthest 1]) <= $max_distance / 2.0} {
                lappend near $point
            }
        }
        set centre [spare_free_point {*}[spare_mean $near] $boxes $core $halo]
        if {$centre eq {} || $centre in $centres} {
            error [format "spares: no group within %.0f um of the register at (%.1f, %.1f)" $max_distance {*}$farthest]
        }
        lappend centres $centre
    }
    return $centres
}

proc spare_mean {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# One group at each centre, before legalization. Every input is tied to the
# group's tie cell and every output stays open, so no clock, scan or timing
# path reaches a spare and the tree builder and repairs leave them alone.
proc insert_spares {centres} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set unit [$block getDbUnitsPerMicron]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core_x [[$block getCoreArea] xMin]
    set core_y [[$block getCoreArea] yMin]
    set group 0
    foreach centre $centres {
        set prefix [format spare_%02d $group]
        set tie_net [odb::dbNet_create $block ${prefix}_lo]
        set y [expr {$core_y + round(([lindex $centre 1] * $unit - $core_y) / $row_height - 1) * $row_height}]
        foreach cells $::spare_rows {
            set width 0
            foreach {kind master} $cells {
                incr width [[$db findMaster sky130_fd_sc_hd__$master] getWidth]
            }
            set x [expr {$core_x + round(([lindex $centre 0] * $unit - $width / 2.0 - $core_x) / $site_width) * $site_width}]
            set orient R0
            foreach row [$block getRows] {
                if {[lindex [$row getOrigin] 1] == $y} {
                    set orient [$row getOrient]
                }
            }
            foreach {kind master} $cells {
                set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] ${prefix}_$kind]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr x [[$inst getMaster] getWidth]
                if {$kind eq "tie"} {
                    [$inst findITerm LO] connect $tie_net
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
            }
            incr y $row_height
        }
        incr group
    }
    global_connect
    puts "spares: $group groups"
}

# Once legalized, the spares stay where they are.
proc fix_spares {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}
