source flow/common/setup.tcl
source flow/common/reports.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/5_route.odb
set ::clock_tree_built 1
source flow/common/design.tcl
source flow/common/gcell_grid.tcl

# ANTENNAS AFTER ROUTING
# The detailed routes are not the global ones, and the first routed bank had 18 nets over the
# ratio. Each round puts diodes on the nets that still break the rule and routes again.
for {set round 0} {$round < 4 && [check_antennas] > 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    fix_spares
    match_gcell_grid
    detailed_route -output_drc $reports/6_final_drc.rpt -verbose 1
}
check_antennas -report_file $reports/6_final_antennas.txt

# LAST VIOLATIONS
# The routed bank is extracted corner by corner, each with its own rules, and the last misses
# are repaired on those parasitics; only the nets that the repair touches are routed again.
# Extraction runs in a session of its own (extract_apart), since OpenRCX drops the router's
# patches from every wire that it reads.
# On the bank of run bank_signoff_10 sign-off found a scan link 0.027 ns short of hold at
# ff, and port registers up to 0.327 ns after their mean (limit 0.3): the leaves at the far
# end of a gate buffer's star, which can reach opposite corners of the bank and carry
# 0.35 pF. The placement estimate after the tree does not show them. Each leaf whose
# registers stand more than 0.2 ns after the mean here moves to a second clkbuf_16 beside
# its gate, driven by the gate in parallel with the gate buffer, and the gate is made one
# size larger for the added load.
source flow/common/eco_round.tcl
source flow/common/corner_rc.tcl
source flow/am_bank/port_leaves.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
extract_apart $level_dir/6_final_routed

proc leaf_arrivals {} {
    set leaves [dict create]
    set all {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        set arrival [expr {[$path arrival] * 1e9}]
        lappend all $arrival
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict lappend leaves [[$driver getInst] getName] $arrival
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $leaves]
}

proc register_range {} {
    lassign [leaf_arrivals] mean leaves
    set values [concat {*}[dict values $leaves]]
    return [format "registers %.3f to %.3f ns, mean %.3f ns" [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] $mean]
}

