# Extraction of a written database in a session of its own (see extract_apart
# in eco_round.tcl): each corner with its own rules, one SPEF per corner.
read_db $::env(EXTRACT_DB)
foreach corner [split [string trim $::env(CORNERS)]] {
    switch -glob $corner {
        ss_* { set rules_rc max }
        ff_* { set rules_rc min }
        default { set rules_rc nom }
    }
    define_process_corner -ext_model_index 0 $rules_rc
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules_rc.calibre
    write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
