set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $message"
    } else {
        fail $message
    }
}

proc figure {name value format} {
    puts [format "FIGURE %s $format" $name $value]
}

proc stop {message} {
    puts "FAIL  $message"
    puts "spare_check: stopped"
    exit 1
}

# SETTINGS
# The least count is read from MIN_GROUPS, because bash drops an assignment to GROUPS.
foreach name {ODB LEVEL MIN_GROUPS DISTANCE SHARE_MIN SHARE_MAX} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
}
set level $::env(LEVEL)
set expected_groups [string trim $::env(MIN_GROUPS)]
set distance_limit [string trim $::env(DISTANCE)]
set share_min [string trim $::env(SHARE_MIN)]
set share_max [string trim $::env(SHARE_MAX)]
if {$level ni {am_bank kempten_am}} {
    stop "LEVEL $level is neither am_bank nor kempten_am"
}
if {![string is integer -strict $expected_groups] || $expected_groups < 1} {
    stop "MIN_GROUPS $expected_groups is not a positive count"
}
if {![string is double -strict $share_min] || ![string is double -strict $share_max] || $share_min > $share_max} {
    stop "SHARE_MIN $share_min and SHARE_MAX $share_max are not a band in percent"
}
if {![string is double -strict $distance_limit] || $distance_limit <= 0} {
    stop "DISTANCE $distance_limit is not a positive distance in um"
}

# DATABASE
if {![file readable $::env(ODB)]} {
    stop "$::env(ODB) is missing"
}
if {[catch {read_db $::env(ODB)} message]} {
    stop "$::env(ODB) cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    stop "$::env(ODB) does not hold $level"
}
set unit [expr {double([$block getDbUnitsPerMicron])}]

# USED SPARES
# USED names a file of spares taken by a metal-only change, one instance a line.
set used_names {}
if {[info exists ::env(USED)] && [string trim $::env(USED)] ne ""} {
    set used_file [string trim $::env(USED)]
    if {![file readable $used_file]} {
        stop "USED list $used_file is missing"
    }
    set stream [open $used_file]
    set lines [split [read $stream] \n]
    close $stream
    set number 0
    foreach line $lines {
        incr number
        set line [string trim [lindex [split $line #] 0]]
        if {$line eq ""} {
            continue
        }
        if {![regexp {^\S+$} $line]} {
            stop "USED line $number is not one instance name: $line"
        }
        lappend used_names $line
    }
    set used_names [lsort -unique $used_names]
}
foreach name $used_names {
    set used($name) 1
}

# SPARE KINDS
set spare_masters {
    reg_0 dfrtp_1 reg_1 dfrtp_1 scan_reg sdfrtp_1 gate sdlclkp_1 clock_buf clkbuf_4
    inv_0 inv_2 inv_1 inv_2 nand nand2_2 nor nor2_2 aoi a21oi_2
    mux mux2_2 buf buf_4 tie conb_1
}

# CELL CLASSES
# Fill, decap and taps only take up space, so they are left out of the share.
proc master_class {master} {
    global master_classes
    set name [$master getName]
    if {[info exists master_classes($name)]} {
        return $master_classes($name)
    }
    set type [$master getType]
    set standard [expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}
        && ![regexp {__(fill|decap|tap)} $name]}]
    set clock_pins {}
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            lappend clock_pins [$mterm getName]
        }
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            switch [$mterm getIoType] {
                INPUT { incr inputs }
                OUTPUT { incr outputs }
            }
        }
    }
    if {!$standard} {
        set class other
    } elseif {[string match *dlclkp* $name]} {
        set class gate
    } elseif {[$master isSequential] || [llength $clock_pins] > 0} {
        set class register
    } elseif {$inputs == 1 && $outputs == 1} {
        set class buffer
    } else {
        set class logic
    }
    set master_classes($name) [list $class $clock_pins]
    return $master_classes($name)
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# INSTANCES
set standard_cells 0
set standard_area 0.0
set spare_cells 0
set spare_area 0.0
set registers {}
set covered {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set class [lindex [master_class $master] 0]
    set spare [string match spare_* $name]
    if {$class ne "other"} {
        set area [expr {[$master getWidth] * double([$master getHeight]) / $unit / $unit}]
        incr standard_cells
        set standard_area [expr {$standard_area + $area}]
        if {$spare} {
            incr spare_cells
            set spare_area [expr {$spare_area + $area}]
        } elseif {$class in {register gate}} {
            lappend registers $inst
        }
        if {!$spare && $class eq "register"} {
            lappend covered $inst
        }
    }
    if {!$spare} {
        continue
    }

    if {![regexp {^spare_([0-9][0-9])_(.+)$} $name -> group kind] || ![dict exists $spare_masters $kind]} {
        fail "[plain $name] is named as a spare but has no known kind"
        continue
    }
    lappend members($group) $inst
    dict incr kinds($group) $kind
    set spare_names([plain $name]) 1
}

