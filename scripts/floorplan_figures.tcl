set top_odb $::env(TOP_ODB)
set bank_odb $::env(BANK_ODB)
set failures 0

proc figure {name value format} {
    puts [format "FIGURE %s $format" $name $value]
}

proc judge {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc um2 {block width height} {
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    return [expr {double($width) * $height / $unit / $unit}]
}

# Standard cells count whole, fill and decap do not, since they only take up space that is left over.
# Spare cells are counted apart (spares 1), since they hold no function until a change
# wires them in.
proc cell_area {block {spares 0}} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP CORE_ANTENNACELL} &&
            ![regexp {__(fill|decap)} [$master getName]] && [string match spare_* [$inst getName]] == $spares} {
            set area [expr {$area + [um2 $block [$master getWidth] [$master getHeight]]}]
        }
    }
    return $area
}

proc core_area {block} {
    set core [$block getCoreArea]
    return [um2 $block [$core dx] [$core dy]]
}

proc placed_only {block} {
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            return 0
        }
    }
    return 1
}

foreach path [list $top_odb $bank_odb] {
    if {![file exists $path]} {
        puts "FAIL  $path is missing"
        exit 1
    }
}

# BANK
# The bank is read into a database of its own, beside the one that OpenROAD keeps for the top.
set bank_db [odb::dbDatabase_create]
odb::read_db $bank_db $bank_odb
set bank [[$bank_db getChip] getBlock]
if {[$bank getName] ne "am_bank"} {
    puts "FAIL  $bank_odb holds [$bank getName], not am_bank"
    exit 1
}
judge {[placed_only $bank]} "every am_bank instance placed in [file tail $bank_odb]"
set bank_cells [cell_area $bank]
set bank_utilization [expr {100.0 * $bank_cells / [core_area $bank]}]
figure bank_cell_area_um2 $bank_cells %.0f
figure bank_spare_area_um2 [cell_area $bank 1] %.0f
figure bank_utilization_pct $bank_utilization %.1f
judge {abs($bank_utilization - 50.0) <= 3.0} [format "bank utilization %.1f%%, target 50 +- 3" $bank_utilization]

# The outline is judged at placement, after its repair. The routed bank adds the clock tree, hold
# buffers and antenna diodes, and its figure is reported beside it.
if {[info exists ::env(BANK_ROUTED_ODB)] && $::env(BANK_ROUTED_ODB) ne ""} {
    if {![file exists $::env(BANK_ROUTED_ODB)]} {
        puts "FAIL  $::env(BANK_ROUTED_ODB) is missing"
        exit 1
    }
    set routed_db [odb::dbDatabase_create]
    odb::read_db $routed_db $::env(BANK_ROUTED_ODB)
    set routed [[$routed_db getChip] getBlock]
    set routed_cells [cell_area $routed]
    figure bank_routed_cell_area_um2 $routed_cells %.0f
    figure bank_routed_utilization_pct [expr {100.0 * $routed_cells / [core_area $routed]}] %.1f
    puts [format "info  bank utilization routed %.1f%% (%+.0f um2 after placement), reported only" \
        [expr {100.0 * $routed_cells / [core_area $routed]}] [expr {$routed_cells - $bank_cells}]]
}

# TOP
read_db $top_odb
set top [ord::get_db_block]
set unit [expr {double([$top getDbUnitsPerMicron])}]
if {[$top getName] ne "kempten_am"} {
    puts "FAIL  $top_odb holds [$top getName], not kempten_am"
    exit 1
}
judge {[placed_only $top]} "every kempten_am instance placed in [file tail $top_odb]"

set banks {}
set sram_area 0.0
set sram_count 0
foreach inst [$top getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "am_bank"} {
        lappend banks $inst
    } elseif {[string match sky130_sram_* [$master getName]]} {
        set sram_area [expr {$sram_area + [um2 $top [$master getWidth] [$master getHeight]]}]
        incr sram_count
    }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set bank_names [lmap inst $banks {$inst getName}]
judge {$bank_names eq {u_bank0 u_bank1 u_bank2 u_bank3}} "bank instances $bank_names"
judge {$sram_count == 8} "$sram_count SRAM macros"
if {[llength $banks] != 4} {
    puts "floorplan_figures: [incr failures] failed"
    exit 1
}

# FLAT UTILIZATION
set top_cells [cell_area $top]
set core [$top getCoreArea]
set core_area [core_area $top]
set flat_area [expr {$top_cells + 4 * $bank_cells + $sram_area}]
set flat_utilization [expr {100.0 * $flat_area / $core_area}]
figure top_cell_area_um2 $top_cells %.0f
figure top_spare_area_um2 [cell_area $top 1] %.0f
figure sram_area_um2 $sram_area %.0f
figure core_area_um2 $core_area %.0f
figure flat_utilization_pct $flat_utilization %.1f
judge {abs($flat_utilization - 45.0) <= 3.0} [format "flat utilization %.1f%%, target 45 +- 3" $flat_utilization]

# ASPECT RATIO
set aspect [expr {double([$core dx]) / [$core dy]}]
figure core_aspect_ratio $aspect %.2f
judge {$aspect >= 1.6 && $aspect <= 2.0} [format "core %.1f x %.1f um, aspect %.2f, target 1.6 to 2.0" \
    [expr {[$core dx] / $unit}] [expr {[$core dy] / $unit}] $aspect]

# CHANNELS
# Two banks face each other across a channel where their outlines overlap in one direction.
# Diagonal pairs share no channel and are left out.
set channels 0
set widest 0.0
for {set i 0} {$i < 4} {incr i} {
    for {set j [expr {$i + 1}]} {$j < 4} {incr j} {
        set a [[lindex $banks $i] getBBox]
        set b [[lindex $banks $j] getBBox]
        set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        if {$overlap_y > 0 && $overlap_x <= 0} {
            set gap [expr {-$overlap_x / $unit}]
        } elseif {$overlap_x > 0 && $overlap_y <= 0} {
            set gap [expr {-$overlap_y / $unit}]
        } elseif {$overlap_x > 0 && $overlap_y > 0} {
            set gap -1.0
        } else {
            continue
        }
        set pair [lindex $bank_names $i]_[lindex $bank_names $j]
        figure channel_${pair}_um $gap %.2f
        judge {$gap >= 0.0 && $gap <= 30.0} [format "channel %s %.2f um, at most 30" $pair $gap]
        set widest [expr {max($widest, $gap)}]
        incr channels
    }
}
judge {$channels == 4} "$channels channels between the four banks"
figure channel_max_um $widest %.2f

# VERDICT
if {$failures > 0} {
    puts "floorplan_figures: $failures failed"
    exit 1
}
puts "floorplan_figures: passed"
