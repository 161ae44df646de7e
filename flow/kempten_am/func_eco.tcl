source flow/common/setup.tcl
source flow/kempten_am/corners.tcl
source flow/common/reports.tcl
source flow/kempten_am/timing_summary.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/7_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/common/eco_round.tcl
source flow/common/clock_edits.tcl

set log $reports/8_func_eco.txt
file delete $log
proc note {text} {
    global log
    puts $text
    set stream [open $log a]
    puts $stream $text
    close $stream
}

# PATCHED SYNTHESIS
# The database escapes the brackets of bus bits in instance names.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Flop types by instance name, and the synchronizer stages, which keep no reset
set synth_flops [dict create]
set stream [open $::env(ECO_NETLIST)]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(sky130_fd_sc_hd__\S*df\S*)\s+(\S+)\s*\(} $line -> cell name]} {
        dict set synth_flops [db_name [string trimleft $name \\]] $cell
    }
}
close $stream
if {[dict size $synth_flops] == 0} {
    error "$::env(ECO_NETLIST): no flop"
}
set sync_stream [open [file rootname $::env(ECO_NETLIST)].sync]
set synchronizers [lmap line [split [string trim [read $sync_stream]] \n] {db_name [string range $line [string first / $line]+1 end]}]
close $sync_stream

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "no master $name"
    }
    return $found
}

# A new cell where a start cell stands; the legalizer finds it a free site
proc new_cell {master_name name x y} {
    global block new_cells
    set inst [odb::dbInst_create $block [master $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    return $inst
}

proc iterm_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc reset_pin {inst} {
    foreach pin {RESET_B SET_B} {
        if {[$inst findITerm $pin] ne "NULL"} {
            return $pin
        }
    }
    return ""
}

# Whether a flop's data pin is the one load of its net, antenna diodes
# aside, and the net is driven by a cell
proc sole_load {net flop} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match *diode* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        if {[$iterm getInst] ne $flop} {
            return 0
        }
    }
    return 1
}

set snapshot [eco_snapshot]
global_route -start_incremental

