source flow/common/setup.tcl
source flow/common/scan.tcl

read_verilog $::env(NETLIST)
link_design kempten_am

set out $::env(LEVEL_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Round a length up, or a position down, to a grid.
proc ceil_to {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc floor_to {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Signal pins of a master by the edge that each lies nearest, in R0.
proc edge_pins {master} {
    set width [$master getWidth]
    set height [$master getHeight]
    set count {N 0 S 0 E 0 W 0}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$mterm getBBox]
        set distance [list W [$box xMin] E [expr {$width - [$box xMax]}] \
            S [$box yMin] N [expr {$height - [$box yMax]}]]
        dict incr count [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    }
    return $count
}

# A routing band carries two tracks of its running layer for every pin that
# faces it, and is never under 20 um.
proc band {pins layer grid} {
    set pitch [um [[$::tech findLayer $layer] getPitch]]
    return [ceil_to [expr {max(20.0, 2 * $pins * $pitch)}] $grid]
}

proc instances_of {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# SCAN FLOPS
# Synchronizer stages stay plain flops, so that shifting never passes through a
# metastable stage. Synthesis lists them beside the netlist.
replace_scan_flops [file rootname $::env(NETLIST)].sync scan_en

# DIE AND CORE
# The core is the flat 45% of every cell of both levels plus the SRAMs, at
# about 1.8:1. Sizes are whole sites and rows.
set site_width 0.46
set row_height 2.72
set core_width [expr {6783 * $site_width}]
set core_height [expr {636 * $row_height}]
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_x $margin_x
set core_y $margin_y
initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
make_tracks
source flow/common/design.tcl
puts [format "core %.2f x %.2f um" $core_width $core_height]

# MACRO SIZES AND PIN EDGES
set maps [instances_of sky130_sram_1kbyte_1rw1r_8x1024_8]
set golden [instances_of sky130_sram_2kbyte_1rw1r_32x512_8]
set table [instances_of sky130_sram_1kbyte_1rw1r_32x256_8]
set banks [instances_of am_bank]
if {[llength $maps] != 6 || [llength $golden] != 1 || [llength $table] != 1 || [llength $banks] != 4} {
    error "expected 6 maps, 1 golden copy, 1 candidate table and 4 banks"
}
set golden [lindex $golden 0]
set table [lindex $table 0]

# The reader drops, with a warning only, every connection to a bank pin that the
# bank view names differently, so an open bank input stops the run here.
foreach bank $banks {
    foreach iterm [$bank getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            error "[$bank getName] input [[$iterm getMTerm] getName] is not connected"
        }
    }
}

set map_master [[lindex $maps 0] getMaster]
set map_width [um [$map_master getWidth]]
set map_height [um [$map_master getHeight]]
set map_pins [edge_pins $map_master]
set golden_width [um [[$golden getMaster] getWidth]]
set golden_height [um [[$golden getMaster] getHeight]]
set golden_pins [edge_pins [$golden getMaster]]
set table_width [um [[$table getMaster] getWidth]]
set table_height [um [[$table getMaster] getHeight]]
set table_pins [edge_pins [$table getMaster]]
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
puts "map pins by edge: $map_pins"
puts "golden copy pins by edge: $golden_pins"
puts "candidate table pins by edge: $table_pins"
puts [format "bank %.2f x %.2f um" $bank_width $bank_height]

# GLOBAL ROUTING GRID
# A line of the global router's grid that crosses a macro's pin shapes made
# the detailed router stop with DRT-1231 on the golden copy's north pins in an
# ECO route: the line ran 0.17 um inside the pins, a worker's box ended on it,
# and the worker held the net's wires but none of the pin's access points.
# The grid is the one that gcell_grid.tcl writes for the detailed router
# after every global route. Each macro is moved by whole rows or sites, away
# from the channel that its pins face, until every signal pin clears the
# lines across it by the margin below.
source flow/common/gcell_grid.tcl
set gcell_grid [lmap value [gcell_grid_lines] {um $value}]
set gcell_margin 0.5

# Worst clearance of a macro's signal pins from the grid lines across them,
# in um and negative where a line crosses a pin, for pins on the north and
# south edges (y) and on the east and west edges (x)
proc gcell_clearance {inst} {
    set box [$inst getBBox]
    set worst {y 1e9 x 1e9}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMin] <= [$box yMin] || [$pin yMax] >= [$box yMax]} {
            set axis y
            set low [um [$pin yMin]]
            set high [um [$pin yMax]]
        } elseif {[$pin xMin] <= [$box xMin] || [$pin xMax] >= [$box xMax]} {
            set axis x
            set low [um [$pin xMin]]
            set high [um [$pin xMax]]
        } else {
            continue
        }
        lassign $::gcell_grid origin(x) origin(y) step(x) step(y)
        set line [expr {$origin($axis) + floor((($low + $high) / 2.0 - $origin($axis)) / $step($axis)) * $step($axis)}]
        foreach line [list $line [expr {$line + $step($axis)}]] {
            if {$line >= $low && $line <= $high} {
                set clearance [expr {-min($line - $low, $high - $line)}]
            } else {
                set clearance [expr {min(abs($line - $low), abs($line - $high))}]
            }
            dict set worst $axis [expr {min([dict get $worst $axis], $clearance)}]
        }
    }
    return $worst
}

