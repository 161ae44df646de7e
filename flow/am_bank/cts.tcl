source flow/common/setup.tcl
source flow/common/reports.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/3_place.odb
source flow/common/design.tcl
source flow/common/corner_rc.tcl

# CLOCK TREE
# The tree starts at the bank's own clk pin. The 75 clock gates stand at the leaves, so each
# gated branch gets a small tree of its own below its gate. Leaf clusters are kept to 12 flops
# within 40 um, because the first routed bank's leaves reached 190 ps of clock slew at the
# typical corner against a limit of 150 ps.
# The tree is built without non-default rules. With double spacing on its 160 root nets the
# global router gave them up one at a time, each after 30 rounds of overflow repair, and had
# not finished after 30 minutes.
clock_tree_synthesis \
    -apply_ndr none \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]

# UNGATED BRANCH
# The tree builder pads the branch of the ungated registers with a chain of delay buffers to
# meet the gated branches, and overshoots by about 0.35 ns at the slow corner. That puts the
# hit and write valid registers beyond the 300 ps that port registers may stand from the mean
# arrival. Buffers come off the end of the chain while the latest register stands further
# above the mean than the earliest stands below it.
proc register_latencies {} {
    set latencies {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        lappend latencies [list $pin [$path arrival]]
    }
    return [lsort -real -index 1 $latencies]
}

estimate_parasitics -placement
report_worst_slack -max
for {set removed 0} {$removed < [llength [get_cells -quiet delaybuf_*]]} {incr removed} {
    set latencies [register_latencies]
    set total 0.0
    foreach entry $latencies {
        set total [expr {$total + [lindex $entry 1]}]
    }
    set mean [expr {$total / [llength $latencies]}]
    lassign [lindex $latencies 0] - earliest
    lassign [lindex $latencies end] latest_pin latest
    puts [format "latency: %.3f to %.3f ns, mean %.3f ns" [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {$mean * 1e9}]]
    if {$latest - $mean <= $mean - $earliest} {
        break
    }
    set chain_end ""
    set pin $latest_pin
    while {$chain_end eq ""} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {[string match delaybuf_* [get_full_name $cell]]} {
            set chain_end [get_full_name $cell]
        } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            set pin [get_pins -of_objects $cell -filter "direction == input"]
        } else {
            break
        }
    }
    if {$chain_end eq ""} {
        break
    }
    # remove_buffers leaves clock buffers in place, so the buffer is taken out in the database.
    puts "latency: removing $chain_end"
    set buffer [[ord::get_db_block] findInst $chain_end]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$output_net getITerms] {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
    report_worst_slack -max
}

# LEAF ASSIGNMENT
# The tree builder can hang a flop on a leaf buffer far from it. On the second routed bank a
# pattern flop sat 135 um from its leaf, and that leaf's clock slew came to 170 ps at the
# typical corner against a limit of 150 ps. A flop over 60 um from its leaf moves to the
# nearest leaf of the same tree when that one is at most half as far. All leaves of a tree
# stand at the same depth, so the flop keeps its latency.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
array set leaves {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_\d+_\d+__f_(.+)$} [$inst getName] -> tree]} {
        lappend leaves($tree) $inst
    }
}
set moved 0
foreach tree [array names leaves] {
    foreach leaf $leaves($tree) {
        set leaf_net [[$leaf findITerm X] getNet]
        foreach iterm [$leaf_net getITerms] {
            set sink [$iterm getInst]
            if {$sink eq $leaf || ![[$sink getMaster] isSequential]} {
                continue
            }
            lassign [$sink getLocation] x y
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            set nearest $leaf
            set nearest_distance $distance
            foreach other $leaves($tree) {
                lassign [$other getLocation] other_x other_y
                set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$other_distance < $nearest_distance} {
                    set nearest $other
                    set nearest_distance $other_distance
                }
            }
            if {$distance > 60 * $unit && $nearest_distance <= $distance / 2} {
                $iterm disconnect
                $iterm connect [[$nearest findITerm X] getNet]
                incr moved
            }
        }
    }
}
puts "leaf assignment: $moved flops moved"

# LEAF BUFFERS AT THEIR FLOPS
# The tree builder leaves a leaf buffer at its branch point, up to 160 um from the flops it
# drives, and the long leaf wire gave up to 191 ps of clock slew at the typical corner with a
# clkbuf_16 behind it. Each leaf buffer moves to the centre of its flops, so the long wire is
# the one from the branch, which carries a single load.
foreach tree [array names leaves] {
    foreach leaf $leaves($tree) {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
            set sink [$iterm getInst]
            if {$sink ne $leaf && [[$sink getMaster] isSequential]} {
                lassign [$sink getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            $leaf setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival, which the tree has just set, so the
# constraints are read again with the tree marked as built.
set ::clock_tree_built 1
foreach sdc [split [string trim $::env(SDC)]] {
    read_sdc $sdc
}

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one. The first routed bank read
# 0.45 ns worse when extracted than its global-route estimate, on the enables of the clock
# gates, which see the clock 1.3 ns before the registers. Setup is therefore repaired with a
# margin of 0.5 ns, and hold with a small margin of its own.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.5 -repair_tns 100
repair_timing -hold -hold_margin 0.08
detailed_placement
check_placement

# SUPPLIES
global_connect
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $level_dir/4_cts.odb

# REPORTS
estimate_parasitics -placement
set timing $reports/4_cts_timing.txt
file delete $timing
save_report $timing {report_worst_slack -max -digits 3}
save_report $timing {report_worst_slack -min -digits 3}
save_report $timing {report_tns -digits 3}
save_report $timing {report_clock_skew -digits 3}
save_report $timing {report_clock_min_period}
save_report $timing {report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 5 -fields {slew capacitance fanout} -digits 3}
save_report $timing {report_checks -path_delay min -scenes ff_n40C_1v95 -group_path_count 5 -digits 3}
save_report $timing {report_check_types -max_slew -max_capacitance -max_fanout -violators}
