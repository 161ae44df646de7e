# Wire R and C per um, taken from the max extraction rules that sign-off extracts with. Each
# routing layer is read over substrate with one neighbour on each side at one track pitch, which
# is the crowded case that a slow-corner estimate should assume.
proc rules_layer_rc {rules layer pitch} {
    set index [expr {[lsearch {li1 met1 met2 met3 met4 met5} $layer] + 1}]
    set stream [open $rules]
    set lines [split [read $stream] \n]
    close $stream
    set start [lsearch -exact $lines "Metal $index OVER 0"]
    lassign [lindex $lines [expr {$start + 1}]] - - - - width
    set spacing [expr {$pitch - $width}]
    foreach line [lrange $lines [expr {$start + 2}] end] {
        if {$line eq "END DIST"} {
            break
        }
        lassign $line distance coupling fringe resistance
        set row [list $coupling $fringe $resistance]
        if {$distance >= $spacing - 1e-6} {
            break
        }
    }
    lassign $row coupling fringe resistance
    return [list [expr {$resistance}] [expr {2 * $coupling + $fringe}]]
}

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
foreach {layer pitch} {li1 0.46 met1 0.34 met2 0.46 met3 0.68 met4 0.92 met5 3.40} {
    lassign [rules_layer_rc $rules $layer $pitch] resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    puts [format "rc %s: %.3e kohm/um %.3e pF/um" $layer $resistance $capacitance]
}

# Signals mostly run on met2 and met3, the clock tree on met3 and met4.
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
