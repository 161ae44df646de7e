source flow/common/setup.tcl
set level_dir $::env(LEVEL_DIR)
read_db $level_dir/3_place.odb
source flow/common/design.tcl

# PHYSICAL VIEW
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/am_bank.lef
    exit
}

# TIMING VIEW
# The clock port's driving cell would be counted into every arc of the model, and the top
# drives the pin with its own tree, so the view is written with an ideal clock driver.
set corner [lindex $corners 0]
set_drive 0 [get_ports clk]
estimate_parasitics -placement
write_timing_model -library_name am_bank_$corner -cell_name am_bank $level_dir/am_bank_$corner.lib

