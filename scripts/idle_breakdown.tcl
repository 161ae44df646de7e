source [file dirname [info script]]/power_session.tcl
report_activity_annotation
report_power

set scene [sta::cmd_scene]
set period [expr {[get_property [get_clocks clk] period] * 1e-9}]

proc level_of {name} {
    return [expr {[regexp {^(u_bank\d)/} $name -> bank] ? $bank : "top"}]
}

# Toggles per cycle of clk at an output pin, and the pin's duty and origin
proc toggles {pin} {
    lassign [get_property $pin activity] density duty origin
    return [list [format %.4f [expr {$density * $::period}]] [format %.4f $duty] $origin]
}

# CLOCK NETWORK
# Walked down from each clock port through every cell that passes the clock. For each cell the walk
# keeps its clock, the gate above it, its parent and its depth below the builder's root, counted in
# cells named clkbuf_ by the builder.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set sources [get_full_name $source] [get_name $clock]
    }
}
set queue {}
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
    set pin [$pins next]
    set name [get_full_name $pin]
    if {[dict exists $sources $name]} {
        lappend queue [list $pin [dict get $sources $name] "" "" -1 0]
    }
}
$pins finish

set tree {}
set register_pins {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item driver clock gate parent builder_depth depth
    foreach vertex [$driver vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ne "wire"} {
                continue
            }
            set load [$edge to_pin]
            set instance [$load instance]
            set name [get_full_name $instance]
            if {[dict exists $tree $name]} {
                continue
            }
            set outputs [get_pins -of_objects $instance -filter "direction == output"]
            set clocked [lmap output $outputs {expr {[sta::is_clock $output] ? $output : [continue]}}]
            if {![llength $clocked]} {
                dict lappend register_pins $parent [list $load $clock $gate]
                continue
            }
            set cell [get_lib_cells -of_objects $instance]
            set gating [expr {![get_property $cell is_buffer] && ![get_property $cell is_inverter]}]
            set level $builder_depth
            if {!$gating && $gate eq "" && [regexp {^clkbuf_} $name]} {
                set level [expr {$builder_depth + 1}]
            }
            dict set tree $name [list $instance $clock $gate $parent $level [expr {$depth + 1}] $gating]
            foreach output $clocked {
                lappend queue [list $output $clock [expr {$gating ? $name : $gate}] $name $level [expr {$depth + 1}]]
            }
        }
        $edges finish
    }
}

# Cells in front of a root, up to the pin buffer
proc ancestors {name} {
    set chain {}
    while {$name ne ""} {
        set name [lindex [dict get $::tree $name] 3]
        if {$name ne ""} {
            lappend chain $name
        }
    }
    return $chain
}
set bank_star {}
foreach name [dict keys $tree bank_clock_root*] {
    lappend bank_star $name {*}[ancestors $name]
}

# SEGMENTS
# Each top clock cell goes in one segment, by its name and its place in the walk.
proc segment_of {name clock gate level gating} {
    if {$clock eq "ring_clk"} {
        if {[string match ring_clk_pin_buffer* $name]} {
            return "ring pin buffer"
        }
        if {[string match clkbuf_* $name]} {
            return "ring builder level $level"
        }
        if {[string match cts_clock_trunk_* $name]} {
            return "ring long-net buffers"
        }
        return "ring other"
    }
    if {$gating} {
        return "clock gates"
    }
    if {$gate ne ""} {
        return "below gates"
    }
    if {[string match clk_pin_buffer* $name]} {
        return "pin buffer"
    }
    if {[string match bank_clock_root* $name]} {
        return "bank star root"
    }
    if {[string match clock_balance_* $name]} {
        return [expr {$name in $::bank_star ? "bank star balance" : "register root balance"}]
    }
    if {[string match top_clock_root* $name]} {
        return "register root"
    }
    if {[string match clock_trunk_* $name]} {
        return "free trunk"
    }
    if {[string match clock_tap_* $name]} {
        return "free taps"
    }
    if {[string match clkbuf_*clock_tap_* $name]} {
        return "free tap trees"
    }
    if {[string match delaybuf_* $name]} {
        return "builder padding"
    }
    if {[string match *_clk_regs $name] || [string match clkbuf_regs_* $name]} {
        return "register tree level $level"
    }
    if {[string match clkbuf_* $name]} {
        return "gate tree level $level"
    }
    if {[string match branch_stage_* $name]} {
        return "branch stages"
    }
    if {[string match cts_clock_trunk_* $name]} {
        return "long-net buffers"
    }
    if {[string match eco_clock_trunk_* $name]} {
        return "ECO long-net buffers"
    }
    if {[string match eco_clock_leaf_* $name]} {
        return "ECO leaf buffers"
    }
    if {[string match eco_port_* $name]} {
        return "ECO port balance"
    }
    return "repair buffers"
}

set stream [open $out/clock_cells_$::env(RUN).tsv w]
puts $stream "# [join {cell master clock segment depth builder_level gate parent net loads flop_loads sram_loads
    toggles internal_w switching_w leakage_w} \t]"