# Move placed macros together by whole steps along one axis until the pins
# of each clear the grid, at most four steps, and return the distance moved
proc clear_gcells {insts axis step} {
    for {set moves 0} {$moves <= 4} {incr moves} {
        set clearance [tcl::mathfunc::min {*}[lmap inst $insts {dict get [gcell_clearance $inst] $axis}]]
        if {$clearance >= $::gcell_margin} {
            if {$moves > 0} {
                puts [format "%s moved %d steps of %.2f um in %s, pins %.2f um from the routing grid" \
                    [join [lmap inst $insts {$inst getName}]] $moves $step $axis $clearance]
            }
            return [expr {$moves * $step}]
        }
        set delta [expr {round($step * $::dbu)}]
        foreach inst $insts {
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            lassign [$inst getLocation] x y
            if {$axis eq "y"} {
                $inst setLocation $x [expr {$y + $delta}]
            } else {
                $inst setLocation [expr {$x + $delta}] $y
            }
            $inst setPlacementStatus $status
        }
    }
    error "[join [lmap inst $insts {$inst getName}]]: pins cross the routing grid within 4 steps"
}

# MAP COLUMNS
# Two columns of three at the west, R0 above MX above R0, so that the upper gap
# holds port 0 of two maps (south and mirrored south edges) and the lower gap
# port 1 (north and mirrored north edges). Port 0 also faces the west band and
# the column gap, port 1 the column gap and the hit bus column.
# The west band runs past all three maps of the first column, and the hit
# pins enter through the north band (layers 0 and 1) and the port 1 gap
# (layers 2 to 5 and hit_first), so those wires are counted as well. Sized
# for the map pins alone, both overflowed and the hit inputs took detours of
# several millimetres.
set upper_hit_wires [expr {2 * 11}]
set lower_hit_wires [expr {4 * 11 + 1}]
set west_band [band [expr {3 * [dict get $map_pins W]}] met4 $site_width]
set column_gap [band [expr {[dict get $map_pins E] + [dict get $map_pins W]}] met4 $site_width]
set north_band [band [expr {[dict get $map_pins N] + $upper_hit_wires}] met3 $row_height]
set port0_gap [band [expr {2 * [dict get $map_pins S]}] met3 $row_height]
set port1_gap [band [expr {2 * [dict get $map_pins N] + $lower_hit_wires}] met3 $row_height]
set south_band [band [dict get $map_pins S] met3 $row_height]
puts [format "map bands: west %.2f, columns %.2f, north %.2f, port 0 %.2f, port 1 %.2f, south %.2f um" \
    $west_band $column_gap $north_band $port0_gap $port1_gap $south_band]

set map_column_x [list $west_band [expr {$west_band + $map_width + $column_gap}]]
set map_row_y {}
set y [floor_to [expr {$core_height - $north_band - $map_height}] $row_height]
lappend map_row_y $y
set y [floor_to [expr {$y - $port0_gap - $map_height}] $row_height]
lappend map_row_y $y
set y [floor_to [expr {$y - $port1_gap - $map_height}] $row_height]
lappend map_row_y $y
set map_orient {R0 MX R0}

# Layer l stands in row l/2 and column l%2, in the order of the instance names.
foreach map $maps layer {0 1 2 3 4 5} {
    set column [expr {$layer % 2}]
    set row [expr {$layer / 2}]
    place_macro -macro_name [$map getName] -orientation [lindex $map_orient $row] \
        -location [list [expr {$core_x + [lindex $map_column_x $column]}] [expr {$core_y + [lindex $map_row_y $row]}]]
}
foreach map $maps {
    clear_gcells $map y $row_height
    clear_gcells $map x $site_width
}
set maps_right [expr {[lindex $map_column_x 1] + $map_width}]
set maps_bottom [lindex $map_row_y 2]

