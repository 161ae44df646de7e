source flow/common/setup.tcl
source flow/kempten_am/corners.tcl
source flow/common/reports.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/6_final.odb
set ::clock_tree_built 1
source flow/common/design.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/common/eco_round.tcl
source flow/common/clock_edits.tcl

remove_fillers
extract_corners $level_dir/7_eco_before

set timing $reports/7_eco_timing.txt
file delete $timing
save_report $timing {report_worst_slack -max -digits 3}
save_report $timing {report_worst_slack -min -digits 3}
save_report $timing {report_check_types -max_slew -max_capacitance -violators}

# Snapshot of placement and connectivity, to find what the edits touch, and
# the nets over the slew limit on the extracted layout
set snapshot [eco_snapshot]
set long_nets [long_net_pins]

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_global_routing_layer_adjustment met5 0.10
congestion_report 7_eco_long_congestion.rpt
global_route -start_incremental -allow_congestion -grid_origin [gcell_grid_origin]
repair_long_nets $long_nets eco_long

# PORT REGISTERS
# Sign-off holds the registers on the top's port paths within 0.5 ns of the
# mean clock arrival over all of the top's registers (macros and clock gates
# aside), the mean that the port budgets count from. The flat run holds the
# top's registers at the banks' ports within 0.2 ns of the banks' port
# registers, which stand about that same mean. The placement estimate that
# balanced the tree does not see the long routes to the map columns in the far
# west, so the map address registers there came out 0.70 to 0.76 ns after the
# mean on the extracted layout (late arrival at ss, top_eco_08), and the hit
# bus registers 0.6 ns after it (project_checks_04).
# On the extracted layout, each such register more than 0.3 ns after the mean
# moves one stage up its branch: its clock pin joins the input net of the
# buffer that drives it, which takes that buffer's delay (0.25 to 0.5 ns) off
# its clock. Only a buffer's input carries the same clock as its output, so a
# register behind a gate or the root keeps its place. A leaf of such
# registers more than 0.3 ns before the mean gets clkbuf_1 stages of about
# 0.2 ns, at most three, up to 0.1 ns short of the mean.
source flow/kempten_am/port_registers.tcl
set mean [clk_mean]
set arrivals [lmap pin $port_pins {clock_arrival $pin}]
puts [format "port registers: %d, %.3f to %.3f ns, mean of all clk registers %.3f ns" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
set late_by_driver [dict create]
foreach pin $port_pins arrival $arrivals {
    if {$arrival <= $mean + 0.3} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} {
        puts [format "late port register %s at %.3f ns stays behind %s" [get_full_name $pin] $arrival [$driver getName]]
        continue
    }
    dict lappend late_by_driver [$driver getName] $iterm
}
# A buffer whose loads are all late port registers moves up as a whole: its
# input joins the input net of the buffer in front of it. Otherwise its late
# registers join its own input net.
set moved_up [dict create]
dict for {name iterms} $late_by_driver {
    set driver [$block findInst $name]
    set input_net [[$driver findITerm A] getNet]
    set loads 0
    foreach load [[[$driver findITerm X] getNet] getITerms] {
        if {[$load isInputSignal]} {
            incr loads
        }
    }
    set parent [[$input_net getFirstOutput] getInst]
    if {$loads == [llength $iterms] && [string match sky130_fd_sc_hd__clkbuf_* [[$parent getMaster] getName]]} {
        set upper [[$parent findITerm A] getNet]
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $upper
        puts "late port registers: $loads behind $name, which moves from [$input_net getName] to [$upper getName]"
    } else {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $input_net
        }
        puts "late port registers: [llength $iterms] of $loads behind $name move to [$input_net getName]"
    }
    foreach iterm $iterms {
        dict set moved_up "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
}
puts "port registers moved one stage up: [dict size $moved_up]"
lassign [register_leaves [lmap pin $port_pins {
    if {[dict exists $moved_up [get_full_name $pin]]} continue
    set pin
}]] leaves leaf_pins
set port_stages 0
dict for {head values} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$leaf_mean >= $mean - 0.3} {
        continue
    }
    set count [expr {min(3, int(($mean - 0.1 - $leaf_mean) / 0.2))}]
    puts [format "port register leaf %s: %d registers at %.3f ns, %d stages" $head [llength $values] $leaf_mean $count]
    for {set stage 0} {$stage < $count} {incr stage} {
        insert_stage [dict get $leaf_pins $head] eco_port_stage_$port_stages
        incr port_stages
    }
}
puts "port register stages: $port_stages"

