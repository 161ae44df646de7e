# FUNCTIONAL ECO ON THE FINAL TOP
# The golden copy's reset mark (eco/held_mark.patch) on the database of the
# metal-only change (8_metal_eco). Every start cell keeps its master and place. The new register and
# its gates are added beside the configuration registers, and each changed
# register gets an OR gate in front of its D pin, since the patch only adds
# terms to their next state.
source flow/common/setup.tcl
source flow/kempten_am/corners.tcl
source flow/common/reports.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/8_metal_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/common/eco_round.tcl
source flow/common/spares.tcl
set ::clock_tree_built 1
source flow/common/design.tcl

# The database keeps the netlist's escapes on bus brackets.
proc find_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$inst_name/$pin is on no net"
    }
    return $net
}

proc q {name} {
    return [pin_net $name Q]
}

# A start register whose output gains a new load more than 100 um away
# drives it through a buffer beside the register, shared by every new load of
# that output: the registers are mostly sdfxtp_1, and on the first layout of
# release 2.4's flow the new NOR gate's branch gave u_config.command[6] a
# 0.798 ns edge at ss, over the 0.75 ns limit (release run 15, build C). No
# start cell is resized, so the buffer is the only mend that keeps them.
set eco_taps [dict create]
proc tap_net {net x y} {
    global eco_taps
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return $net
    }
    set inst [$driver getInst]
    if {[string match eco_mark_* [$inst getName]] || ![string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} {
        return $net
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {abs($driver_x - $x) + abs($driver_y - $y) <= 100 * $dbu} {
        return $net
    }
    set key [$net getName]
    if {![dict exists $eco_taps $key]} {
        set index [dict size $eco_taps]
        set tap [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] eco_mark_tap_$index]
        lassign [$inst getLocation] inst_x inst_y
        $tap setLocation $inst_x $inst_y
        $tap setPlacementStatus PLACED
        [$tap findITerm A] connect $net
        set tap_net [odb::dbNet_create $::block eco_mark_tap_${index}_net]
        [$tap findITerm X] connect $tap_net
        dict set eco_taps $key $tap_net
        puts "[$inst getName]: new loads through eco_mark_tap_$index"
    }
    return [dict get $eco_taps $key]
}

# A new cell starts at a given point and its output goes on a new net.
proc add_cell {master name x y inputs output_pin} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] eco_mark_$name]
    if {$inst eq "NULL"} {
        error "could not create eco_mark_$name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect [tap_net $net $x $y]
    }
    if {$output_pin eq ""} {
        return $inst
    }
    set net [odb::dbNet_create $::block eco_mark_${name}_net]
    [$inst findITerm $output_pin] connect $net
    return $net
}

# The OR gate takes the D pin's driver and the new term.
proc widen_next_state {flop_name term name} {
    set d [[find_inst $flop_name] findITerm D]
    set old [$d getNet]
    lassign [$d getAvgXY] found x y
    $d disconnect
    set net [add_cell or2_1 $name $x $y [list A $old B $term] X]
    $d connect $net
}

# REGISTERS
# The patch's registers keep their RTL names in both netlists.
set config_regs [list u_config.step\[1\]_reg run_reg u_config.gold_pair_reg cfg_gold_csb0_reg]
foreach bit {0 1 2 3 4 5 6 7} {
    lappend config_regs u_config.command\[$bit\]_reg
}
foreach bit {0 9 10 11 12 13 14 15} {
    lappend config_regs u_config.address\[$bit\]_reg
}
foreach name $config_regs {
    find_inst $name
}

# The mark stands beside status_held[2] and shares its clock and scan enable.
set anchor [find_inst {u_config.status_held[2]_reg}]
lassign [[$anchor findITerm D] getAvgXY] found anchor_x anchor_y
set clock_net [[$anchor findITerm CLK] getNet]
set scan_enable [[$anchor findITerm SCE] getNet]