# BANKS
# A 2x2 block, its channels no wider than 30 um. The south row is mirrored, so
# every clock pin faces the central channel, and the feedthrough pins of the
# west and east banks meet at the same y across the vertical channel. The hit
# bus column west of the block carries the 49 wires of the hit bus from the
# superstrip register to the west banks.
set hit_column [band 49 met4 0.92]
set channel_x [floor_to 30.0 0.92]
set channel_y [floor_to 30.0 $row_height]
set bank_block_height [expr {2 * $bank_height + $channel_y}]
set bank_x [ceil_to [expr {$maps_right + $hit_column}] 0.92]
set bank_y [floor_to [expr {($core_height - $bank_block_height) / 2}] $row_height]
set bank_site [dict create \
    u_bank0 [list $bank_x [expr {$bank_y + $bank_height + $channel_y}] R0] \
    u_bank1 [list [expr {$bank_x + $bank_width + $channel_x}] [expr {$bank_y + $bank_height + $channel_y}] R0] \
    u_bank2 [list $bank_x $bank_y MX] \
    u_bank3 [list [expr {$bank_x + $bank_width + $channel_x}] $bank_y MX]]
foreach bank $banks {
    set name [$bank getName]
    if {![dict exists $bank_site $name]} {
        error "unexpected bank instance $name"
    }
    lassign [dict get $bank_site $name] x y orient
    place_macro -macro_name $name -orientation $orient -exact \
        -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]]
}
set bank_y [expr {$bank_y + [clear_gcells $banks y $row_height]}]
set bank_x [expr {$bank_x + [clear_gcells $banks x 0.92]}]
set banks_right [expr {$bank_x + 2 * $bank_width + $channel_x}]
set clock_x [expr {$bank_x + $bank_width + $channel_x / 2}]
set clock_y [expr {$bank_y + $bank_height + $channel_y / 2}]
puts [format "bank block at %.2f %.2f, clock channel crossing at %.2f %.2f um" \
    $bank_x $bank_y $clock_x $clock_y]

# GOLDEN COPY AND CANDIDATE TABLE
# Stacked at the east with their port 1 edges facing one gap, which is centred
# on the central channel: the golden copy MX above, the candidate table R0
# below. Port 0 faces the north and south bands.
set east_band [band [expr {max([dict get $golden_pins E], [dict get $table_pins E])}] met4 $site_width]
set east_gap [band [expr {[dict get $golden_pins N] + [dict get $table_pins N]}] met3 $row_height]
set golden_band [band [dict get $golden_pins S] met3 $row_height]
set table_band [band [dict get $table_pins S] met3 $row_height]
set golden_x [floor_to [expr {$core_width - $east_band - $golden_width}] $site_width]
set table_x [floor_to [expr {$core_width - $east_band - $table_width}] $site_width]
set golden_y [ceil_to [expr {$clock_y + $east_gap / 2}] $row_height]
set table_y [floor_to [expr {$clock_y - $east_gap / 2 - $table_height}] $row_height]
place_macro -macro_name [$golden getName] -orientation MX \
    -location [list [expr {$core_x + $golden_x}] [expr {$core_y + $golden_y}]]
place_macro -macro_name [$table getName] -orientation R0 \
    -location [list [expr {$core_x + $table_x}] [expr {$core_y + $table_y}]]
puts [format "east bands: edge %.2f, port 1 gap %.2f, golden port 0 %.2f, table port 0 %.2f um" \
    $east_band $east_gap $golden_band $table_band]

set golden_y [expr {$golden_y + [clear_gcells $golden y $row_height]}]
set table_y [expr {$table_y + [clear_gcells $table y -$row_height]}]
set golden_x [expr {$golden_x + [clear_gcells $golden x -$site_width]}]
set table_x [expr {$table_x + [clear_gcells $table x -$site_width]}]
foreach inst [concat $maps $golden $table $banks] {
    puts [format "%s: pins %.2f um (y) and %.2f um (x) from the routing grid" [$inst getName] \
        {*}[dict values [gcell_clearance $inst]]]
}

# Every margin must hold its band.
set encoder_column [expr {$golden_x - [band [dict get $golden_pins W] met4 $site_width] - $banks_right}]
set checks [list \
    "encoder column" $encoder_column 100.0 \
    "golden port 0 band" [expr {$core_height - $golden_y - $golden_height}] $golden_band \
    "table port 0 band" $table_y $table_band \
    "south strip" [expr {$maps_bottom - $south_band}] 100.0]
foreach {name room need} $checks {
    puts [format "%s: %.2f um (needs %.2f)" $name $room $need]
    if {$room < $need} {
        error "$name is too narrow: the floorplan does not fit the core"
    }
}

foreach inst [concat $maps $golden $table $banks] {
    $inst setPlacementStatus FIRM
}

