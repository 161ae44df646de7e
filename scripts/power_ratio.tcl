source [file dirname [info script]]/power_session.tcl
report_activity_annotation > $out/annotation_$::env(RUN).txt
report_power -format json > $out/power_$::env(RUN).json
report_power

# CLOCK NETWORK
# Walked down from the clock ports. A cell that passes the clock and is no buffer or inverter is a
# gate, and the buffers and inverters under one are below gates. The tree's dummy loads, which
# hang on a clock net with their outputs open, count with the segment that they load. The tree
# builder names the buffers that it adds for latency alone delaybuf_, and those are padding.
set scene [sta::cmd_scene]
set sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set queue {}
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_full_name $pin] in $sources} {
        lappend queue [list $pin ""]
    }
}
$pins finish

set segments {}
set gate_above {}
set clock_outputs {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item driver gate
    foreach vertex [$driver vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ne "wire"} {
                continue
            }
            set instance [[$edge to_pin] instance]
            set name [get_full_name $instance]
            if {[dict exists $segments $name]} {
                continue
            }
            set outputs [get_pins -of_objects $instance -filter "direction == output"]
            set clocked [lmap output $outputs {expr {[sta::is_clock $output] ? $output : [continue]}}]
            set cell [get_lib_cells -of_objects $instance]
            set repeater [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
            set open [expr {![llength [get_nets -quiet -of_objects $outputs]]}]
            if {![llength $clocked] && !($repeater && $open)} {
                continue
            }
            if {!$repeater} {
                set segment gate
            } elseif {[regexp {(^|/)delaybuf_} $name] || [string match *dly* [get_name $cell]]} {
                set segment padding
            } else {
                set segment [expr {$gate eq "" ? "trunk" : "below_gate"}]
            }
            dict set segments $name $segment
            dict set gate_above $name $gate
            dict set clock_outputs $name [expr {[llength $clocked] == [llength $outputs]}]
            foreach output $clocked {
                lappend queue [list $output [expr {$segment eq "gate" ? $name : $gate}]]
            }
        }
        $edges finish
    }
}

# BREAKDOWN
# Every leaf cell by level, by the group that report_power gives it and by clock segment. A cell
# counts as clock when every output is on the clock network, so a cell without outputs does too.
set sequential {}
foreach instance [all_registers -cells] {
    dict set sequential [get_full_name $instance] 1
}
set masters {}
set totals {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    set name [get_full_name $instance]
    set master [get_property $instance ref_name]
    if {![dict exists $masters $master]} {
        set cell [get_lib_cells -of_objects $instance]
        dict set masters $master [list [get_property $cell is_memory] \
            [llength [get_lib_pins -quiet -of_objects $cell -filter "direction == output"]]]
    }
    lassign [dict get $masters $master] memory outputs
    set segment [expr {[dict exists $segments $name] ? [dict get $segments $name] : "-"}]
    if {$memory} {
        set group macro
    } elseif {!$outputs || ($segment ne "-" && [dict get $clock_outputs $name])} {
        set group clock
    } elseif {[dict exists $sequential $name]} {
        set group sequential
    } else {
        set group combinational
    }
    set level [expr {[regexp {^(u_bank\d)/} $name -> bank] ? $bank : "top"}]
    set key [list $level $group $segment]
    set power [sta::instance_power $instance $scene]
    if {![dict exists $totals $key]} {
        dict set totals $key {0 0.0 0.0 0.0 0.0}
    }
    dict set totals $key [list [expr {[lindex [dict get $totals $key] 0] + 1}] \
        {*}[lmap sum [lrange [dict get $totals $key] 1 end] value $power {expr {$sum + $value}}]]
}
set stream [open $out/breakdown_$::env(RUN).tsv w]
puts $stream "# level\tgroup\tsegment\tcells\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
dict for {key sums} $totals {
    puts $stream [join [concat $key [lindex $sums 0] [lmap value [lrange $sums 1 end] {format %.6e $value}]] \t]
}
close $stream

# GATED CLOCK NETS
# The activity that the tool uses on each gate's output and enables, and the fastest net below it.
set below {}
dict for {name gate} $gate_above {
    if {$gate eq ""} {
        continue
    }
    foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            lassign [get_property $output activity] density duty origin
            dict lappend below $gate [list $density $origin]
        }
    }
}
set stream [open $out/gated_$::env(RUN).tsv w]
# The root clock's full rate, two edges a period: a gate behind another gate sees its input
# clock only part of the time, so its output is judged against the root's rate.
set root_density [expr {2.0 / ([get_property [get_clocks clk] period] * 1e-9)}]
puts $stream "# [join {gate level clock_density gated_density gated_duty gated_origin enable_duty enable_origin
    below_density below_origin root_density} \t]"
dict for {name segment} $segments {
    if {$segment ne "gate"} {
        continue
    }
    set clock_density ""
    set gated {"" "" none}
    set enable_duty 0.0
    set enable_origins {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set activity [get_property $pin activity]
        if {[get_property $pin direction] eq "output"} {
            set gated $activity
        } elseif {[get_property $pin direction] ne "input"} {
            continue
        } elseif {[sta::is_clock $pin]} {
            set clock_density [lindex $activity 0]
        } else {
            set enable_duty [expr {$enable_duty + [lindex $activity 1]}]
            lappend enable_origins [lindex $activity 2]
        }
    }
    set below_density 0.0
    set below_origins {}
    if {[dict exists $below $name]} {
        foreach item [dict get $below $name] {
            set below_density [expr {max($below_density, [lindex $item 0])}]
            lappend below_origins [lindex $item 1]
        }
    }
    set level [expr {[regexp {^(u_bank\d)/} $name -> bank] ? $bank : "top"}]
    puts $stream [join [list $name $level $clock_density {*}$gated $enable_duty \
        [join [lsort -unique $enable_origins] ,] $below_density [join [lsort -unique $below_origins] ,] \
        $root_density] \t]
}
close $stream