# The core reset of am_config arrives active high: the NOR of scan_en and the
# synchronizer's output, through a buffer tree. The mark takes the tree net
# whose driver is nearest to it.
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set sync [find_inst u_core_reset.sync_stage2_reg]
set reset_root NULL
foreach iterm [[[$sync findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__nor2_* [[[$iterm getInst] getMaster] getName]]} {
        set reset_root [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$reset_root eq "NULL"} {
    error "no reset gate behind u_core_reset.sync_stage2_reg"
}
set reset_nets [list $reset_root]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
    foreach iterm [[lindex $reset_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
            lappend reset_nets [[$inst findITerm X] getNet]
        }
    }
}
set reset_net NULL
set best 1e12
foreach net $reset_nets {
    set box [[driver_inst $net] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $anchor_x) + abs(([$box yMin] + [$box yMax]) / 2 - $anchor_y)}]
    if {$distance < $best} {
        set best $distance
        set reset_net $net
    }
}
puts [format "core reset of am_config: %s of %d tree nets, driver %.1f um from the mark" [$reset_net getName] \
    [llength $reset_nets] [expr {$best / double($dbu)}]]

set snapshot [eco_snapshot]
remove_fillers
congestion_report 9_func_eco_congestion.rpt
global_route -start_incremental -grid_origin [gcell_grid_origin]

# GOLDEN ODD AND EVEN WRITES
# A golden write in range at step 1 with run clear: command 0x26, address
# bits 15 to 9 low.
set x $anchor_x
set y $anchor_y
set command_low [add_cell nor4_1 command_low $x $y [list A [q u_config.command\[7\]_reg] B [q u_config.command\[6\]_reg] \
    C [q u_config.command\[4\]_reg] D [q u_config.command\[3\]_reg]] Y]
set command_high [add_cell and4_1 command_high $x $y [list A [q u_config.command\[5\]_reg] B [q u_config.command\[2\]_reg] \
    C [q u_config.command\[1\]_reg] D [q u_config.step\[1\]_reg]] X]
set address_low [add_cell nor4_1 address_low $x $y [list A [q u_config.command\[0\]_reg] B [q u_config.address\[15\]_reg] \
    C [q u_config.address\[14\]_reg] D [q u_config.address\[13\]_reg]] Y]
set address_high [add_cell nor4_1 address_high $x $y [list A [q u_config.address\[12\]_reg] B [q u_config.address\[11\]_reg] \
    C [q u_config.address\[10\]_reg] D [q u_config.address\[9\]_reg]] Y]
set golden_write [add_cell and4_1 golden_write $x $y [list A $command_low B $command_high C $address_low D $address_high] X]
set allowed_write [add_cell and2b_1 allowed_write $x $y [list A_N [q run_reg] B $golden_write] X]

# THE MARK
# Set by the core reset, cleared by a held even word.
set mark_reg [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_1] u_config.held_mark_reg]
$mark_reg setLocation $x $y
$mark_reg setPlacementStatus PLACED
set mark_net [odb::dbNet_create $block u_config.held_mark]
[$mark_reg findITerm Q] connect $mark_net
[$mark_reg findITerm CLK] connect $clock_net
[$mark_reg findITerm SCE] connect $scan_enable

set hold_even [add_cell and2b_1 hold_even $x $y [list A_N [q u_config.address\[0\]_reg] B $allowed_write] X]
set mark_kept [add_cell and2b_1 mark_kept $x $y [list A_N $hold_even B $mark_net] X]
set mark_next [add_cell or2_1 mark_next $x $y [list A $mark_kept B $reset_net] X]
[$mark_reg findITerm D] connect $mark_next