# FLOPS THAT LOSE THEIR ASYNCHRONOUS RESET
# A flop whose patched type has no reset pin keeps its cell, place and nets,
# and its reset pin is tied inactive by a new tie cell beside it. Replacing it
# by the flop without the pin would move every pin and reroute its clock,
# scan enable and reset nets whole, which took the scan enable nets from
# 0.08 to 0.46 pF in a trial. A synchronizer stage keeps no reset. Any other
# flop samples its old reset net through a new gate in front of D, an and2
# for a clear and an or2b for a set, and a flop whose data was tied high
# takes the reset net as its data and gives its tie to the reset pin. Where
# the flop is its data net's one load and the driver stands within 30 um of
# it, the gate stands beside the driver and drives the net, which keeps its
# route to the flop; farther away, the reset net would have to follow the
# gate (with every such gate beside its driver, reset nets on buf_2 drivers
# reached 0.25 pF and 1.9 ns of slew at ss in a trial). Beside the
# flop, at the corner of u_bank3 by the channel between the banks, the
# incremental global route found no room for the gate's 22 um net to
# parity_errors[1]_reg's D pin and sent it round a loop of 655 um (0.142 pF,
# 0.99 ns at ss), and the paths from u_bank1 and u_bank3 into that register
# then missed the banks' output budgets by up to 0.377 ns (release run 08);
# a full global route of the touched nets in a trial sent another such net
# round 0.46 pF. A net whose old route is freed finds its own room again. The
# gates are the _4 sizes, whose inputs carry about the gate area of the reset
# and data pins that they take over: with _1 sizes, 22 rerouted reset and data
# nets broke the antenna rule.
set changed_flops {}
set freed_nets [dict create]
set rewired_nets {}
set new_cells {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    set pin [reset_pin $inst]
    if {$pin eq "" || ![dict exists $synth_flops $name] || [regexp {df[rs]} [dict get $synth_flops $name]]} {
        continue
    }
    set reset_iterm [$inst findITerm $pin]
    set reset_net [$reset_iterm getNet]
    set data_net [iterm_net $inst D]
    if {$reset_net eq "NULL" || $data_net eq "NULL"} {
        error "$name: no reset or data net"
    }
    lassign [$inst getLocation] x y
    $reset_iterm disconnect
    lappend rewired_nets $reset_net

    set tie [[$data_net getFirstOutput] getInst]
    if {[[$tie getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [llength [$data_net getITerms]] == 2
            && $name ni $synchronizers} {
        [$inst findITerm D] disconnect
        [$inst findITerm D] connect $reset_net
        $reset_iterm connect $data_net
        lappend rewired_nets $data_net
        set action "data from the reset net, its tie [$tie getName] on $pin"
    } else {
        set tie_cell [new_cell sky130_fd_sc_hd__conb_1 eco_reset_tie_[llength $new_cells] $x $y]
        set tie_net [odb::dbNet_create $block eco_reset_tie_[llength $new_cells]]
        [$tie_cell findITerm HI] connect $tie_net
        $reset_iterm connect $tie_net
        set action "$pin tied high by [$tie_cell getName]"
        if {$name ni $synchronizers} {
            set cell [expr {$pin eq "RESET_B" ? "sky130_fd_sc_hd__and2_4" : "sky130_fd_sc_hd__or2b_4"}]
            set driver [$data_net getFirstOutput]
            set near 0
            if {[sole_load $data_net $inst]} {
                lassign [[$driver getInst] getLocation] gx gy
                set near [expr {abs($gx - $x) + abs($gy - $y) <= 30 * [$block getDbUnitsPerMicron]}]
            }
            if {$near} {
                # The gate stands beside the data net's driver and drives the
                # data net, which keeps its route to D.
                set gate [new_cell $cell eco_reset_gate_[llength $new_cells] $gx $gy]
                set feed [odb::dbNet_create $block eco_reset_[llength $new_cells]]
                $driver disconnect
                $driver connect $feed
                [$gate findITerm A] connect $feed
                [$gate findITerm [expr {$pin eq "RESET_B" ? "B" : "B_N"}]] connect $reset_net
                [$gate findITerm X] connect $data_net
                append action ", $cell [$gate getName] beside the driver [[$driver getInst] getName]"
            } else {
                set gate [new_cell $cell eco_reset_gate_[llength $new_cells] $x $y]
                set gated [odb::dbNet_create $block eco_reset_[llength $new_cells]]
                [$inst findITerm D] disconnect
                [$gate findITerm A] connect $data_net
                [$gate findITerm [expr {$pin eq "RESET_B" ? "B" : "B_N"}]] connect $reset_net
                [$gate findITerm X] connect $gated
                [$inst findITerm D] connect $gated
                append action ", $cell [$gate getName] on D"
            }
        }
    }
    lappend changed_flops $name
    dict set freed_nets $name $reset_net
    note "flop $name: $pin freed from [$reset_net getName], $action"
}
if {[llength $changed_flops] == 0} {
    error "no flop changes between the start and $::env(ECO_NETLIST)"
}

# CORE RESET NETS
# Nets that carry core_rst_n in functional mode (polarity 1) or its inverse
# (0): the synchronizer's last stage through buffers and inverters, and
# through a two-input gate whose other input is scan_en, low in that mode.
proc net_tree {net polarity side_nets} {
    set found [dict create [$net getName] [list $net $polarity]]
    set queue [list [list $net $polarity]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net polarity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set flip -1
            if {[regexp {__(clk)?buf_} $cell]} {
                set flip 0
            } elseif {[regexp {__(clk)?inv_} $cell]} {
                set flip 1
            } elseif {[regexp {__(n?or)2_} $cell -> kind]} {
                foreach other [$inst getITerms] {
                    if {$other ne $iterm && [$other isInputSignal] && [$other getNet] ne "NULL"
                            && [dict exists $side_nets [[$other getNet] getName]]} {
                        set flip [expr {$kind eq "nor"}]
                    }
                }
            }
            set out [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
            if {$flip < 0 || $out eq "NULL" || [$out getNet] eq "NULL" || [dict exists $found [[$out getNet] getName]]} {
                continue
            }
            set next [$out getNet]
            set next_polarity [expr {$flip ? 1 - $polarity : $polarity}]
            dict set found [$next getName] [list $next $next_polarity]
            lappend queue [list $next $next_polarity]
        }
    }
    return $found
}

set scan_nets [net_tree [[$block findBTerm scan_en] getNet] 1 {}]
set stage2 [$block findInst u_core_reset.sync_stage2_reg]
if {$stage2 eq "NULL"} {
    error "no u_core_reset.sync_stage2_reg"
}
set reset_nets [net_tree [iterm_net $stage2 Q] 1 $scan_nets]

# The core reset net of polarity 1 whose driver stands nearest a cell
proc nearest_reset_net {inst} {
    global reset_nets
    lassign [$inst getLocation] x y
    set best ""
    foreach {name item} $reset_nets {
        lassign $item net polarity
        set driver [$net getFirstOutput]
        if {$polarity != 1 || $driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "no core reset net"
    }
    return [lindex $best 1]
}

# NEW ENABLE TERMS
# The patch opens two gates in reset too (!rst_n): the hit gate's pass gate,
# since its registers can hold a set value while the gate is shut, and the
# candidate's output gate, since cand_data resets synchronously behind it and
# holds its gate open only through the valid flags. An or2b in front of GATE
# adds the term, from the core reset net nearest the gate; the gates stand in
# the clock block by the pin.
foreach gate_name {u_cand.u_out_gate u_gate.u_pass_gate} {
    set gate [$block findInst $gate_name.u_cell]
    if {$gate eq "NULL"} {
        error "no gate $gate_name"
    }
    set enable [iterm_net $gate GATE]
    set reset_net [nearest_reset_net $gate]
    lassign [$gate getLocation] x y
    set cell [new_cell sky130_fd_sc_hd__or2b_4 eco_reset_term_[llength $new_cells] $x $y]
    set net [odb::dbNet_create $block eco_reset_term_[llength $new_cells]]
    [$gate findITerm GATE] disconnect
    [$cell findITerm A] connect $enable
    [$cell findITerm B_N] connect $reset_net
    [$cell findITerm X] connect $net
    [$gate findITerm GATE] connect $net
    lappend rewired_nets $enable $reset_net
    note "gate $gate_name: or2b [$cell getName] adds the reset term from [$reset_net getName]"
}
note "flops without an asynchronous reset: [llength $changed_flops], new cells: [llength $new_cells]"

# PLACEMENT
# New cells only: every start cell, the changed flops included, is locked.
# The fill gives way to them and is placed again at the end.
if {[llength $new_cells] > 0} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
}
check_placement
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    note [format "new cell %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# DETOURS
# The incremental global route counts the start's guides as used tracks, and
# where the corner of u_bank3 meets the channel between the banks it found
# no room: in release run 08 it sent the 22 um net from eco_reset_gate_139 to
# parity_errors[1]_reg's D pin round a loop (guides over a box of 345 um of
# half-perimeter, a routed wire of 655 um, 0.142 pF and 0.99 ns at ss), and
# the paths from u_bank1 and u_bank3 into that register then missed the
# banks' output budgets by up to 0.377 ns. Guides laid over each pin's box
# instead kept 170 violations in the detailed route of a trial, and a full
# global route of the touched nets, which does not count the start's wires,
# let the detailed router send another new net round 0.46 pF (2.65 ns at
# ss). The gates now stand beside their data net's driver where they can
# (above), and a net with a new cell's pin whose guides span a box more than
# 40 um larger in half-perimeter than its pins' box is listed as a detour.
proc detoured_nets {nets} {
    global block new_cells
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach net $nets {
        set new 0
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] in $new_cells} {
                set new 1
            }
            set box [$iterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        set guides [$net getGuides]
        if {!$new || [llength $xs] < 4 || [llength [$net getBTerms]] > 0 || $guides eq ""} {
            continue
        }
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set xs {}
        set ys {}
        foreach guide $guides {
            set box [$guide getBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        set reach [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        if {$reach > $span + 40.0} {
            note [format "net %s: guides over %.1f um for pins over %.1f um" [$net getName] $reach $span]
            lappend found $net
        }
    }
    return $found
}

# ROUTING
# Only the nets that the edits touched lose their wires. Diodes for any net
# left over the antenna ratio are placed with every other cell locked, and
# their reroute may run over congested gcells as the global route does, since
# otherwise the detailed router stops on the guides (DRT-0352).
proc route_touched {nets name} {
    global block reports
    foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    # The incremental route marks its guides congested where it overflows, even
    # under the allowance, and the detailed router then stops (DRT-0352). A full
    # global route under the allowance leaves no such marks.
    set congested 0
    foreach net $nets {
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                incr congested
                break
            }
        }
    }
    if {$congested > 0} {
        note "$congested rerouted nets have congested guides: full global route"
        global_route -congestion_iterations 50 -allow_congestion -verbose
    }
    detoured_nets $nets
    detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1
    for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10 -allow_congestion
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1
    }
    check_antennas -report_violating_nets -report_file $reports/${name}_antennas.txt
}

set touched [dict create]
foreach net [concat [eco_touched_nets $snapshot] $rewired_nets] {
    dict set touched [$net getName] $net
}
set touched [dict values $touched]
note "nets rerouted: [llength $touched]"
route_touched $touched 8_func_eco

# TIMING
# The start was clean, so a miss now lies on a path through the edits, and
# the repair finds only those.
extract_apart $level_dir/8_func_eco_first
set ::clock_tree_built 1
source flow/common/design.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $level_dir/8_func_eco_first_$corner.spef
}
foreach name $changed_flops {
    set clock_pin [get_pins $name/CLK]
    if {[llength [get_property $clock_pin clocks]] == 0} {
        error "$name has no clock"
    }
}
set timing $reports/8_func_eco_timing.txt
file delete $timing
note [format "after the edits: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
timing_summary $reports/8_func_eco_edits_timing.txt

# REPAIR
# A net over the slew or capacitance limit drives new gates that the edits
# added, or runs beside their wires, since the start had none. A buffer of its
# own then drives those gates, or the one load over the limit, and the other
# loads stay on the old driver. The buffer stands beside the driver, so that
# the driver no longer sees the new wire: at the new gates' centre it left
# the wire on a start gate, which then drove 52.6 fF against 50.4 fF and gave
# the buffer a 1.53 ns edge at ss (release run 08). It is a buf_8: a buf_4
# beside wire8160 drove the wire to its gate with a 0.79 ns edge, over the
# 0.75 ns limit (release run 08), and the buf_8's 6.9 fF of input weighs
# little against the wire that it takes off the driver. The
# buffering repairs of the tool cannot serve here: they stop on a net whose
# other loads are held (RSZ-3006), and unheld they would resize start cells.
proc new_loads_of {pin_name} {
    global new_cells
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        return {}
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] in $new_cells} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $loads
}

