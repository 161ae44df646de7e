# Wire R and C for each loaded corner from its own extraction rules, as sign-off extracts them:
# max RC with the slow corner, min RC with the fast one, nominal with the typical one.
foreach corner $corners {
    switch -glob $corner {
        ss_* { set rules_rc max }
        ff_* { set rules_rc min }
        default { set rules_rc nom }
    }
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules_rc.calibre
    set corner_args {}
    if {[llength $corners] > 1} {
        set corner_args [list -corner $corner]
    }
    foreach {layer pitch} {li1 0.46 met1 0.34 met2 0.46 met3 0.68 met4 0.92 met5 3.40} {
        lassign [rules_layer_rc $rules $layer $pitch] resistance capacitance
        set_layer_rc {*}$corner_args -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc {*}$corner_args -signal -layers {met2 met3}
    set_wire_rc {*}$corner_args -clock -layers {met3 met4}
    puts "rc $corner: $rules_rc rules"
}
