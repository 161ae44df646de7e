# DONT-USE
set_dont_use [get_lib_cells {
    */sky130_fd_sc_hd__probe_* */sky130_fd_sc_hd__probec_* */sky130_fd_sc_hd__lpflow_*
    */sky130_fd_sc_hd__*_0 */sky130_fd_sc_hd__mux2i_*
}]

# conb_1 beside some cells breaks npc.2, so it keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ROUTING LAYERS
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source [file dirname [info script]]/rc.tcl
source [file dirname [info script]]/spares.tcl

# CONSTRAINTS
# The reader only warns about a constraint that matches nothing, so the run stops here instead.
foreach sdc [split [string trim $::env(SDC)]] {
    tee -variable sdc_messages [list read_sdc $sdc]
    if {[regexp -line {^\[WARNING STA-\d+\].*not found} $sdc_messages line]} {
        error "$sdc: $line"
    }
}