# The report lists a driver and its loads each on a line of their own, all
# from before the first buffer: a pin that an earlier line has buffered is
# passed over, where it had taken a second buffer behind the first (seven
# buffers, three of them chained, on build A). The buffer and its net take
# names of their own, since an instance that shares its net's name is misread
# from the SPEF of the next extraction (STA-1652), and the repair's timing then
# ran without those nets' wires. Renamed after insertion, the cell was lost to
# the detailed router (DRT-0297).
tee -variable electrical -quiet {report_check_types -max_slew -max_capacitance -violators}
set buffered 0
set handled {}
set snapshot [eco_snapshot]
global_route -start_incremental
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $electrical] {
    set name [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_full_name $pin] in $handled} {
        continue
    }
    if {[get_property $pin direction] eq "input"} {
        set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[get_full_name $pin] in $handled} {
        continue
    }
    lappend handled [get_full_name $pin]
    set loads [new_loads_of [get_full_name $pin]]
    if {[llength $loads] == 0 && [get_property [get_pins $name] direction] eq "input"} {
        set loads [get_pins $name]
    }
    if {[llength $loads] == 0} {
        note "over the limit at $name, with no new gate on its net"
        continue
    }
    foreach load $loads {
        lappend handled [get_full_name $load]
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
        -location [inside_core {*}[pin_location $pin $dbu]] -buffer_name eco_reset_buffer -net_name eco_reset_net
    set buffer [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
    lappend new_cells $buffer
    incr buffered
    note "buffer [$buffer getName] in front of [llength $loads] loads, from [get_full_name $pin]"
}
if {$buffered > 0} {
    eco_legalize $snapshot
    route_touched [eco_touched_nets $snapshot] 8_func_eco_repair
    extract_apart $level_dir/8_func_eco_repair
    note [format "after the buffers: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
}

# Hold misses can only stand on paths through the edits. The repair puts
# delay buffers in front of the endpoints, which leaves start cells as they
# are.
if {[worst_slack -min] < 0.0} {
    set snapshot [eco_snapshot]
    global_route -start_incremental
    repair_timing -hold -hold_margin 0.02 -max_buffer_percent 1
    eco_legalize $snapshot
    route_touched [eco_touched_nets $snapshot] 8_func_eco_hold
    extract_apart $level_dir/8_func_eco_hold
    note [format "after the hold repair: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
}
save_report $timing {report_check_types -max_slew -max_capacitance -violators}

# FINAL DATABASE
eco_finish
write_db $level_dir/8_func_eco.odb
write_def $level_dir/8_func_eco.def
write_verilog $level_dir/8_func_eco.v
extract_corners $level_dir/8_func_eco
timing_summary $timing
# The banks' output budgets, which the flat run checks (port_budget.tcl)
source flow/kempten_am/port_budget.tcl
set budget_pins [budget_pins]
save_report $timing {budget_report $budget_pins "after the functional ECO"}
budget_clear
report_design_area
