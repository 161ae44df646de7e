read_db $::env(ODB)
set block [ord::get_db_block]
set top [$block getName]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# TARGETS
# The plan's bank outline is 50% utilized, with a tolerance of two points. Bank signals stay on
# met1 to met4 and its supply pins are on met4, so that the top joins them from met5.
set targets(am_bank,utilization) 50.0
set targets(am_bank,top_signal_layer) met4
set targets(am_bank,supply_layer) met4
set targets(kempten_am,top_signal_layer) met5
set targets(kempten_am,supply_layer) met5
set utilization_tolerance 2.0

# FLOW SETTINGS
set signal_layers [split $::env(SIGNAL_LAYERS) -]
check {[lindex $signal_layers end] eq $targets($top,top_signal_layer)} \
    "flow routes signals up to [lindex $signal_layers end], target $targets($top,top_signal_layer)"

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
# Spare cells are counted apart, since they hold no function until a change wires them in.
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "note  spare cells %.2f%% of the core" [expr {100.0 * $spare_area / $core_area}]]
if {[info exists targets($top,utilization)]} {
    check {abs($utilization - $targets($top,utilization)) <= $utilization_tolerance} \
        [format "utilization %.1f%%, target %.0f%% +- %.0f" $utilization $targets($top,utilization) $utilization_tolerance]
} else {
    puts [format "note  utilization %.1f%%, recorded only" $utilization]
}

# PINS
set die [$block getDieArea]
proc pin_edge {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc pin_y {bterm} {
    set box [$bterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set supply_pins {}
set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $bterm
    } else {
        lappend signal_pins $bterm
        set pins([plain [$bterm getName]]) $bterm
    }
}

set unplaced 0
foreach bterm $signal_pins {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        incr unplaced
    }
}
check {$unplaced == 0} "every signal pin placed ($unplaced unplaced)"

if {$top eq "am_bank"} {
    set planned_edges {
        {hit_in* hit_first_in wr_out* thru_in*} west
        {hit_out* hit_first_out wr_in* road_out* thru_out*} east
        {clk rst_n bank_id* threshold* scan_en scan_in* scan_out*} south
    }
    set misplaced {}
    foreach {patterns edge} $planned_edges {
        foreach pattern $patterns {
            foreach name [array names pins $pattern] {
                if {[pin_edge $pins($name)] ne $edge} {
                    lappend misplaced "$name on [pin_edge $pins($name)]"
                }
            }
        }
    }
    check {[llength $misplaced] == 0} "pins on their planned edges [lrange $misplaced 0 4]"

    set unmatched {}
    set pairs 0
    foreach {from to} {hit_in hit_out wr_in wr_out road_out thru_in} {
        foreach name [array names pins "$from\\\[*"] {
            set partner [string map [list $from $to] $name]
            incr pairs
            if {![info exists pins($partner)] || [pin_y $pins($name)] != [pin_y $pins($partner)]} {
                lappend unmatched "$name/$partner"
            }
        }
    }
    incr pairs
    if {[pin_y $pins(hit_first_in)] != [pin_y $pins(hit_first_out)]} {
        lappend unmatched hit_first_in/hit_first_out
    }
    check {$pairs == 166 && [llength $unmatched] == 0} \
        "$pairs feedthrough pairs at equal y [lrange $unmatched 0 4]"

    set clock_x [expr {([[$pins(clk) getBBox] xMin] + [[$pins(clk) getBBox] xMax]) / 2}]
    set offset [expr {abs($clock_x - ([$die xMin] + [$die xMax]) / 2) / double([$die dx])}]
    check {$offset <= 0.05} [format "clk %.1f%% of the width from the middle of the south edge" [expr {100 * $offset}]]
}

# LAYERS
set technology [ord::get_db_tech]
set top_routing_level [[$technology findLayer $targets($top,top_signal_layer)] getRoutingLevel]
set high_pins {}
foreach bterm $signal_pins {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_routing_level} {
                lappend high_pins [plain [$bterm getName]]
            }
        }
    }
}
check {[llength $high_pins] == 0} "no signal pin above $targets($top,top_signal_layer) [lrange $high_pins 0 4]"

set high_nets {}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    incr routed
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > $top_routing_level} {
            lappend high_nets [plain [$net getName]]
            break
        }
    }
}
if {$routed == 0} {
    puts "note  no signal wires yet, routing layers judged at the pins alone"
}
check {[llength $high_nets] == 0} "no signal wire above $targets($top,top_signal_layer) [lrange $high_nets 0 4]"

set supply_layers {}
foreach bterm $supply_pins {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
check {[llength $supply_pins] >= 2 && $supply_layers eq [list $targets($top,supply_layer)]} \
    "supply pins on $supply_layers, target $targets($top,supply_layer)"

# SCAN
# Every flop is a scan flop with its enable tied, except the synchronizer stages that
# synthesis listed, which must stay plain, and the spare registers, which stay off the chains.
set synchronizers {}
set stream [open [file join [file dirname $::env(ODB)] 1_synth.sync]]
foreach line [split [read $stream] \n] {
    if {$line ne ""} {
        lappend synchronizers [lindex [split $line /] end]
    }
}
close $stream

set plain_flops {}
set scan_synchronizers {}
set open_enables {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [plain [$inst getName]]
    if {[string match spare_* $name]} {
        continue
    }
    if {[regexp {^sky130_fd_sc_hd__df} $master]} {
        if {$name ni $synchronizers} {
            lappend plain_flops $name
        }
    } elseif {[regexp {^sky130_fd_sc_hd__sdf} $master]} {
        incr scan_flops
        if {$name in $synchronizers} {
            lappend scan_synchronizers $name
        }
        if {[[$inst findITerm SCE] getNet] eq "NULL"} {
            lappend open_enables $name
        }
    }
}
check {$scan_flops > 0 && [llength $plain_flops] == 0} \
    "$scan_flops scan flops, [llength $plain_flops] plain flops outside synchronizers [lrange $plain_flops 0 4]"
check {[llength $scan_synchronizers] == 0} \
    "[llength $synchronizers] synchronizer stages stay off scan [lrange $scan_synchronizers 0 4]"
check {[llength $open_enables] == 0} "every scan enable connected [lrange $open_enables 0 4]"

# LEVEL CHECKS
# The top adds its own macro orientations, keep-outs and channel widths in a file beside this one.
if {$top ne "am_bank"} {
    set level_checks [file join [file dirname [info script]] check_floorplan_$top.tcl]
    check {[file exists $level_checks]} "checks for $top in [file tail $level_checks]"
    if {[file exists $level_checks]} {
        source $level_checks
    }
}

# VERDICT
if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: passed"
