set platform $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set corners [split [string trim $::env(CORNERS)]]

set_thread_count $::env(THREADS)
puts "threads: [thread_count]"

# TECHNOLOGY AND CELLS
if {![ord::db_has_tech]} {
    read_lef $platform/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $::env(CELL_LEF)
    foreach lef [split [string trim $::env(MACRO_LEFS)]] {
        read_lef $lef
    }
}

# CORNERS
# Macros have a typical view only, which stands in at every corner and carries its own derate in the SDC.
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $platform/lib/sky130_fd_sc_hd__${corner}.lib
        foreach lib [split [string trim $::env(MACRO_LIBS)]] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    read_liberty $platform/lib/sky130_fd_sc_hd__[lindex $corners 0].lib
    foreach lib [split [string trim $::env(MACRO_LIBS)]] {
        read_liberty $lib
    }
}

# CONGESTION REPORTS
# The global router keeps the report's file name as a pointer into the Tcl
# string that gave it, so a name given on the command line dangles once the
# command returns, and a later route with overflow writes its report to a file
# named from stale memory in the working folder. The name is held in a global
# for the whole session instead, and set before every global route.
proc congestion_report {name} {
    set ::congestion_report_file [file join $::reports $name]
    grt::set_congestion_report_file $::congestion_report_file
}
