# LAST ROUND OF THE TOP'S ECO
# A session of its own after eco.tcl, from its database 7_eco_balanced.odb.
# The constraints count the port budgets from a reference register that
# at_mean_arrival picks when they are read: in eco.tcl that was on the
# routed database before any clock edit and without parasitics, and after
# the clock edits of the first two rounds the ECO timed the hit inputs from a
# register at 3.199 ns while sign-off, on the finished layout, took one at
# 3.816 ns. The ECO left the strip gate's enable from hit_valid[1] at
# +0.416 ns, and sign-off found it 0.201 ns short (release run of the
# root-gated top). This session extracts the layout first, reads the
# constraints on it, and repairs setup with the rest.
#
# OpenRCX drops the detailed router's patches from every wire of the
# database that it extracts, and the round that ended with an extraction in
# the same session wrote a database without any, where release 1.2's had
# 1,521: sign-off then found 605 met3 shapes under the minimum area. Every
# extraction before the database is written runs apart (extract_apart).
source flow/common/setup.tcl
source flow/kempten_am/corners.tcl
source flow/common/reports.tcl
source flow/kempten_am/timing_summary.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/7_eco_balanced.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/common/eco_round.tcl
source flow/common/clock_edits.tcl

extract_apart $level_dir/7_eco_second
set ::clock_tree_built 1
source flow/common/design.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
# The constraints' loads come after the parasitics, which are read again.
foreach corner $corners {
    read_spef -corner $corner $level_dir/7_eco_second_$corner.spef
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "port budgets count from $key"
}
source flow/kempten_am/port_registers.tcl
source flow/kempten_am/port_budget.tcl
set budget_pins [budget_pins]
set timing $reports/7_eco_timing.txt

# PORT REGISTERS AGAINST THE MEAN
# Sign-off holds the top's port registers within 0.5 ns of the mean clock
# arrival of the clk registers, each taken midway between its early and late
# arrival, at every corner. The first round balanced them on its own
# measure, the late arrival before the later rounds' edits, and a map data
# register at the head of a scan chain still came out 0.562 ns after the
# mean at ss in a trial. The registers are measured here as the constraints'
# own procedures measure them (::clock_arrival in the signoff SDC helper).
# One more than 0.42 ns after the mean at ss is hung on its own net or a net
# up to five buffers above it through new buffers, as the balance at the
# bank pins does (balance_procs.tcl): a clkbuf_16 beside the tap's driver,
# alone or with a second buffer beside the register. The trial that brings
# it nearest the mean is kept if its clock pin stays within 0.17 ns of slew
# at ss and the new buffers' pins within 0.5 ns, with the new wires'
# capacitance set from their half-perimeter, and setup does not fall below
# 0.1 ns or below the setup before it. Moved straight onto the net above, as
# the first round moves registers, that register took a 0.384 ns edge at tt
# from the long new wire, where sign-off allows 0.15 ns.
source flow/kempten_am/balance_procs.tcl
source flow/kempten_am/eco_last_procs.tcl
proc port_register_offsets {} {
    global top_port_registers
    lassign [::clock_arrival::measure clk] name pins means
    set corner [lsearch -inline -glob [dict keys $means] ss_*]
    set mean [dict get $means $corner]
    set offsets {}
    dict for {pin corners} $pins {
        if {[dict exists $top_port_registers [get_full_name $pin]]} {
            lappend offsets [list $pin [sta::time_sta_ui [expr {[dict get $corners $corner] - $mean}]]]
        }
    }
    return [lsort -real -decreasing -index 1 $offsets]
}
proc port_register_offset {iterm mean} {
    sta::find_timing_cmd 0
    set pin [sta_pin $iterm]
    set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
    set corner [lsearch -inline -glob [dict keys $times] ss_*]
    return [sta::time_sta_ui [expr {[dict get $times $corner] - $mean}]]
}
set port_up_index 0
proc port_register_up {pin offset} {
    global port_up_index
    lassign [::clock_arrival::measure clk] name pins means
    set mean [dict get $means [lsearch -inline -glob [dict keys $means] ss_*]]
    set iterm [sta::sta_to_db_pin $pin]
    set label [get_full_name $pin]
    set floor [expr {min(0.1, [worst_slack -max])}]
    set current [$iterm getNet]
    set best [list [expr {abs($offset)}] "" ""]
    foreach tap [concat [list $current] [nets_above $current]] {
        if {[$tap getFirstOutput] eq "NULL"} {
            continue
        }
        foreach cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_16+sky130_fd_sc_hd__clkbuf_4
                sky130_fd_sc_hd__clkbuf_16+sky130_fd_sc_hd__clkbuf_8} {
            set undo [apply_trial [list $iterm] $tap $cells eco_port_up_$port_up_index]
            set after [port_register_offset $iterm $mean]
            set slew [get_property [sta_pin $iterm] slew_max]
            set cell_slew [tcl::mathfunc::max {*}[lmap {inst net} [lindex $undo 2] {
                tcl::mathfunc::max [get_property [get_pins [$inst getName]/A] slew_max] \
                    [get_property [get_pins [$inst getName]/X] slew_max]
            }]]
            undo_trial $undo
            if {$slew <= 0.17 && $cell_slew <= 0.5 && abs($after) < [lindex $best 0]} {
                set best [list [expr {abs($after)}] $tap $cells]
            }
        }
    }
    lassign $best distance tap cells
    if {$tap eq "" || $distance > abs($offset) - 0.05} {
        puts [format "port register %s at %+.3f ns: no better tap" $label $offset]
        return
    }
    set undo [apply_trial [list $iterm] $tap $cells eco_port_up_$port_up_index]
    set after [port_register_offset $iterm $mean]
    set setup [worst_slack -max]
    undo_trial $undo
    if {$setup < $floor} {
        puts [format "port register %s at %+.3f ns: %s on %s undone, setup %.3f ns" $label $offset $cells [$tap getName] $setup]
        return
    }

    # The edit that stays carries no estimated load, which would stand in
    # the timer in place of its extracted wires once routed.
    apply_trial [list $iterm] $tap $cells eco_port_up_$port_up_index 0
    puts [format "port register %s: %+.3f -> %+.3f ns from the mean, %s on %s" $label $offset $after $cells [$tap getName]]
    incr port_up_index
}