set used_count 0
foreach name $used_names {
    if {[info exists spare_names($name)]} {
        incr used_count
    } else {
        fail "$name is listed as used but is not a spare instance"
    }
}

# CLOCK NETS
# A net is a clock net when it carries a clock pin of a register or clock gate, or when it
# is reached from clk or ring_clk through buffers, inverters and clock gates. A used spare
# counts as an ordinary cell here.
set pending {}
foreach name {clk ring_clk} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend pending $net
    }
}
foreach inst $registers {
    foreach pin [lindex [master_class [$inst getMaster]] 1] {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            lappend pending $net
        }
    }
}
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[info exists clock_nets([$net getId])]} {
        continue
    }
    set clock_nets([$net getId]) [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![$iterm isInputSignal] || ([string match spare_* $name] && ![info exists used([plain $name])])} {
            continue
        }
        lassign [master_class [$inst getMaster]] class clock_pins
        if {$class eq "buffer" || ($class eq "gate" && [[$iterm getMTerm] getName] in $clock_pins)} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
puts "info  [array size clock_nets] clock nets"

# GROUPS
set centres {}
foreach group [lsort [array names members]] {
    set tie_name spare_${group}_lo
    set tie_net [$block findNet $tie_name]
    if {$tie_net eq "NULL"} {
        fail "group $group has no net $tie_name"
    }

    # Kinds
    foreach {kind master} $spare_masters {
        set count [expr {[dict exists $kinds($group) $kind] ? [dict get $kinds($group) $kind] : 0}]
        if {$count == 0} {
            fail "group $group has no $kind"
        } elseif {$count != 1} {
            fail "group $group has $count cells of kind $kind, expected 1"
        }
    }

    set sum_x 0.0
    set sum_y 0.0
    set statuses {}
    foreach inst $members($group) {
        set name [$inst getName]
        regexp {^spare_[0-9][0-9]_(.+)$} $name -> kind
        set master sky130_fd_sc_hd__[dict get $spare_masters $kind]
        if {[[$inst getMaster] getName] ne $master} {
            fail "$name is a [[$inst getMaster] getName], expected $master"
        }

        # Placement
        set status [$inst getPlacementStatus]
        lappend statuses $status
        if {![$inst isPlaced]} {
            fail "$name is not placed"
        } elseif {$status ne "FIRM"} {
            fail "$name is $status, not FIRM"
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $unit}]

        # A used spare keeps the master and place rules but leaves the tie, open-output and
        # clock rules. A used tie cell must still drive its net for the rest of the group.
        if {[info exists used([plain $name])]} {
            set input_nets {}
            set tied {}
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                if {$kind eq "tie" && $pin eq "LO"} {
                    if {$net eq "NULL" || $net ne $tie_net} {
                        fail "[pin_name $iterm] does not drive $tie_name"
                    }
                } elseif {[$iterm isInputSignal]} {
                    if {$net eq "NULL"} {
                        fail "[pin_name $iterm] of a used spare is on no net"
                        continue
                    }
                    lappend input_nets [plain [$net getName]]
                    if {$net eq $tie_net} {
                        lappend tied $pin
                    }
                }
            }
            if {[llength $tied] > 0} {
                fail "[plain $name] is listed as used but still tied at [join $tied {, }]"
            }
            set input_nets [join [lsort -unique $input_nets] ", "]
            if {$input_nets eq ""} {
                set input_nets "no net"
            }
            puts "info  used: [plain $name] (inputs on $input_nets)"
            continue
        }

        # Pins
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && [info exists clock_nets([$net getId])]} {
                fail "[pin_name $iterm] is on clock net [$net getName]"
            }
            if {$kind eq "tie" && [[$iterm getMTerm] getName] eq "LO"} {
                if {$net eq "NULL" || $net ne $tie_net} {
                    fail "[pin_name $iterm] does not drive $tie_name"
                }
            } elseif {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    fail "[pin_name $iterm] is on no net, not $tie_name"
                } elseif {$net ne $tie_net} {
                    fail "[pin_name $iterm] is on [$net getName], not $tie_name"
                }
            } elseif {$net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                if {$loads > 0} {
                    fail "[pin_name $iterm] drives $loads [expr {$loads == 1 ? "pin" : "pins"}] on [$net getName]"
                }
            }
        }
    }

    # Tie net reaches this group alone. Antenna diodes may hang on it: the short
    # met1 wire to a register's RESET_B breaks the side-area ratio.
    if {$tie_net ne "NULL"} {
        set strangers {}
        set diodes 0
        foreach iterm [$tie_net getITerms] {
            set inst [$iterm getInst]
            if {[string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]} {
                incr diodes
            } elseif {![string match spare_${group}_* [$inst getName]]} {
                lappend strangers [pin_name $iterm]
            }
        }
        if {$diodes > 0} {
            puts "info  $tie_name carries $diodes antenna diodes"
        }
        foreach bterm [$tie_net getBTerms] {
            lappend strangers [$bterm getName]
        }
        if {[llength $strangers] > 0} {
            fail "$tie_name also reaches pins outside group $group ([join [lrange $strangers 0 4]])"
        }
    }

    set count [llength $members($group)]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    lappend centres [list $group $centre_x $centre_y]
    set contents {}
    foreach kind [lsort [dict keys $kinds($group)]] {
        lappend contents "$kind [dict get $kinds($group) $kind]"
    }
    puts [format "group %s  x %7.1f  y %7.1f  %-8s %s" $group $centre_x $centre_y \
        [join [lsort -unique $statuses] /] [join $contents ", "]]
}