# CLOCK LEAVES
# Some leaf buffers of the gated trees stand up to 1,000 um from their
# registers, and a few registers hang on branch nets. A clock buffer beside
# each such group of registers takes the long wire onto one input pin. The
# 150 ps limit holds at the typical corner, and the slow corner's edges
# are about 1.4 times as slow, so the worst edge over all corners is held
# to 170 ps here.
set slow_clock_pins [dict create]
foreach pin [all_registers -clock [all_clocks] -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        continue
    }
    if {[get_property $pin slew_max] > 0.170 && ![dict exists $moved_up [get_full_name $pin]]} {
        dict lappend slow_clock_pins [get_nets -of_objects $pin] $pin
    }
}

# Registers of one leaf can sit in several places, so they are grouped
# within 150 um of each other.
set leaf_index 0
dict for {net pins} $slow_clock_pins {
    foreach group [pin_groups $pins 150.0] {
        lassign $group members location
        puts [format "clock leaf %s: %d registers, buffer at (%.1f %.1f)" [get_full_name $net] [llength $members] {*}$location]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $net -load_pins $members -location $location \
            -buffer_name eco_clock_leaf_$leaf_index -net_name eco_clock_leaf_$leaf_index
        # A leaf buffer added in front of registers on the top's port paths
        # would put them a stage later (u_hit.pin_valid stood 0.58 ns after the
        # mean in the release run), so it takes its input ahead of the leaf
        # that it relieves.
        set leaf_net [$block findNet [get_full_name $net]]
        set on_port [expr {[lsearch -exact [lmap pin $members {dict exists $pin_registers [get_full_name $pin]}] 1] >= 0}]
        if {$on_port && $leaf_net ne "NULL" && [$leaf_net getFirstOutput] ne "NULL"} {
            set driver [[$leaf_net getFirstOutput] getInst]
            if {[string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} {
                set buffer [[[[sta::sta_to_db_pin [lindex $members 0]] getNet] getFirstOutput] getInst]
                set input [$buffer findITerm A]
                $input disconnect
                $input connect [[$driver findITerm A] getNet]
                puts "clock leaf [$buffer getName] takes its input ahead of [$driver getName]"
            }
        }
        incr leaf_index
    }
}

# LONG CLOCK NETS
# A few nets of the register tree run from one clkbuf_16 to leaves up to
# 1.7 mm apart, and their edges reached 1 to 1.6 ns at the slow corner. The
# loads of such a net are grouped within 400 um of each other, and each group
# gets a clkbuf_16 at its load nearest the group's centre. Every load of the
# net moves one stage down, so the net stays balanced in itself. The trunk
# buffers that the tree stage adds for long nets count as well: two of them
# kept 0.79 ns inputs at ss to sign-off in the release run. So do the
# regional trunk and its taps, whose stages stand up to 1,000 um apart.
set long_nets [dict create]
foreach cell [get_cells {clkbuf_* cts_clock_trunk_* clock_trunk_* clock_tap_*}] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin slew_max] > 0.6} {
            dict set long_nets [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
}
set trunk_index 0
foreach name [dict keys $long_nets] {
    set net [get_nets $name]
    foreach group [pin_groups [get_pins -of_objects $net -filter "direction == input"] 400.0] {
        lassign $group members location
        puts [format "long clock net %s: %d loads, buffer at (%.1f %.1f)" $name [llength $members] {*}$location]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $net -load_pins $members -location $location \
            -buffer_name eco_clock_trunk_$trunk_index -net_name eco_clock_trunk_$trunk_index
        incr trunk_index
    }
}

# SRAM OUTPUTS
# An SRAM dout pin drives its wire with a weak output stage and has a 27.56 fF
# limit in the kit view. A buffer right at each pin over it takes the wire.
tee -variable cap_report -quiet {report_check_types -max_capacitance -violators}
set sram_index 0
foreach name [lsort -unique [regexp -all -inline {\S+/dout\d\[\d+\]} $cap_report]] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) - 3.0}]]
    puts "sram output $name"
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects [get_pins $name]] -location $location \
        -buffer_name eco_sram_out_$sram_index -net_name eco_sram_out_$sram_index
    incr sram_index
}