# The same repair settings as in the first rounds
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_global_routing_layer_adjustment met5 0.10
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2 */sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2}]

# CLOCK EDGES AT THE TYPICAL CORNER
# Sign-off holds the clock pins of registers and clock gates (the macros'
# aside) within 0.15 ns of slew at tt. The balance judges a new buffer's wire
# from its half-perimeter at 0.18 fF/um and without resistance: routed, the
# 405 um wire from eco_port_balance_8 to u_scrub.bus_valid_reg took 151 fF
# and gave that one clock pin a 0.198 ns edge at tt (0.315 ns at ss) on
# build A of release 1.4, which the slew checks below, against the cells'
# own limits at ss, do not see. Every such pin is measured at tt. Where one
# is over 0.145 ns and a weak clock buffer drives it, that buffer becomes a
# clkbuf_16. Where at most four pins of one net are over and each stands
# more than 100 um from the driver, a long wire is what slows them: a
# clkbuf_4 of their own beside them (beside their centre) cuts it off. The
# rest are listed and left to sign-off's judgement: in the same trial the
# 19 gates on the top's clock root read 0.149 or 0.150 ns, and a stage in
# front of all of them would move every gated clock. Nets that neither rule
# mends are split (split_clock_net below).
set clock_slew_limit 0.145
proc clock_sink_pins {} {
    global block
    set pins {}
    foreach pin [all_registers -clock [all_clocks] -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    foreach inst [$block getInsts] {
        if {[string match sky130_fd_sc_hd__*dlclkp* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend pins [sta_pin [$inst findITerm CLK]]
        }
    }
    return [by_name $pins]
}
proc clock_pins_over_tt {} {
    global corners clock_slew_limit
    set keys(-scenes) [lsearch -inline -glob $corners tt_*]
    set scenes [sta::parse_scenes_or_all keys]
    set over {}
    foreach pin [clock_sink_pins] {
        set slew 0.0
        foreach vertex [$pin vertices] {
            foreach rf {rise fall} {
                set text [$vertex slew_scenes_string $rf $scenes max 0 4]
                if {![string is double -strict $text]} {
                    error "clock pin [get_full_name $pin]: no slew at tt ($text)"
                }
                set slew [expr {max($slew, $text)}]
            }
        }
        if {$slew > $clock_slew_limit} {
            lappend over [list $pin $slew]
        }
    }
    return $over
}
set clock_stage_index 0
proc repair_clock_pins {over} {
    global clock_stage_index dbu
    set groups [dict create]
    foreach item $over {
        lassign $item pin slew
        puts [format "clock pin %s: %.3f ns at tt" [get_full_name $pin] $slew]
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {name pins} $groups {
        set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
        if {[llength $driver] != 1} {
            puts "clock net $name: no single driver, left"
            continue
        }
        set inst [[sta::sta_to_db_pin $driver] getInst]
        if {[regexp {^sky130_fd_sc_hd__clkbuf_[124]$} [[$inst getMaster] getName]]} {
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
            puts "clock net $name: driver [$inst getName] is now a clkbuf_16"
            continue
        }
        lassign [pin_location $driver $dbu] driver_x driver_y
        set near [lmap pin $pins {
            lassign [pin_location $pin $dbu] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > 100} continue
            set pin
        }]
        if {[llength $pins] <= 4 && $near eq ""} {
            insert_stage $pins eco_clock_edge_$clock_stage_index sky130_fd_sc_hd__clkbuf_4
            puts "clock net $name: eco_clock_edge_$clock_stage_index in front of [llength $pins] pins"
            incr clock_stage_index
            continue
        }
        split_clock_net $inst $pins $name
    }
}

# A net with more pins over, or over near its driver, is slowed by its load
# rather than by one long wire. On the first top laid out on the balanced
# bank views, 14 registers of one net read 0.152 ns at tt in sign-off and
# were left here. Such a net's driver takes the next stronger cell: a
# clkbuf_8 becomes a clkbuf_16, and a clock gate of size 1 or 2 its size 4.
# A driver that is already the strongest gets a twin of the same cell beside
# it, on the same input net, which takes the pins over (or, where they are
# more than half of the net's loads, the half of the loads farthest from the
# driver), so that no register gains a stage and both halves drive less load.
# A clock gate is never duplicated: one at size 4 is listed and left.
set clock_split_index 0
proc split_clock_net {inst pins name} {
    global clock_split_index dbu
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__clkbuf_8$} $master]} {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
        puts "clock net $name: [llength $pins] pins over, driver [$inst getName] is now a clkbuf_16"
        return
    }
    if {[regexp {^sky130_fd_sc_hd__(s?dlclkp)_[12]$} $master -> kind]} {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__${kind}_4]
        puts "clock net $name: [llength $pins] pins over, gate [$inst getName] is now a ${kind}_4"
        return
    }
    if {$master ne "sky130_fd_sc_hd__clkbuf_16" || [$inst findITerm A] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
        puts "clock net $name: [llength $pins] pins over, driver [$inst getName] ($master) left"
        return
    }
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    set moved [lmap pin $pins {sta::sta_to_db_pin $pin}]
    if {2 * [llength $moved] > [llength $loads]} {
        lassign [$inst getLocation] driver_x driver_y
        set distances [lmap iterm $loads {
            lassign [$iterm getAvgXY] found x y
            list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        }]
        set farthest [lsort -integer -decreasing -index 1 $distances]
        set moved [lmap item [lrange $farthest 0 [expr {[llength $loads] / 2 - 1}]] {lindex $item 0}]
    }
    if {[llength $moved] == 0} {
        puts "clock net $name: [llength $pins] pins over on [llength $loads] loads, left"
        return
    }
    lassign [$inst getLocation] x y
    lassign [place_cell sky130_fd_sc_hd__clkbuf_16 eco_clock_split_$clock_split_index \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.72}]] twin net
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $net
    }
    puts "clock net $name: [llength $pins] pins over, eco_clock_split_$clock_split_index beside [$inst getName]\
        takes [llength $moved] of its [llength $loads] loads"
    incr clock_split_index
}