set group_count [llength $centres]
check {$group_count >= $expected_groups} "$group_count spare groups in $level, expected at least $expected_groups"

# REGISTER COVERAGE
# Clock gates are left out: the top's stand in one block beside the clock pin.
if {[llength $covered] == 0} {
    stop "no registers found in $level"
}
set farthest_register none
set farthest_group none
set farthest_distance 0.0
set far_registers {}
foreach inst $covered {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    set nearest inf
    set nearest_group none
    foreach centre $centres {
        lassign $centre group centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_group $group
        }
    }
    if {$nearest > $distance_limit} {
        lappend far_registers [plain [$inst getName]]
    }
    if {$farthest_register eq "none" || $nearest > $farthest_distance} {
        set farthest_register [plain [$inst getName]]
        set farthest_group $nearest_group
        set farthest_distance $nearest
    }
}
check {[llength $far_registers] == 0} [string trim \
    "[llength $far_registers] of [llength $covered] registers farther than $distance_limit um from every group [join [lrange $far_registers 0 4]]"]
if {$group_count > 0} {
    puts [format "info  farthest register %s, %.1f um from group %s" $farthest_register $farthest_distance $farthest_group]
}

# SHARE
set share [expr {100.0 * $spare_cells / $standard_cells}]
check {$share >= $share_min && $share <= $share_max} \
    [format "spares are %.2f%% of the standard cells, band %s to %s%%" $share $share_min $share_max]

# FIGURES
figure spare_groups $group_count %d
figure spare_cells $spare_cells %d
figure spare_cell_share_pct [expr {100.0 * $spare_cells / $standard_cells}] %.2f
figure spare_area_share_pct [expr {100.0 * $spare_area / $standard_area}] %.2f
figure spare_used $used_count %d
if {$group_count > 0} {
    figure register_spare_distance_max_um $farthest_distance %.1f
}

# VERDICT
if {$failures > 0} {
    puts "spare_check: $failures failed"
    exit 1
}
puts "spare_check: passed"
