source flow/common/setup.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/2_floorplan.odb
source flow/common/design.tcl

# scan_en is held low by case analysis in the functional SDC, which hides its
# 2,000-pin net from repair. The flow leaves it free, so that the net is
# buffered and the shift paths are timed alongside the functional ones.
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT
# The top logic fills about a tenth of the free core. A target density well
# above that keeps each group next to the macros and pins that it serves
# instead of spreading it over the whole die.
global_placement -timing_driven -density 0.60

# SCAN CHAINS
source flow/kempten_am/scan_chains.tcl

# PORT BUFFERS
# Synthesis buffers the outputs. Each data input gets its own buffer beside the
# pin, so that the outside driver sees one gate.
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_4

# SRAM OUTPUTS
# An SRAM's read data pins have a small drive and a 27.56 fF limit in the view. Each output
# that is used gets a buffer beside its pin, so that the wire to the logic hangs on a cell.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [string map {[ \[ ] \]} [$net getName]]] \
            -location [list $x $y] -buffer_name sram_out_$sram_buffers -net_name sram_out_$sram_buffers
        incr sram_buffers
    }
}
puts "sram outputs: $sram_buffers buffers"

# TIE CELLS
# Synthesis leaves one tie cell for each constant, and the zero one feeds the
# through inputs of both west banks across the die. A tie cell beside every
# load keeps those nets short.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# SPARE CELLS
# The tree stage puts every clock gate in a block beside the clk pin, which the groups keep clear of.
set pin_x [expr {double([[[$block findBTerm clk] getBBox] xMin]) / $unit}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $unit}]
set gate_block [list [expr {$pin_x - 130}] $core_bottom [expr {$pin_x + 130}] [expr {$core_bottom + 100}]]
insert_spares [spare_centres 8 4 10 15 350 [list $gate_block]]

# ELECTRICAL REPAIR
# Long nets are cut at 700 um. A buf_4 driving 700 um of met2 or met3 with its
# loads and a few antenna diodes gives about 0.45 ns of slew at the slow
# corner, which leaves room under the 0.75 ns limit for the difference between
# this estimate and the extracted layout. The first routed top had 331 pins
# over the limit on nets of 1 to 3 mm. The margins cover the diodes that the
# antenna repair adds after global routing.
estimate_parasitics -placement
repair_design -max_wire_length 700 -slew_margin 30 -cap_margin 20

# LEGALIZATION
detailed_placement
check_placement
fix_spares

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

write_db $level_dir/3_place.odb

# REPORTS
estimate_parasitics -placement
set timing $reports/3_place_timing.txt
report_worst_slack -max > $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 >> $timing
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# The congestion estimate comes from a global route that is not kept.
congestion_report 3_place_congestion.rpt
global_route -allow_congestion -verbose

report_design_area
tee -file $reports/3_place_area.txt -quiet report_cell_usage

# Supply straps and taps are hidden, so that the placed logic shows.
save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Welltap false} $reports/3_place.png