# HOLD AND SLEW ON THE BALANCED CLOCKS
# The second round balances clocks on estimated wires and repairs before
# those wires are routed. In the first trials of the balance on the release
# top a scan link from a scrubber bus register, whose clock the balance had
# moved earlier, came out 0.062 ns short of hold at ff once routed, and two
# pins of the new buffers 0.02 ns over the slew limit at ss. A third round
# repairs slew, capacitance and hold on the routed and extracted layout where
# anything is over or within 0.02 ns of hold, and routes again the nets that
# it touched.
#
# On the root-gated tree the third round left 30 pins over the slew limit
# (hold buffers and long nets with antenna diodes, up to 0.90 ns), since its
# own routes moved others over. It now runs twice, with the long-net buffers
# of the first round, and stops early when nothing is over. A third run on
# the same build stopped in repair_design with RSZ-0074 (no tree from the
# global routes of a net that the second run had routed again).
# Setup is repaired here as well, once the constraints count from this
# layout's reference register.
for {set round 0} {$round < 2} {incr round} {
    set hold [worst_slack -min]
    set setup [worst_slack -max]
    tee -variable electrical -quiet {report_check_types -max_slew -max_capacitance -violators}
    set over [regexp -all {VIOLATED} $electrical]
    puts [format "before last round %d: setup %.3f ns, hold %.3f ns, %d slew or capacitance pins over" \
        $round $setup $hold $over]
    puts $electrical
    set clock_over [clock_pins_over_tt]
    puts [format "clock pins over %.3f ns of slew at tt: %d" $clock_slew_limit [llength $clock_over]]
    set offsets [port_register_offsets]
    set late [lmap item $offsets {if {[lindex $item 1] <= 0.42} continue; set item}]
    puts [format "port registers: %d, %+.3f to %+.3f ns from the mean at ss, %d over +0.42 ns" [llength $offsets] \
        [lindex $offsets end 1] [lindex $offsets 0 1] [llength $late]]
    puts [format "latest register clock %.3f ns at ss" [lindex [late_register_pins 0.0] 0 1]]
    if {$setup >= 0.02 && $hold >= 0.02 && $over == 0 && $late eq "" && $clock_over eq ""} {
        break
    }
    set snapshot [eco_snapshot]
    set long_nets [long_net_pins]
    congestion_report 7_eco_hold${round}_congestion.rpt
    global_route -start_incremental -allow_congestion -grid_origin [gcell_grid_origin]
    repair_long_nets $long_nets eco_hold${round}_long
    move_stranded_diodes $electrical

    # repair_design leaves clock nets alone, and a clkbuf_1 stage in front of
    # early port registers drove 130 fF of wire with a 2.3 ns edge at ss in
    # the release run of the root-gated top. The weak clock buffer that drives
    # a net over the limit becomes a clkbuf_16.
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $electrical] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set inst [[sta::sta_to_db_pin $driver] getInst]
        if {[regexp {^sky130_fd_sc_hd__clkbuf_[124]$} [[$inst getMaster] getName]]} {
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
            puts "weak clock driver [$inst getName] is now a clkbuf_16"
        }
    }

    repair_clock_pins $clock_over

    # The port registers are measured again after the swap, since a weak
    # driver in front of them puts them late (pin_valid at +2.2 ns). Only the
    # first round adds buffers here, so that the second repairs their routed
    # wires.
    if {$round == 0} {
        foreach item [port_register_offsets] {
            if {[lindex $item 1] > 0.42} {
                port_register_up {*}$item
            }
        }
    }
    repair_design -slew_margin 10 -cap_margin 10
    # A register moved to an earlier clock takes that much setup from the
    # paths into it: setup is measured again after the edits, and repaired
    # against the banks' output budgets as in the first round (port_budget.tcl).
    sta::find_timing_cmd 0
    budget_assign $budget_pins
    set budget [lindex [budget_worst $budget_pins] 0]
    set setup_now [worst_slack -max]
    puts [format "after the edits: setup %.3f ns, bank outputs %.3f ns from their budget edge" $setup_now $budget]
    # Buffer removal is left out: it stopped the session with a segmentation
    # fault (in the resizer's slew estimate after a removal) in a trial of
    # release 1.4's last round.
    if {$setup < 0.02 || $setup_now < 0.05 || $budget < 0.1} {
        repair_timing -setup -setup_margin 0.1 -skip_buffer_removal
        puts [format "after the setup repair: setup %.3f ns, bank outputs %.3f ns from their budget edge" \
            [worst_slack -max] [lindex [budget_worst $budget_pins] 0]]
    }
    budget_clear
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1
    eco_legalize $snapshot
    eco_route [eco_touched_nets $snapshot] 7_eco_hold$round
    extract_apart $level_dir/7_eco_hold$round
}
set offsets [port_register_offsets]
set late_clocks [late_register_pins 0.0]
puts [format "after the last round: setup %.3f ns, hold %.3f ns, port registers %+.3f to %+.3f ns from the mean at ss,\
    %d clock pins over %.3f ns of slew at tt, latest register clock %.3f ns at ss" [worst_slack -max] [worst_slack -min] \
    [lindex $offsets end 1] [lindex $offsets 0 1] [llength [clock_pins_over_tt]] $clock_slew_limit [lindex $late_clocks 0 1]]
