source flow/common/setup.tcl
source flow/common/reports.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/3_place.odb
source flow/common/design.tcl
source flow/common/corner_rc.tcl
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# CLOCK TREE
# The tree is built here rather than by the tree builder, which gave ten levels and 3.3 ns from
# the pin at the slow corner. Every register stands six stages below the pin:
#
#   root buffer, core or free gate, trunk buffer, leaf gate, gate buffer, leaf buffer
#
# The core gate passes the clock to the roads, the local pattern register and the road
# register only while the bank has work in flight. The free gate and the valid gate are held
# open and stand where the core gate and a leaf gate stand, so the bus stations and the valid
# bits see the clock at the same latency as the core at every corner.
#
# The placer groups the bank by layer, not by road, so the 42 pattern flops of one road lie in
# six groups spread over the whole bank. Every gate therefore stands in one block at the centre,
# where a trunk buffer reaches all of them on a short wire, and each gate's own buffer drives a
# star of leaf buffers out to its register groups.

proc location_of {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y]
}

# Span of a list of {iterm x y} in x plus y, in microns
proc span_of {items} {
    global unit
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($unit)}]
}

# Cut a list of {iterm x y} into groups of at most limit, and of at most max_span microns in x
# plus y, halving along the longer side.
proc split_by_location {items limit {max_span inf}} {
    if {[llength $items] == 1 || ([llength $items] <= $limit && [span_of $items] <= $max_span)} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$middle - 1}]] $limit $max_span] \
        [split_by_location [lrange $sorted $middle end] $limit $max_span]]
}

proc centre_of {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
    }
    set count [llength $items]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc microns {location} {
    global unit
    return [lmap value $location {expr {double($value) / $unit}}]
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[location_of $iterm]]
        }
    }
    return $loads
}

proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_pins [string map {[ \[ ] \]} $name]]
}