# PLACEMENT BLOCKAGES
# Logic stays out of the gaps between macros and out of the bank channels,
# where it would crowd the pin escapes. The blockages are soft, so clock and
# repair buffers can still be placed there.
proc soft_blockage {x0 y0 x1 y1} {
    create_blockage -soft -region [list [expr {$::core_x + $x0}] [expr {$::core_y + $y0}] \
        [expr {$::core_x + $x1}] [expr {$::core_y + $y1}]]
}
set maps_top [expr {[lindex $map_row_y 0] + $map_height}]
soft_blockage [expr {[lindex $map_column_x 0] + $map_width}] $maps_bottom [lindex $map_column_x 1] $maps_top
soft_blockage [lindex $map_column_x 0] [expr {[lindex $map_row_y 1] + $map_height}] $maps_right [lindex $map_row_y 0]
soft_blockage [lindex $map_column_x 0] [expr {[lindex $map_row_y 2] + $map_height}] $maps_right [lindex $map_row_y 1]
soft_blockage [expr {$bank_x + $bank_width}] $bank_y [expr {$bank_x + $bank_width + $channel_x}] [expr {$bank_y + $bank_block_height}]
soft_blockage $bank_x [expr {$bank_y + $bank_height}] $banks_right [expr {$bank_y + $bank_height + $channel_y}]
soft_blockage [expr {min($golden_x, $table_x)}] [expr {$table_y + $table_height}] [expr {$core_width - $east_band}] $golden_y

# TAPS
# Row pieces under 14 um beside a macro are dropped, since no tap fits the rule there.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 4.6 -halo_width_y 2.72 -row_min_width 14

# PINS
# Hits enter at the west edge beside the band that serves the port 1 pins of
# their layer's map, candidates leave at the east edge beside the gap that holds
# the candidate table's read port. The ring sits south under the west banks and
# scan under the east banks, with clk and rst_n at the foot of the vertical
# bank channel, which is where the clock trunk rises to the block's centre.
proc pin_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}
proc pin_region {edge centre span} {
    set low [expr {$centre - $span / 2}]
    set high [expr {$centre + $span / 2}]
    return [format "%s:%.2f-%.2f" $edge $low $high]
}

set upper_hits {}
set lower_hits [pin_names hit_first]
foreach layer {0 1 2 3 4 5} {
    set names [pin_names "hit_valid\[$layer\]"]
    for {set bit [expr {10 * $layer}]} {$bit < 10 * $layer + 10} {incr bit} {
        lappend names "hit_strip\[$bit\]"
    }
    if {$layer < 2} {
        lappend upper_hits {*}$names
    } else {
        lappend lower_hits {*}$names
    }
}
set upper_centre [expr {$core_y + [lindex $map_row_y 0] + $map_height + $north_band / 2}]
set lower_centre [expr {$core_y + [lindex $map_row_y 2] + $map_height + $port1_gap / 2}]
set_io_pin_constraint -pin_names $upper_hits -region [pin_region left $upper_centre 40]
set_io_pin_constraint -pin_names $lower_hits -region [pin_region left $lower_centre 80]

set_io_pin_constraint -pin_names [pin_names cand_*] \
    -region [pin_region right [expr {$core_y + $clock_y}] 80]

set clock_centre [expr {$core_x + $clock_x}]
set_io_pin_constraint -pin_names {clk rst_n} -region [pin_region bottom $clock_centre 8]
set_io_pin_constraint -pin_names [pin_names ring_*] \
    -region [pin_region bottom [expr {$core_x + $bank_x + $bank_width / 2}] 200]
set_io_pin_constraint -pin_names [pin_names scan_*] \
    -region [pin_region bottom [expr {$core_x + $banks_right - $bank_width / 2}] 200]

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# POWER GRID
source flow/kempten_am/pdn.tcl

# REPORTS
# Flat utilization counts the cells of both levels and the SRAMs, and each bank
# by the cell area of its timing view rather than by its outline.
set top_cells 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match sky130_sram_* [$master getName]]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        set top_cells [expr {$top_cells + $area}]
    }
}
set bank_cells [get_property [lindex [get_lib_cells */am_bank] 0] area]
set core_area [expr {$core_width * $core_height}]
set flat [expr {100 * ($top_cells + 4 * $bank_cells + $sram_area) / $core_area}]
set report [open $out/reports/floorplan.txt w]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "top_cell_area_um2 %.0f" $top_cells]
puts $report [format "bank_cell_area_um2 %.0f" $bank_cells]
puts $report [format "sram_area_um2 %.0f" $sram_area]
puts $report [format "flat_utilization_pct %.1f" $flat]
puts $report [format "bank_block_um %.2f %.2f" [expr {$core_x + $bank_x}] [expr {$core_y + $bank_y}]]
puts $report [format "clock_channel_crossing_um %.2f %.2f" [expr {$core_x + $clock_x}] [expr {$core_y + $clock_y}]]
close $report
puts [format "flat utilization %.1f%%" $flat]
report_design_area

save_image -resolution 2.5 $out/reports/2_floorplan.png

write_db $out/2_floorplan.odb
