# ANTENNA VALUES OF THE BANK'S INPUT PINS, FOR THE TOP'S COPY OF THE BANK ABSTRACT
# The abstract that OpenROAD writes has no antenna values, and the top's router sees neither the
# gates behind a bank input nor the bank's own metal between the pin and those gates. In the
# streamed layout both belong to the top's net: on the first layout with balanced bank port
# registers a top wire that the router's check passed met the kit's ratio at 417 against 400 on
# met3, on the bank's hold buffer behind the pin, whose metal inside the bank the check had not
# counted. Each input pin here gets the gate area that leaves the top's wires only what the
# bank's metal has not used:
#
#     gate area for the top = G * (1 - max over layers of A / (G * R))
#
# where G is the gate area on the pin's net inside the bank (the kit's ANTENNAGATEAREA of every
# cell input on it, diodes left out), A the net's own area on a layer inside the bank (side area
# on a metal: perimeter times thickness; drawn area on a cut), and R that layer's ratio without a
# diode in the technology LEF. A top wire that keeps area/G' within R on every layer then keeps
# (its own area + A)/G within R on that layer, for any number of pins and top gates on the net,
# since the sum is linear, and a diode that the top adds raises R on both sides alike. All the
# net's metal on a layer counts, whether or not it reaches the gates below that layer, which can
# only make the top's share smaller.
#
# The bank's own diodes are not counted. They protect the gates that the bank's repair found
# over the rule, which need not be the gates behind the pin: on the first top laid out with
# them counted, the bank's wr_in[5] carried two diodes, its hold buffer behind the pin met3 with
# none of them, and the streamed layout read 855 against 400 on that buffer.
#
# The gate area for the top is never below a tenth of G. Where less is left, a top wire of more
# than 40 G of side area on a layer already breaks the top's own check and takes a jumper or a
# diode; such pins are listed, and the streamed layout's check (make antenna-gds) judges them
# with the bank's real clusters. The installed router does not read ANTENNAPARTIALMETALSIDEAREA
# on a macro pin, which would carry A itself.
# Environment: BANK_ODB, CELL_LEF, TECH_LEF, BANK_LEF (abstract in), TOP_LEF (copy out), TABLE.
proc read_file {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# Cell pins' gate and diffusion areas from the kit's cell LEF
set gate_area [dict create]
set diff_area [dict create]
set diode_cells {}
set macro ""
set pin ""
foreach line [split [read_file $::env(CELL_LEF)] \n] {
    set words [string map {; ""} $line]
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
        continue
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
    }
    if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
        dict set gate_area $macro/$pin $area
    }
    if {[regexp {^\s*ANTENNADIFFAREA\s+([0-9.]+)} $line -> area]} {
        dict set diff_area $macro $area
    }
    if {[regexp {^\s*CLASS\s+CORE\s+ANTENNACELL} $line]} {
        lappend diode_cells $macro
    }
}
if {[dict size $gate_area] == 0} {
    error "$::env(CELL_LEF): no ANTENNAGATEAREA"
}

# Layers' thickness and ratio without a diode from the technology LEF
set thickness [dict create]
set ratio [dict create]
set layer ""
foreach line [split [read_file $::env(TECH_LEF)] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        continue
    }
    if {[regexp {^\s*THICKNESS\s+([0-9.]+)} $line -> value]} {
        dict set thickness $layer $value
    }
    if {[regexp {^\s*ANTENNADIFF(?:SIDE)?AREARATIO\s+PWL\s+\((.*)\)\s*;} $line -> table]} {
        set points {}
        foreach {- x y} [regexp -all -inline {\(\s*([0-9.]+)\s+([0-9.]+)\s*\)} $table] {
            lappend points [list $x $y]
        }
        dict set ratio $layer $points
    }
}
foreach layer {li1 met1 met2 met3 met4 met5} {
    if {![dict exists $thickness $layer] || ![dict exists $ratio $layer]} {
        error "$::env(TECH_LEF): no thickness or ratio for $layer"
    }
}

