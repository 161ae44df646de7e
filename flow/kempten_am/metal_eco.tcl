# METAL-ONLY CHANGE ON THE FINAL TOP
# The top's ECO database (7_eco) takes one spare clock buffer in front of the
# clock tap that drives the golden copy's port-0 clock pin, and one spare
# inverter as an antenna load on the buffer's input. Cells keep their
# masters and places, so only wires, vias and contacts change.
source flow/common/setup.tcl
source flow/kempten_am/corners.tcl
source flow/common/reports.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/7_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/common/eco_round.tcl
set ::clock_tree_built 1
source flow/common/design.tcl

proc centre_distance {inst x y} {
    set box [$inst getBBox]
    return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

proc by_name {insts} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

# TAP, SPARE AND DIODE
# The tap is the cell that drives the pin. The spare is the clock buffer of
# the group nearest the pin.
set sram_pin [[$block findInst u_golden.u_macro] findITerm clk0]
set tap [[[$sram_pin getNet] getFirstOutput] getInst]
if {[[$tap getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16" || [llength [[$sram_pin getNet] getITerms]] != 2} {
    error "clk0 of the golden copy is not driven by a clock tap of its own"
}
set tap_input [$tap findITerm A]
set trunk_net [$tap_input getNet]
lassign [$sram_pin getAvgXY] found pin_x pin_y
set spare NULL
set best 1e12
foreach inst [by_name [$block getInsts]] {
    if {![regexp {^spare_([0-9]+)_clock_buf$} [$inst getName] -> group]} {
        continue
    }
    set distance [centre_distance $inst $pin_x $pin_y]
    if {$distance < $best} {
        set best $distance
        set spare $inst
        set spare_group $group
    }
}
if {$spare eq "NULL"} {
    error "no spare clock buffer in the block"
}
set spare_input [$spare findITerm A]
set spare_output [$spare findITerm X]
set tie_net [$block findNet spare_${spare_group}_lo]
if {[$spare_input getNet] ne $tie_net || [$spare_output getNet] ne "NULL"} {
    error "[$spare getName] is not free"
}
puts [format "spare %s at %.1f um from u_golden.u_macro/clk0, in front of %s on %s" [$spare getName] \
    [expr {$best / double($dbu)}] [$tap getName] [$trunk_net getName]]

# The buffer's input gate (0.213 um2) is too small for the trunk's long met4
# wires: routed with it alone, the trunk broke the side-area ratio. A
# metal-only change can add no diode, and the tie net has none, so the
# group's first spare inverter (0.495 um2 of gate) joins the trunk as a load
# with its output open. Its input leaves the tie net.
set load [$block findInst spare_${spare_group}_inv_0]
if {$load eq "NULL"} {
    error "group $spare_group has no spare_${spare_group}_inv_0"
}
set load_input [$load findITerm A]
if {[$load_input getNet] ne $tie_net || [[$load findITerm Y] getNet] ne "NULL"} {
    error "[$load getName] is not free"
}

# NETLIST CHANGE
congestion_report 8_metal_eco_congestion.rpt
global_route -start_incremental -grid_origin [gcell_grid_origin]
$tap_input disconnect
foreach iterm [list $spare_input $load_input] {
    $iterm disconnect
    $iterm connect $trunk_net
}
set tap_net [odb::dbNet_create $block eco_golden_tap]
$tap_net setSigType CLOCK
$spare_output connect $tap_net
$tap_input connect $tap_net

# ROUTING
# The three nets are routed again from fresh guides. A net over the antenna
# ratio stops the stage.
set changed [list $trunk_net $tap_net $tie_net]
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -grid_origin [gcell_grid_origin]
match_gcell_grid
detailed_route -output_drc $reports/8_metal_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
tee -file $reports/8_metal_eco_antennas.txt -quiet check_antennas
foreach net $changed {
    if {[$net getWire] eq "NULL"} {
        error "[$net getName] has no wire after routing"
    }
    check_antennas -verbose -net [$net getName]
    if {[check_antennas -net [$net getName]] > 0} {
        error "[$net getName] breaks the antenna rule"
    }
}

# USED SPARES
set stream [open $level_dir/8_metal_eco.spares w]
puts $stream [$spare getName]
puts $stream [$load getName]
close $stream

write_db $level_dir/8_metal_eco.odb
write_def $level_dir/8_metal_eco.def
write_verilog $level_dir/8_metal_eco.v

# TIMING
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_liberty -corner $corner $::env(BANK_VIEW)_${corner}.lib
}
extract_corners $level_dir/8_metal_eco

# The port budgets count from a reference register that is picked when the
# constraints are read, so they are read again on the extracted layout, and
# the parasitics after them, as the ECO's last round does.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $level_dir/8_metal_eco_$corner.spef
}
set timing $reports/8_metal_eco_timing.txt
file delete $timing
save_report $timing {report_checks -path_delay min -to [get_pins u_golden.u_macro/*0*] -group_path_count 3 -digits 3}
save_report $timing {report_worst_slack -max -digits 3}
save_report $timing {report_worst_slack -min -digits 3}
report_design_area
