# Steps that every ECO round on a routed level shares: a snapshot before the
# edits, legalization of the new and resized cells alone, the nets whose pins
# changed or moved, and their routing. The calling script sets block, reports
# and the incremental global route.

set ::eco_round_dir [file dirname [info script]]
source [file join $::eco_round_dir gcell_grid.tcl]

# BANK TABLES
# A table that a bank step writes for the top's ECO: per line a port and its
# figures in ns, separated by tabs, with comment lines that start with #.
proc read_port_table {path figures} {
    set table [dict create]
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[string match #* $line] || $line eq ""} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != $figures + 1} {
            error "$path: unparsed line '$line'"
        }
        foreach field [lrange $fields 1 end] {
            if {![string is double -strict $field]} {
                error "$path: unparsed line '$line'"
            }
        }
        dict set table [lindex $fields 0] [lrange $fields 1 end]
    }
    close $stream
    if {[dict size $table] == 0} {
        error "$path: no port"
    }
    return $table
}

# Placement of every instance and pin count of every net
proc eco_snapshot {} {
    global block
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        dict set nets [$net getName] [llength [$net getITerms]]
    }
    return [list $cells $nets]
}

# LEGALIZATION
# Only new and resized cells may move. Every other cell is locked around the
# placer and set free again afterwards. The placement check also counts a tie
# cell's padding against a macro edge, where the tie cells of SRAM inputs
# stand, so it runs without the padding.
proc eco_legalize {snapshot} {
    global block
    set cells [lindex $snapshot 0]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement
}

# Nets on a new, resized or moved cell, and nets whose pin count changed
proc eco_touched_nets {snapshot} {
    global block
    lassign $snapshot cells nets
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $cells $name] && [dict get $cells $name] eq $state} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] != [llength [$net getITerms]]} {
            if {![$net isSpecial]} {
                dict set touched $name $net
            }
        }
    }
    puts "nets touched by the edits: [dict size $touched]"
    return [dict values $touched]
}

# ROUTING
# The given nets lose their wires and are routed again from the updated
# guides. Nets that the router leaves over the antenna ratio get diodes and
# are routed again, at most four times, under the congestion allowance: without it
# the repair marks its guides congested and the router stops (DRT-0352).
proc eco_route {nets name} {
    global reports
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    congestion_report ${name}_congestion.rpt
    global_route -end_incremental -allow_congestion -grid_origin [gcell_grid_origin]
    match_gcell_grid
    detailed_route -output_drc $reports/${name}_drc.rpt -drc_report_iter_step 5 -verbose 1
    for {set round 0} {$round < 4 && [check_antennas] > 0} {incr round} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10 -allow_congestion
        fix_spares
        match_gcell_grid
        detailed_route -output_drc $reports/${name}_drc.rpt -drc_report_iter_step 5 -verbose 1
    }
    tee -file $reports/${name}_antennas.txt -quiet check_antennas
}

# FILL AND NAMES
# insert_buffer appends a number to both the buffer's and the net's name, and
# can give them the same name (sram_out_07563), which Yosys cannot read back
# from the netlist. Such instances are renamed.
proc eco_finish {} {
    global block
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    foreach inst [$block getInsts] {
        if {[$block findNet [$inst getName]] ne "NULL"} {
            puts "renamed [$inst getName]"
            $inst rename [$inst getName]_cell
        }
    }
}

# EXTRACTED PARASITICS
# Each corner is extracted with its own rules, as sign-off does: max with the
# slow corner, min with the fast one, nominal with the typical one. With the
# max rules at every corner, the hold repair saw a scan link met at the fast
# corner that sign-off found 0.074 ns short.
proc extract_corners {prefix} {
    global corners
    foreach corner $corners {
        switch -glob $corner {
            ss_* { set rules_rc max }
            ff_* { set rules_rc min }
            default { set rules_rc nom }
        }
        define_process_corner -ext_model_index 0 $rules_rc
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules_rc.calibre
        write_spef ${prefix}_$corner.spef
    }
    foreach corner $corners {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# EXTRACTION APART
# OpenRCX rewrites every wire of the database that it extracts and drops the
# detailed router's patches (the RECT shapes that it adds where a shape would
# be under the minimum area): the bank's final database lost all 2,354 of
# them, and sign-off found 481 met3 shapes under the minimum area. Where the
# wires must stay as routed, the database is written to a file and extracted
# by a session of its own, and this session reads the SPEF files alone.
proc extract_apart {prefix} {
    global corners
    write_db ${prefix}_extract.odb
    set ::env(EXTRACT_DB) ${prefix}_extract.odb
    set ::env(EXTRACT_PREFIX) $prefix
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log ${prefix}_extract.log \
        [file join $::eco_round_dir extract.tcl] > ${prefix}_extract.out 2>@1
    file delete ${prefix}_extract.odb
    foreach corner $corners {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}
