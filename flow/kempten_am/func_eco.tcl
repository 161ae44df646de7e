# FUNCTIONAL ECO
# Edits the routed start (7_eco.odb, from the released RTL) to match the
# synthesis of the patched RTL (ECO_NETLIST). Every start cell keeps its place.
source flow/common/setup.tcl
source flow/kempten_am/corners.tcl
source flow/common/reports.tcl
source flow/kempten_am/timing_summary.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/7_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
source flow/common/eco_round.tcl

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

set snapshot [eco_snapshot]
global_route -start_incremental

# FLOPS THAT LOSE THEIR ASYNCHRONOUS RESET
# A flop whose patched type has no reset pin takes the flop of its own kind
# and drive without one, in the same place, under the same name and on the
# same nets, the clock included. A synchronizer stage keeps no reset. Any
# other flop samples its old reset net through a gate in front of D, an and2
# for a clear and an or2b for a set, and a flop whose data was tied high
# takes the reset net as its data. The gates are the _4 sizes, whose inputs
# carry about the gate area of the reset pins and data pins that they take
# over: with _1 sizes, 22 rerouted reset and data nets broke the antenna rule.
set changed_flops {}
set freed_nets [dict create]
set new_cells {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    set pin [reset_pin $inst]
    if {$pin eq "" || ![dict exists $synth_flops $name] || [regexp {df[rs]} [dict get $synth_flops $name]]} {
        continue
    }
    set old_master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(s?)df[rs]tp_(\d+)$} $old_master -> scan drive]} {
        error "$name: no plain twin for $old_master"
    }
    set reset_net [iterm_net $inst $pin]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set term [[$iterm getMTerm] getName]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && $term ne $pin} {
            dict set nets $term $net
        }
    }
    if {![dict exists $nets CLK] || ![dict exists $nets D]} {
        error "$name: no clock or data net"
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    $inst rename ${name}_start
    set flop [odb::dbInst_create $block [master sky130_fd_sc_hd__${scan}dfxtp_$drive] $name]
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    dict for {term net} $nets {
        [$flop findITerm $term] connect $net
    }
    odb::dbInst_destroy $inst

    set data_net [dict get $nets D]
    set tie [[$data_net getFirstOutput] getInst]
    if {$name in $synchronizers} {
        set action "no reset"
    } elseif {[[$tie getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [llength [$data_net getITerms]] == 2} {
        set action "data from the reset net, tie [$tie getName] removed"
        [$flop findITerm D] connect $reset_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $data_net
    } else {
        set cell [expr {$pin eq "RESET_B" ? "sky130_fd_sc_hd__and2_4" : "sky130_fd_sc_hd__or2b_4"}]
        set gate_name eco_reset_gate_[llength $new_cells]
        set gate [new_cell $cell $gate_name $x $y]
        set gated [odb::dbNet_create $block eco_reset_[llength $new_cells]]
        [$flop findITerm D] disconnect
        [$gate findITerm A] connect $data_net
        [$gate findITerm [expr {$pin eq "RESET_B" ? "B" : "B_N"}]] connect $reset_net
        [$gate findITerm X] connect $gated
        [$flop findITerm D] connect $gated
        set action "$cell $gate_name on D"
    }
    lappend changed_flops $name
    dict set freed_nets $name $reset_net
    note "flop $name: $old_master -> [[$flop getMaster] getName], $pin freed from [$reset_net getName], $action"
}
if {[llength $changed_flops] == 0} {
    error "no flop changes between the start and $::env(ECO_NETLIST)"
}

# NEW ENABLE TERMS
# The patch opens the hit gate's pass gate in reset too (!rst_n), since its
# registers can hold a set value while the gate is shut. An or2b in front of
# GATE adds the term, fed by the reset net that the gate's own registers left.
foreach {gate_name register} {u_gate.u_pass_gate u_gate.opened_reg} {
    set gate [$block findInst $gate_name.u_cell]
    if {$gate eq "NULL" || ![dict exists $freed_nets $register]} {
        error "no gate $gate_name or no freed reset net at $register"
    }
    set enable [iterm_net $gate GATE]
    lassign [$gate getLocation] x y
    set cell_name eco_reset_term_[llength $new_cells]
    set cell [new_cell sky130_fd_sc_hd__or2b_4 $cell_name $x $y]
    set net [odb::dbNet_create $block eco_reset_term_[llength $new_cells]]
    [$gate findITerm GATE] disconnect
    [$cell findITerm A] connect $enable
    [$cell findITerm B_N] connect [dict get $freed_nets $register]
    [$cell findITerm X] connect $net
    [$gate findITerm GATE] connect $net
    note "gate $gate_name: or2b $cell_name adds the reset term from [[dict get $freed_nets $register] getName]"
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

set touched [eco_touched_nets $snapshot]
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

# Start cells are held as they are: the repair may only size the new cells
# and add buffers. Antenna diodes are left free, since a buffer in front of
# some loads of a net takes the net's diodes along, which it cannot do for a
# held diode (RSZ-3006).
set slew_over [sta::max_slew_violation_count]
set cap_over [sta::max_capacitance_violation_count]
if {[worst_slack -max] < 0.02 || [worst_slack -min] < 0.02 || $slew_over > 0 || $cap_over > 0} {
    set held [lmap inst [$block getInsts] {
        if {$inst in $new_cells || [[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
            continue
        }
        set inst
    }]
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    set snapshot [eco_snapshot]
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    if {[worst_slack -max] < 0.02} {
        repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning
    }
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    eco_legalize $snapshot
    route_touched [eco_touched_nets $snapshot] 8_func_eco_repair
    extract_apart $level_dir/8_func_eco_repair
    note [format "after the repair: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
}

# FINAL DATABASE
eco_finish
write_db $level_dir/8_func_eco.odb
write_def $level_dir/8_func_eco.def
write_verilog $level_dir/8_func_eco.v
extract_corners $level_dir/8_func_eco
timing_summary $timing
report_design_area