# One buffer for each group of loads on a net, at the group's centre.
# The cell "leaf" picks a leaf buffer by the group's span, since the registers of one group can
# lie in two of a road's six places.
# Halving gives groups of equal count, which can straddle two of a road's places. A few rounds of
# nearest-centre assignment from the halves' centres then gather each group in one place.
proc cluster_by_location {items limit {max_span inf} {rounds 6}} {
    set groups [split_by_location $items $limit $max_span]
    for {set round 0} {$round < $rounds} {incr round} {
        set centres [lmap group $groups {centre_of $group}]
        set members [lmap centre $centres {list}]
        foreach item $items {
            lassign $item - x y
            set best 0
            set best_distance inf
            set index 0
            foreach centre $centres {
                lassign $centre centre_x centre_y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lset members $best [concat [lindex $members $best] [list $item]]
        }
        set groups [lsearch -all -inline -not -exact $members {}]
    }
    return $groups
}

proc buffer_groups {net limit cell prefix {max_span inf} {rounds 6}} {
    set groups [cluster_by_location [clock_loads $net] $limit $max_span $rounds]
    set index 0
    set group_cell $cell
    foreach group $groups {
        if {$cell eq "leaf"} {
            set span [span_of $group]
            set group_cell [expr {$span > 100 ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_8"}]
        }
        set pins [lmap item $group {sta_pin [lindex $item 0]}]
        insert_buffer -buffer_cell $group_cell -net [get_nets [string map {[ \[ ] \]} [$net getName]]] \
            -load_pins $pins -location [microns [centre_of $group]] \
            -buffer_name ${prefix}_$index -net_name ${prefix}_$index
        incr index
    }
    return $index
}

proc gate_output {inst} {
    return [[$inst findITerm GCLK] getNet]
}

# GATES
# A gate drives only the buffers beside it and keeps the RTL's sdlclkp_1, except the core
# gate, which drives four trunk buffers and is sdlclkp_4.
set root_gates {}
set leaf_gates {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[$inst getName] eq "u_core_gate.u_cell"} {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
        lappend root_gates $inst
    } elseif {[$inst getName] eq "u_free_gate.u_cell"} {
        lappend root_gates $inst
    } else {
        lappend leaf_gates $inst
    }
}
puts "clock gates: [llength $root_gates] below the root, [llength $leaf_gates] at the leaves"

# GATE BLOCK
# The gates stand in a grid at the centre of the core, the two gates below the root first, in
# rows of nine at 20 um and four placement rows apart. A grid at 6 um and two rows packed the
# gates, their buffers and some 300 clock wires leaving them into 50 um, and global routing
# overflowed there on met3 and met4 (956 gcells).
set core_area [$block getCoreArea]
set centre_x [expr {([$core_area xMin] + [$core_area xMax]) / 2}]
set centre_y [expr {([$core_area yMin] + [$core_area yMax]) / 2}]
set gates [concat $root_gates $leaf_gates]
set columns 9
set rows [expr {([llength $gates] + $columns - 1) / $columns}]
set index 0
foreach gate $gates {
    set x [expr {$centre_x + round((($index % $columns) - ($columns - 1) / 2.0) * 20.0 * $unit)}]
    set y [expr {$centre_y + round((($index / $columns) - ($rows - 1) / 2.0) * 10.88 * $unit)}]
    $gate setLocation $x $y
    incr index
}

# ROOT AND TRUNKS
# The root buffer stands at the clk pin on the south edge and drives the two gates below it.
# Each of those drives trunk buffers beside it, one for every 20 leaf gates of its branch or
# fewer, so that a trunk buffer's load stays near that of the free branch's single one. The
# gates stand in one block, so they are shared out by halving alone, in groups of equal size:
# with nearest-centre rounds as for the leaves, one trunk buffer of the routed bank of run
# bank_signoff_08 drove 22 gates and another 18, and the gates on the larger one clocked their
# registers 0.17 ns later (slower edge at the trunk and at each gate), which made the late
# end of the bank's port registers.
set pin [[$block findBTerm clk] getBBox]
set core_bottom [[$block getCoreArea] yMin]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net clk \
    -location [microns [list [$pin xMin] [expr {$core_bottom + round(2.72 * $unit)}]]] \
    -buffer_name clk_root -net_name clk_root
# The free gate is an sdlclkp_1 with one trunk buffer behind it, where the core gate is an
# sdlclkp_4 with four, and the free trunk drives four gates where the core's drive 18 each. A
# clkbuf_2 in the free trunk brings the station registers within 0.1 ns of the core's mean. Below the leaf gates both branches use
# the same cells, because the station registers spread as far as the roads' do: with clkbuf_4
# and clkbuf_8 there the hit registers were clocked 0.5 ns after the core once extracted.
foreach gate $root_gates {
    set name [string map {u_ {} _gate.u_cell {}} [$gate getName]]
    set cell [expr {$name eq "free" ? "sky130_fd_sc_hd__clkbuf_2" : "sky130_fd_sc_hd__clkbuf_16"}]
    set count [buffer_groups [gate_output $gate] 20 $cell ${name}_trunk inf 0]
    foreach iterm [[gate_output $gate] getITerms] {
        if {[$iterm isInputSignal]} {
            [$iterm getInst] setLocation {*}[$gate getLocation]
        }
    }
    puts "$name gate: $count trunk buffers"
}

# GATE AND LEAF BUFFERS
# The registers below a leaf gate are clustered by place into groups of about twelve, and
# each group gets a leaf buffer at its centre, a clkbuf_8 up to a span of 100 um and a
# clkbuf_16 beyond. The gate drives one clkbuf_16 beside it for every four leaves. With
# clkbuf_4 leaves the match flops reached 163 ps of clock slew at the typical corner. A gate
# buffer for every two leaves, or for leaves within 300 um, overflowed global routing around
# the gate block (1,055 and 1,493 gcells). Groups of 16 by halving alone spanned two of a
# road's six places, and their clkbuf_16 leaves gave up to 193 ps of clock slew at the
# typical corner (limit 150). Groups of eight doubled the leaves, and global routing
# overflowed on met3 and met4 around the gate block.
set leaf_count 0
set gate_index 0
foreach gate $leaf_gates {
    set net [gate_output $gate]
    incr leaf_count [buffer_groups $net 12 leaf gate${gate_index}_leaf]
    buffer_groups [gate_output $gate] 4 sky130_fd_sc_hd__clkbuf_16 gate${gate_index}_buffer
    foreach iterm [[gate_output $gate] getITerms] {
        if {[$iterm isInputSignal]} {
            [$iterm getInst] setLocation {*}[$gate getLocation]
        }
    }
    incr gate_index
}
puts "leaf buffers: $leaf_count"

detailed_placement
check_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival, which the tree has just set, so the
# constraints are read again with the tree marked as built.
set ::clock_tree_built 1
foreach sdc [split [string trim $::env(SDC)]] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clocks $reports/4_cts_clocks.txt
file delete $clocks
foreach corner $corners {
    save_report $clocks "report_clock_latency -scenes $corner -include_internal_latency -digits 3"
}

# Port registers against the mean, at the slow corner
proc register_latency_summary {} {
    set groups {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        set latency [expr {[$path arrival] * 1e9}]
        set name [get_full_name $pin]
        set group [expr {[regexp {^(hit_out|hit_first_out|wr_out|write_|thru_out|road_)} $name] ? "port" : "core"}]
        dict lappend groups $group $latency
        dict lappend groups all $latency
    }
    set mean [expr {[tcl::mathop::+ {*}[dict get $groups all]] / [llength [dict get $groups all]]}]
    dict for {group values} $groups {
        puts [format "latency %-4s %5d registers, %.3f to %.3f ns, mean %.3f ns" $group [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
}
report_worst_slack -max
register_latency_summary

# BRANCH BALANCE
# Branches whose stars are short reach their registers early. Their gate buffer is made
# smaller, one size a round, while their registers stand more than 0.1 ns before the mean.
proc branch_latencies {} {
    set latencies {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^gate\d+_buffer} [$inst getName]]} {
            continue
        }
        set values {}
        foreach leaf [[[$inst findITerm X] getNet] getITerms] {
            if {![$leaf isInputSignal]} {
                continue
            }
            foreach sink [[[[$leaf getInst] findITerm X] getNet] getITerms] {
                if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
                    set path [sta::vertex_worst_arrival_path_rf [lindex [[sta_pin $sink] vertices] 0] rise max]
                    lappend values [expr {[$path arrival] * 1e9}]
                }
            }
        }
        if {[llength $values] > 0} {
            lappend latencies [list $inst [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        }
    }
    return $latencies
}

set smaller {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
for {set round 0} {$round < 2} {incr round} {
    set branches [branch_latencies]
    set mean [expr {[tcl::mathop::+ {*}[lmap branch $branches {lindex $branch 1}]] / [llength $branches]}]
    set resized 0
    foreach branch $branches {
        lassign $branch inst latency
        set master [[$inst getMaster] getName]
        if {$latency < $mean - 0.1 && [dict exists $smaller $master]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
            incr resized
        }
    }
    puts [format "branch balance: mean %.3f ns, %d gate buffers made smaller" $mean $resized]
    estimate_parasitics -placement
    report_worst_slack -max
}
register_latency_summary

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one. The first routed bank read
# 0.45 ns worse when extracted than its global-route estimate, on the enables of the clock
# gates, so setup is repaired with a margin of 0.5 ns, and hold with a small margin of its own.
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
foreach corner $corners {
    save_report $clocks "report_clock_skew -setup -scenes $corner -include_internal_latency -digits 3"
}
save_report $timing {report_clock_min_period}
save_report $timing {report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 5 -fields {slew capacitance fanout} -digits 3}
save_report $timing {report_checks -path_delay min -scenes ff_n40C_1v95 -group_path_count 5 -digits 3}
save_report $timing {report_check_types -max_slew -max_capacitance -max_fanout -violators}