foreach name [lsort -dictionary [dict keys $tree]] {
    lassign [dict get $tree $name] instance clock gate parent level depth gating
    if {[level_of $name] ne "top"} {
        continue
    }
    set segment [segment_of $name $clock $gate $level $gating]
    set output [lindex [get_pins -of_objects $instance -filter "direction == output"] 0]
    set net [get_nets -of_objects $output]
    set flops 0
    set srams 0
    set loads 0
    if {[dict exists $register_pins $name]} {
        foreach item [dict get $register_pins $name] {
            set load [lindex $item 0]
            set master [get_property [$load instance] ref_name]
            incr loads
            if {[string match sky130_sram_* $master] && [get_name $load] in {clk0 clk1}} {
                incr srams
            } elseif {[string match sky130_fd_sc_hd__*df* $master]} {
                incr flops
            }
        }
    }
    lassign [sta::instance_power $instance $scene] internal switching leakage
    puts $stream [join [list $name [get_property $instance ref_name] $clock $segment $depth $level $gate $parent \
        [get_full_name $net] $loads $flops $srams [lindex [toggles $output] 0] \
        [format %.6e $internal] [format %.6e $switching] [format %.6e $leakage]] \t]
}
close $stream

# TOP FLOPS BY CLOCK
# Each flop of the top by the clock that reaches its clock pin and by whether a gate stands above it.
set stream [open $out/flops_$::env(RUN).tsv w]
puts $stream "# [join {flop master clock gate clock_net clock_toggles q_toggles internal_w switching_w leakage_w} \t]"
dict for {parent items} $register_pins {
    foreach item $items {
        lassign $item load clock gate
        set instance [$load instance]
        set name [get_full_name $instance]
        set master [get_property $instance ref_name]
        if {[level_of $name] ne "top" || ![string match sky130_fd_sc_hd__*df* $master]} {
            continue
        }
        set outputs [get_pins -of_objects $instance -filter "direction == output"]
        set data_toggles [expr {[llength $outputs] ? [lindex [toggles [lindex $outputs 0]] 0] : 0}]
        lassign [sta::instance_power $instance $scene] internal switching leakage
        puts $stream [join [list $name $master $clock $gate [get_full_name [get_nets -of_objects $load]] \
            [lindex [toggles $load] 0] $data_toggles \
            [format %.6e $internal] [format %.6e $switching] [format %.6e $leakage]] \t]
    }
}
close $stream

# BANK NETS
# Every combinational cell of one bank with the power of its output net, as report_power groups it.
set sequential {}
foreach instance [all_registers -cells] {
    dict set sequential [get_full_name $instance] 1
}
set bank $::env(BANK)
set stream [open $out/bank_nets_$::env(RUN).tsv w]
puts $stream "# [join {net driver master fanout toggles duty origin internal_w switching_w leakage_w} \t]"
foreach instance [get_cells $bank/*] {
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    set name [get_full_name $instance]
    if {[dict exists $tree $name]} {
        continue
    }
    set cell [get_lib_cells -of_objects $instance]
    if {[get_property $cell is_memory] || [dict exists $sequential $name]} {
        continue
    }
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    if {![llength $outputs]} {
        continue
    }
    set output [lindex $outputs 0]
    set net [get_nets -quiet -of_objects $output]
    if {![llength $net]} {
        continue
    }
    set fanout 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            incr fanout
        }
    }
    lassign [sta::instance_power $instance $scene] internal switching leakage
    puts $stream [join [list [get_full_name $net] $name [get_property $instance ref_name] $fanout {*}[toggles $output] \
        [format %.6e $internal] [format %.6e $switching] [format %.6e $leakage]] \t]
}
close $stream

# CONES OF THE BUSIEST BANK NETS
# Each input of a driver is followed back through buffers and inverters to the cell or bank port
# that it comes from. Endpoints are grouped with their indices taken out, and the antenna diodes
# are left out.
proc origin {pin} {
    while 1 {
        set net [get_nets -of_objects $pin]
        set driver ""
        foreach other [get_pins -of_objects $net] {
            if {[get_property $other is_hierarchical]} {
                if {[string match $::bank/* [get_full_name $other]]} {
                    return [get_full_name $other]
                }
            } elseif {[get_property $other direction] eq "output"} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return [get_full_name $net]
        }
        set instance [get_cells -of_objects $driver]
        set cell [get_lib_cells -of_objects $instance]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            return [get_full_name $instance]
        }
        set pin [get_pins -of_objects $instance -filter "direction == input"]
    }
}

proc grouped {names} {
    set counts {}
    foreach name $names {
        regsub -all {\[\d+\]} $name {[*]} name
        dict incr counts $name
    }
    return [join [lmap {name count} $counts {expr {"$count $name"}}] ", "]
}

set rows {}
set stream [open $out/bank_nets_$::env(RUN).tsv]
while {[gets $stream line] >= 0} {
    if {[string index $line 0] ne "#"} {
        set fields [split $line \t]
        lappend rows [list [lindex $fields 1] [expr {[lindex $fields 7] + [lindex $fields 8]}]]
    }
}
close $stream

set stream [open $out/bank_cones_$::env(RUN).tsv w]
puts $stream "# [join {driver sources endpoints} \t]"
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 19] {
    set instance [get_cells [string map {[ \\[ ] \\]} [lindex $row 0]]]
    set inputs [get_pins -of_objects $instance -filter "direction == input"]
    set output [get_pins -of_objects $instance -filter "direction == output"]
    set sources [lmap pin $inputs {origin $pin}]
    set endpoints {}
    foreach pin [get_fanout -from $output -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        if {![string match *diode* [get_property $cell ref_name]]} {
            lappend endpoints [get_full_name $cell]
        }
    }
    puts $stream [join [list [get_full_name $instance] [join [lsort -unique $sources] ", "] [grouped $endpoints]] \t]
}
close $stream