eco_finish
write_db $level_dir/7_eco.odb
write_def $level_dir/7_eco.def
write_verilog $level_dir/7_eco.v
# The detailed router's patches, as written (RECT shapes in the nets' wiring)
set def_stream [open $level_dir/7_eco.def]
set patches [regexp -all {\) RECT \(} [read $def_stream]]
close $def_stream
save_report $timing "puts {router patches in 7_eco.def: $patches}"

# The diodes of the antenna rounds are legalized by the repair itself, which
# can put one beside a tie cell inside its padding. The check is reported
# here and the layout rule is judged by sign-off's drc.
if {[catch {check_placement -verbose} message]} {
    puts "check_placement: $message"
}

# EXTRACTED TIMING AFTER THE ECO
extract_corners $level_dir/7_eco
file copy -force $level_dir/7_eco_ss_100C_1v60.spef $level_dir/7_eco.spef
timing_summary $timing
save_report $timing {budget_report $budget_pins "after the ECO"}
save_report $timing {bank_pin_report "after the ECO"}
budget_clear
set port_arrivals [lmap name $port_names {clock_arrival [get_pins [string map {[ \\[ ] \\]} $name]]}]
save_report $timing "puts {[format {port registers after the ECO: %.3f to %.3f ns (late arrival at ss), mean of all clk registers %.3f ns} \
    [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] [clk_mean]]}"
set clocks $reports/7_eco_clocks.txt
file delete $clocks
foreach corner $corners {
    save_report $clocks "report_clock_latency -scenes $corner -include_internal_latency -digits 3"
}
report_design_area
