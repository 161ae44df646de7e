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