# CUT ODD WRITES
# The station's select and write enable stay high for a cut write. Their next
# state gains the cut term except while the second word of a pair is issued.
# The station stands some 250 um north of the status registers, so its two
# gates stand beside it and the pair flag, and drive their nets at size 2.
proc pin_point {flop pin} {
    lassign [[[find_inst $flop] findITerm $pin] getAvgXY] found x y
    return [list $x $y]
}
set cut [add_cell and3_2 cut $x $y [list A $allowed_write B [q u_config.address\[0\]_reg] C $mark_net] X]
lassign [pin_point u_config.gold_pair_reg Q] pair_x pair_y
set pair_second [add_cell and2b_2 pair_second $pair_x $pair_y [list A_N [q cfg_gold_csb0_reg] B [q u_config.gold_pair_reg]] X]
lassign [pin_point cfg_gold_csb0_reg D] select_x select_y
lassign [pin_point cfg_gold_web0_reg D] write_x write_y
set station_cut [add_cell and2b_2 station_cut [expr {($select_x + $write_x) / 2}] [expr {($select_y + $write_y) / 2}] \
    [list A_N $pair_second B $cut] X]
widen_next_state cfg_gold_csb0_reg $station_cut select
widen_next_state cfg_gold_web0_reg $station_cut write_enable
widen_next_state u_config.status_held\[1\]_reg $cut status_1
widen_next_state u_config.status_held\[2\]_reg $cut status_2

# SCAN
# The mark joins the chain of status_held[2] right in front of it.
set anchor_scd [$anchor findITerm SCD]
set chain_net [$anchor_scd getNet]
$anchor_scd disconnect
$anchor_scd connect $mark_net
[$mark_reg findITerm SCD] connect $chain_net

# The chain is found by walking back from the mark to its scan input port.
proc chain_port {net} {
    for {set step 0} {$step < 5000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_in* [$bterm getName]]} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "scan net [$net getName] has no driver"
        }
        set input [$driver findITerm SCD]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            error "cannot walk the chain back through [$driver getName]"
        }
        set net [$input getNet]
    }
    error "no scan input within 5000 steps"
}
set chain [chain_port $chain_net]
set stream [open $level_dir/scan_chains.txt]
set lines [split [string trim [read $stream]] \n]
close $stream
set found 0
set stream [open $level_dir/9_func_eco_scan_chains.txt w]
foreach line $lines {
    lassign $line scan_in scan_out length
    if {$scan_in eq $chain} {
        incr length
        incr found
    }
    puts $stream "$scan_in $scan_out $length"
}
close $stream
if {$found != 1} {
    error "chain $chain is not listed once in scan_chains.txt"
}
puts "u_config.held_mark_reg joins $chain"

# PLACEMENT AND ROUTING
global_connect
eco_legalize $snapshot
fix_spares
eco_route [eco_touched_nets $snapshot] 9_func_eco
eco_finish

# USED SPARES
# The ECO uses no spare, so the list is the metal-only change's.
file copy -force $level_dir/8_metal_eco.spares $level_dir/9_func_eco.spares

write_db $level_dir/9_func_eco.odb
write_def $level_dir/9_func_eco.def
write_verilog $level_dir/9_func_eco.v

# TIMING
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_liberty -corner $corner $::env(BANK_VIEW)_${corner}.lib
}
extract_corners $level_dir/9_func_eco
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $level_dir/9_func_eco_$corner.spef
}
set timing $reports/9_func_eco_timing.txt
file delete $timing
set new_pins [get_pins -of_objects [get_cells {eco_mark_* u_config.held_mark_reg}]]
save_report $timing {report_checks -path_delay max -through $new_pins -group_path_count 5 -digits 3}
save_report $timing {report_checks -path_delay min -through $new_pins -group_path_count 5 -digits 3}
save_report $timing {report_check_types -max_slew -max_capacitance -violators}
save_report $timing {report_checks -path_delay max -group_path_count 3 -digits 3}
save_report $timing {report_checks -path_delay min -group_path_count 3 -digits 3}
save_report $timing {report_worst_slack -max -digits 3}
save_report $timing {report_worst_slack -min -digits 3}
report_design_area
