# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# CORE GRID
# met1 rails and met4 straps serve the standard cells between the macros. The
# met5 straps cross the whole die, banks and SRAMs included, and run out to the
# west and east edges, where the chip grid feeds them.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 55.20 -offset 13.80
add_pdn_stripe -grid core -layer met5 -width 6.00 -pitch 120.00 -offset 30.00 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACROS
# The SRAM rings (vccd1, vssd1) and the bank straps are met4, so the met5
# straps above them are joined to them directly.
define_pdn_grid -macro -name srams -cells {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
    -halo {4.6 2.72 4.6 2.72} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

define_pdn_grid -macro -name banks -cells am_bank -halo {4.6 2.72 4.6 2.72} -grid_over_boundary
add_pdn_connect -grid banks -layers {met4 met5}

pdngen

# FEED POINTS
# The supply reaches the block at both ends of each met5 strap.
set feeds [open $::env(LEVEL_DIR)/reports/power_sources.txt w]
set die [[ord::get_db_block] getDieArea]
foreach net {VPWR VGND} {
    set points {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
                continue
            }
            if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
            lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMin] / double($::dbu) + 1.0}] $y]
            lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMax] / double($::dbu) - 1.0}] $y]
        }
    }
    puts $feeds "sources.$net = \[[join $points {, }]\]"
    puts "$net feed points: [llength $points]"
}
close $feeds