# OUTPUT PORTS
# Repair can leave an output port driven straight from logic (four candidate
# outputs on the first routed top, four others after a one-line RTL change).
# Every output whose driver is not a buffer gets its own buffer next to the pin.
set port_index 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match sky130_fd_sc_hd__buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] / double($dbu) + 5), [$core xMax] / double($dbu) - 5)}]
    set y [expr {min(max($y, [$core yMin] / double($dbu) + 5), [$core yMax] / double($dbu) - 5)}]
    puts "output port [$bterm getName]: buffer for [[$driver getInst] getName]"
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [sta_net [$bterm getNet]] -location [list $x $y] \
        -buffer_name eco_port_$port_index -net_name eco_port_$port_index
    incr port_index
}
puts "output ports: $port_index buffers"

# SLEW AND CAPACITANCE
# New nets have no parasitics yet and are sized by wire load (EST-0027),
# which gave clkbuf_1 drivers on long wires. The weakest buffers are kept
# out of this repair to avoid that.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2 */sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2}]
repair_design -slew_margin 5 -cap_margin 5

# HOLD
# Later clock edges at the new leaf buffers move hold on the paths into their
# registers, so hold is repaired here at the fast corner. With a margin of
# 0.05 ns three scan links still missed by up to 0.054 ns once rerouted.
repair_timing -hold -hold_margin 0.12 -max_buffer_percent 2

eco_legalize $snapshot
set touched [eco_touched_nets $snapshot]

# The router reads some untouched wires of this database back as diagonal
# (DRT-1010) and stops. Every signal wire is therefore removed in this first
# round and routed again from the updated guides.
set signal_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend signal_nets $net
    }
}

# With every wire gone the guides come from a full global route. The
# incremental route marks its guides congested where it overflows, even under
# the congestion allowance, and the detailed router then stops (DRT-0352 on
# the floorplan that keeps macro pins off the routing grid). The full route
# under the allowance leaves no such marks, and the incremental session that
# the routing step closes has no net left to route.
foreach net $signal_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -grid_origin [gcell_grid_origin]
congestion_report 7_eco_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -verbose -grid_origin [gcell_grid_origin]

# The new guides break the antenna rule where the global route stage's had been
# repaired (246 nets after the detailed route in a rebuild), so they are
# repaired here as that stage does it.
congestion_report 7_eco_antenna_congestion.rpt
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
fix_spares
check_placement
global_route -start_incremental -grid_origin [gcell_grid_origin]
eco_route $signal_nets 7_eco

# LAST VIOLATIONS
# The first round repairs on the wires of the database it read, and every
# wire is then routed afresh, so a few endpoints come out of the new routes
# with other delays: a scan link 0.061 ns short of hold at ff, and 22 pins over
# the slew limit on long nets that the last antenna round gave diodes
# (top_signoff_05). A second round repairs them on the new routes, extracted
# corner by corner, and routes again only the nets that it touched.
extract_apart $level_dir/7_eco_first
set snapshot [eco_snapshot]
set long_nets [long_net_pins]
congestion_report 7_eco_last_long_congestion.rpt
global_route -start_incremental -allow_congestion -grid_origin [gcell_grid_origin]
repair_long_nets $long_nets eco_last_long
source flow/kempten_am/port_balance.tcl

# BANK OUTPUT BUDGETS
# The top's paths from the bank outputs are repaired against the edge that
# the banks' output budgets allow (flow/kempten_am/port_budget.tcl), on the
# balanced clocks. The 0.15 ns margin covers the 0.02 ns by which this view
# of a bank output, timed from the bank's clock pin, came out later than the
# flat run's (u_bank1/road_out[54], project_checks_09) and the few tens of
# ps by which the routes of the later rounds moved that margin in the trials
# of the balance.
# Setup is repaired here in any case. With every gate beside the clock pin,
# the strip gate's enable from the hit_valid pins runs about 3 mm, and its
# routed wire left it 0.247 ns short in a trial, after the tree stage had
# buffered it on estimated wires.
source flow/kempten_am/port_budget.tcl
set budget_pins [budget_pins]
if {[budget_report $budget_pins "before the repair"] < 0.15} {
    repair_timing -setup -setup_margin 0.15
    budget_report $budget_pins "after the repair"
} else {
    repair_timing -setup -setup_margin 0.05
}
budget_clear
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1
eco_legalize $snapshot
# By name, since the database's handles are memory addresses
eco_route [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [concat [eco_touched_nets $snapshot] $balance_nets]] 7_eco_last

# The last round runs in a session of its own (eco_last.tcl), which reads
# the constraints again on this layout.
write_db $level_dir/7_eco_balanced.odb
