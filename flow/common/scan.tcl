# Swap every flop for its scan twin and tie its scan enable, leaving synchronizer stages alone.
# Until the chains are stitched after placement, each scan data pin takes the flop's own Q, so
# that it is driven and timed rather than left as an open endpoint.
proc replace_scan_flops {sync_list scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]

    set synchronizers {}
    set stream [open $sync_list]
    foreach line [split [read $stream] \n] {
        if {$line ne ""} {
            lappend synchronizers [lindex [split $line /] end]
        }
    }
    close $stream

    set enable_net [$block findNet $scan_enable]
    set replaced 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master -> flop]} {
            continue
        }
        if {[string map {\\ {}} [$inst getName]] in $synchronizers} {
            incr kept
            continue
        }
        set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
        if {$scan_master eq "NULL"} {
            error "no scan twin for $master ([$inst getName])"
        }
        # The scan twin has two more pins, which swapMaster refuses, so the flop is rebuilt.
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable_net
        [$scan_inst findITerm SCD] connect [[$scan_inst findITerm Q] getNet]
        incr replaced
    }
    if {$kept != [llength $synchronizers]} {
        error "found $kept of [llength $synchronizers] synchronizer flops listed in $sync_list"
    }
    puts "scan: $replaced flops replaced, $kept synchronizer flops kept"
}

# Order flops into chains by location after global placement. The flops are cut into vertical
# stripes of equal count, one for each chain from west to east. A chain climbs the west half
# of its stripe and comes down the east half, row band by row band, so it starts and ends at
# the south edge where the scan pins are. chains is a list of {scan_in scan_out} port pairs.
# Each chain's ports and length go to chain_list, for the shift simulation.
proc stitch_scan_chains {chains flops chain_list} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set band [expr {round(10.88 * $unit)}]

    set placed {}
    foreach flop $flops {
        set box [$flop getBBox]
        lappend placed [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set placed [lsort -integer -index 1 $placed]
    set count [llength $placed]
    set chain_count [llength $chains]
    set stream [open $chain_list w]

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $count / $chain_count}]
        set last [expr {($chain + 1) * $count / $chain_count - 1}]
        set stripe [lrange $placed $first $last]
        set middle [expr {[llength $stripe] / 2}]

        # Serpentine order in each half, bands upward in the west half and downward in the east half
        set order {}
        foreach half [list [lrange $stripe 0 [expr {$middle - 1}]] [lrange $stripe $middle end]] direction {1 -1} {
            set keyed {}
            foreach entry $half {
                lassign $entry flop x y
                set row [expr {$direction * ($y / $band)}]
                lappend keyed [list $flop $row [expr {($row % 2 == 0) ? $x : -$x}]]
            }
            set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
            foreach entry $keyed {
                lappend order [lindex $entry 0]
            }
        }

        lassign [lindex $chains $chain] scan_in scan_out
        connect_chain $order $scan_in $scan_out
        puts $stream "$scan_in $scan_out [llength $order]"
        puts "scan: chain $scan_in -> $scan_out, [llength $order] flops"
    }
    close $stream
}

proc flop_output_net {flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc connect_chain {order scan_in scan_out} {
    set block [ord::get_db_block]

    # Chain input
    set in_port [$block findBTerm $scan_in]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $scan_in]
        $in_port connect $net
    }
    foreach flop $order {
        set scd [$flop findITerm SCD]
        $scd disconnect
        $scd connect $net
        set net [flop_output_net $flop]
    }

    # Chain output
    # The RTL ties the scan output low through a port buffer. The buffer is kept and takes the
    # last flop instead, and the tie cell goes once nothing else uses it.
    set out_net [[$block findBTerm $scan_out] getNet]
    set driver NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        error "$scan_out has no driver to take the chain"
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        $driver disconnect
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "${scan_out}_scan_buffer"]
        [$buffer findITerm X] connect $out_net
        set cell $buffer
    }
    set input [$cell findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    remove_unused_tie $tie_net
}

proc remove_unused_tie {net} {
    if {$net eq "NULL"} {
        return
    }
    set tie NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        } else {
            return
        }
    }
    if {$tie eq "NULL" || [[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        return
    }
    foreach iterm [$tie getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && $other ne $net && [$iterm isOutputSignal] && [llength [$other getITerms]] > 1} {
            return
        }
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}