# A second round repairs the slew, capacitance and hold that the first round's routes leave:
# on a trial bank a data net detoured to 126 fF and a scan link missed hold by 0.03 ns.
set clkbuf_16 [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set larger [dict create sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 \
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4]
set smaller [dict create sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 \
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4]
set late 0
set early 0
set port_sized 0
for {set round 0} {$round < 2} {incr round} {
    set snapshot [eco_snapshot]
    congestion_report 6_final_round${round}_congestion.rpt
    global_route -start_incremental -grid_origin [gcell_grid_origin]
    report_worst_slack -max
    tee -variable electrical -quiet {report_check_types -max_slew -max_capacitance -violators}
    set over [regexp -all {VIOLATED} $electrical]
    puts "round $round before the late leaves: [register_range], hold [format %.3f [worst_slack -min]] ns, $over slew or capacitance pins over"
    puts "round $round before the late leaves: [port_register_range]"
    lassign [leaf_arrivals] mean leaves
    set late_before $late
    set early_before $early
    set late_by_buffer [dict create]
    # Leaves move in the first round only: on a trial bank a second round of
    # moves put the latest register 0.36 ns later once routed.
    if {$round > 0} {
        set leaves {}
    }
    dict for {name values} $leaves {
        set latest [tcl::mathfunc::max {*}$values]
        if {![regexp {^gate\d+_leaf_} $name] || $latest <= $mean + 0.2} {
            continue
        }
        set leaf_input [[$block findInst $name] findITerm A]
        set gate_buffer [[[$leaf_input getNet] getFirstOutput] getInst]
        dict lappend late_by_buffer [$gate_buffer getName] $leaf_input
        puts [format "late leaf %s, %.3f ns" $name $latest]
    }
    # Late port leaves (port_leaves.tcl) move in the first round too. Where all of a gate
    # buffer's leaves are late port leaves, its latest half moves, so that each buffer drives
    # half the star; a gate buffer with a single late leaf keeps it, and the later rounds size it.
    if {$round == 0} {
        dict for {name members} [late_port_leaves] {
            if {[dict exists $late_by_buffer $name]} {
                continue
            }
            set leaf_count [llength [clock_fanout [$block findInst $name]]]
            if {[llength $members] == $leaf_count} {
                set members [lrange $members 0 [expr {[llength $members] / 2 - 1}]]
            }
            foreach member $members {
                lassign $member leaf_name earliest
                dict lappend late_by_buffer $name [[$block findInst $leaf_name] findITerm A]
                puts [format "late port leaf %s, %.3f ns" $leaf_name $earliest]
            }
        }
    }
    dict for {name leaf_inputs} $late_by_buffer {
        set gate_buffer [$block findInst $name]
        set gate_net [[$gate_buffer findITerm A] getNet]
        set gate [[$gate_net getFirstOutput] getInst]
        set master [[$gate getMaster] getName]
        # A gate buffer whose leaves are all late keeps them: a second buffer would carry the same star.
        set leaf_count 0
        foreach iterm [[[$gate_buffer findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr leaf_count
            }
        }
        if {![string match *dlclkp* $master] || [llength $leaf_inputs] == $leaf_count} {
            continue
        }
        if {[dict exists $larger $master]} {
            $gate swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
        }
        set buffer [odb::dbInst_create $block $clkbuf_16 late_leaf_buffer_$late]
        set net [odb::dbNet_create $block late_leaf_$late]
        $net setSigType CLOCK
        lassign [$gate_buffer getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $gate_net
        [$buffer findITerm X] connect $net
        foreach leaf_input $leaf_inputs {
            $leaf_input disconnect
            $leaf_input connect $net
        }
        puts "[$gate getName]: [llength $leaf_inputs] of $leaf_count leaves on a buffer of their own"
        incr late
    }
    puts "gate buffers added for late leaves: $late"

    # EARLY LEAVES
    # Port registers must lie within 0.3 ns of their mean at sign-off, which
    # reads up to 0.03 ns more spread than this estimate. A leaf whose
    # registers all stand more than 0.25 ns before the mean is made one size
    # smaller, which delays them without moving them.
    dict for {name values} $leaves {
        if {![regexp {^gate\d+_leaf_} $name] || [tcl::mathfunc::max {*}$values] >= $mean - 0.25} {
            continue
        }
        set leaf [$block findInst $name]
        set master [[$leaf getMaster] getName]
        if {[dict exists $smaller $master]} {
            $leaf swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
            incr early
            puts [format "early leaf %s, %.3f ns, now %s" $name [tcl::mathfunc::max {*}$values] [dict get $smaller $master]]
        }
    }
    # PORT LEAVES
    # In the second round, on the routes and parasitics of the first, up to three passes, each
    # timed again: a late leaf's chain is sized one cell a pass. A third round failed in its
    # repair (RSZ-0074: the global route of a net that the second round's antenna repair had
    # given diodes reached 26 of its 28 pins), and on a trial bank it would have sized one leaf
    # for 0.002 ns.
    set port_sized_before $port_sized
    for {set pass 0} {$round > 0 && $pass < 3} {incr pass} {
        set sized [port_leaf_pass]
        if {$sized == 0} {
            break
        }
        incr port_sized $sized
        puts "port leaves, pass $pass: $sized sized, [port_register_range]"
    }
    puts "port leaves sized: $port_sized"
    if {$late == $late_before && $early == $early_before && $port_sized == $port_sized_before && $over == 0 \
        && [worst_slack -min] >= 0.01 && [worst_slack -max] >= 0} {
        global_route -end_incremental -grid_origin [gcell_grid_origin]
        break
    }
    global_connect
    repair_design -slew_margin 10 -cap_margin 10

    # The input paths into the clock gates carry the hold buffers that the
    # input budgets need, so setup is repaired by sizing alone.
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1
    eco_legalize $snapshot
    eco_route [eco_touched_nets $snapshot] 6_final_eco$round
    extract_apart $level_dir/6_final_eco$round
    report_worst_slack -max
    report_worst_slack -min
    puts "after the late leaves: [register_range]"
    puts "after the late leaves: [port_register_range]"
}

# FILLER CELLS
# Plain fill only: decap cells placed after routing can break spacing to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v

# PARASITICS
# Extraction with the max rules, for the slow corner report and as the hand-off SPEF.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $rules
write_spef $level_dir/6_final.spef
read_spef $level_dir/6_final.spef

# REPORTS
set_propagated_clock [all_clocks]
set timing $reports/6_final_timing.txt
file delete $timing
save_report $timing {report_worst_slack -max -digits 3}
save_report $timing {report_worst_slack -min -digits 3}
save_report $timing {report_tns -digits 3}
save_report $timing {report_clock_latency -include_internal_latency -digits 3}
save_report $timing {report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3}
save_report $timing {report_check_types -max_slew -max_capacitance -max_fanout -violators}
save_report $reports/6_final_area.txt report_design_area
