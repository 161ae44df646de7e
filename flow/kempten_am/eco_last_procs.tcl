# EDITS OF THE ECO'S LAST ROUND
# For eco_last.tcl. Needs: block, dbu, corners and the procedures of
# clock_edits.tcl.

# Register clock pins later than a limit at ss, latest first
proc late_register_pins {limit} {
    set late {}
    foreach pin [all_registers -clock [all_clocks] -clock_pins] {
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