# A layer's ratio at a diffusion area, the table extended along its last segment
proc ratio_at {points area} {
    lassign [lindex $points 0] x0 y0
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        if {$area <= $x1} {
            break
        }
        set x0 $x1
        set y0 $y1
    }
    if {$area <= $x0} {
        return $y0
    }
    return [expr {$y0 + ($y1 - $y0) * ($area - $x0) / ($x1 - $x0)}]
}

read_db $::env(BANK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Area that a box adds on its layer: side area on a metal, drawn area on a cut
proc box_area {layer_name x0 y0 x1 y1} {
    global thickness dbu
    set width [expr {($x1 - $x0) / $dbu}]
    set height [expr {($y1 - $y0) / $dbu}]
    if {[dict exists $thickness $layer_name]} {
        return [expr {2.0 * ($width + $height) * [dict get $thickness $layer_name]}]
    }
    return [expr {$width * $height}]
}

proc add_box {areas_name layer_name box} {
    upvar $areas_name areas
    set area [box_area $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $areas $layer_name]} {
        set area [expr {$area + [dict get $areas $layer_name]}]
    }
    dict set areas $layer_name $area
}

proc net_areas {net} {
    set areas [dict create]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                add_box areas [[$box getTechLayer] getName] $box
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $areas
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                # A via's boxes stand relative to its origin, which sizes do not need.
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set boxes [$via getBoxes]
            } else {
                set boxes [list $shape]
            }
            foreach box $boxes {
                add_box areas [[$box getTechLayer] getName] $box
            }
        }
    }
    return $areas
}

set table [open $::env(TABLE).new w]
puts $table "# Written by flow/kempten_am/bank_pin_antenna.tcl from [file tail $::env(BANK_ODB)]"
puts $table "pin\tgate_area\tdiode_diff_area\tworst_layer\tworst_share\ttop_gate_area"
set top_gate [dict create]
set floored {}
set pins 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set gate 0.0
    set diodes 0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] in $diode_cells} {
            incr diodes
            set diff [expr {$diff + [dict get $diff_area [$master getName]]}]
            continue
        }
        set key [$master getName]/[[$iterm getMTerm] getName]
        if {[dict exists $gate_area $key]} {
            set gate [expr {$gate + [dict get $gate_area $key]}]
        }
    }
    if {$gate == 0.0} {
        continue
    }
    set share 0.0
    set worst -
    dict for {name area} [net_areas $net] {
        if {![dict exists $ratio $name]} {
            continue
        }
        set layer_share [expr {$area / ($gate * [ratio_at [dict get $ratio $name] 0.0])}]
        if {$layer_share > $share} {
            set share $layer_share
            set worst $name
        }
    }
    set left [expr {max(0.1, 1.0 - $share)}]
    if {1.0 - $share < 0.1} {
        lappend floored [$bterm getName]
    }
    set value [expr {$gate * $left}]
    dict set top_gate [$bterm getName] [list $value $diff]
    puts $table [format "%s\t%.4f\t%.4f\t%s\t%.3f\t%.4f" [$bterm getName] $gate $diff $worst $share $value]
    incr pins
}
close $table
if {$pins == 0} {
    error "[file tail $::env(BANK_ODB)]: no input pin with gates"
}

# The copy of the abstract: each input pin gets its value after its DIRECTION line.
set out [open $::env(TOP_LEF).new w]
set pin ""
set written 0
foreach line [split [string trimright [read_file $::env(BANK_LEF)] \n] \n] {
    puts $out $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set pin [string map {\\ ""} $pin]
        continue
    }
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line] && [dict exists $top_gate $pin]} {
        puts $out [format "      ANTENNAGATEAREA %.4f ;" [lindex [dict get $top_gate $pin] 0]]
        incr written
    }
}
close $out
if {$written != $pins} {
    error "$::env(BANK_LEF): $written of $pins input pins found"
}
file rename -force $::env(TABLE).new $::env(TABLE)
file rename -force $::env(TOP_LEF).new $::env(TOP_LEF)
puts [format "bank input pins: %d with antenna values, %d at the floor of a tenth of their gate area%s" \
    $pins [llength $floored] [expr {$floored eq "" ? "" : ": [lrange $floored 0 9]"}]]
