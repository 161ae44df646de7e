# CONSTRAINTS FOR A TIMING VIEW
# The SDC gives every input a buf_2 driver. A timing model written with it carries that cell's
# delay on the clock port in every arc (0.110 ns on the bank's clock tree path at ss), while the
# level above drives the clock pin with its own tree. OpenSTA cannot take a driving cell off
# again, and set_drive 0 leaves it in place, so the clock ports are left out while the
# constraints are read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            lappend clock_ports [get_full_name $pin]
        }
    }
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
source flow/common/design.tcl
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
