# PORT REGISTERS OF THE TOP
# Both sessions of the ECO (eco.tcl and eco_last.tcl) find the registers on
# the top's port paths and at the bank pins here.
#
# Needs: block and the procedures of clock_edits.tcl. Gives tree_registers,
# clk_mean, register_of, port_pins (the clock pins of both kinds of register),
# pin_registers and top_port_registers (the top's port registers alone),
# bank_pairs (register clock pin -> {bank instance, pin}) and port_names,
# and the windows of the bank registers behind each bank pin (bank_window,
# bank_pin_report).
#
# Sign-off counts the first and last registers of the top's scan chains as
# port registers too (g_map[5].u_map.din0[7], behind scan_in[16], stood
# 0.81 ns after the mean in a trial of the root-gated top), so only the
# clocks, the resets, the scan enable and the ring's ports, whose registers
# run on ring_clk, are left out.

proc tree_registers {} {
    set pins {}
    foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {![$master isBlock] && ![string match *dlclkp* [$master getName]]} {
            lappend pins $pin
        }
    }
    return $pins
}
proc clk_mean {} {
    set sum 0.0
    set count 0
    foreach pin [tree_registers] {
        set arrival [clock_arrival $pin]
        if {$arrival ne "" && [lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] >= 0} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}
proc register_of {pins} {
    set registers {}
    foreach cell $pins {
        if {[string match sky130_fd_sc_hd__*df* [get_property $cell ref_name]]} {
            lappend registers [get_pins -of_objects $cell -filter "is_clock == 1"]
        }
    }
    return $registers
}
set port_pins {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|ring_.*)$} $name]} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set registers [register_of [get_fanout -from $port -endpoints_only -only_cells]]
    } else {
        set registers [register_of [get_fanin -to $port -startpoints_only -only_cells]]
    }
    # The ring's scan chain runs on ring_clk, whose registers keep their own mean.
    foreach pin $registers {
        if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] >= 0} {
            lappend port_pins $pin
        }
    }
}
set pin_registers [dict create]
foreach pin $port_pins {
    dict set pin_registers [get_full_name $pin] 1
}
set top_port_registers $pin_registers
set bank_pairs [dict create]
foreach inst [$block getInsts] {
    if {![string match am_bank [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {clk scan_en}
                || [string match scan_* [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin [sta_pin $iterm]
        if {[$iterm isInputSignal]} {
            set registers [register_of [get_fanin -to $pin -startpoints_only -only_cells]]
        } else {
            set registers [register_of [get_fanout -from $pin -endpoints_only -only_cells]]
        }
        lappend port_pins {*}$registers
        foreach register $registers {
            dict lappend bank_pairs [get_full_name $register] [list [$inst getName] [[$iterm getMTerm] getName]]
        }
    }
}
set port_pins [by_name $port_pins]
set port_names [lmap pin $port_pins {get_full_name $pin}]

# WINDOWS AT THE BANK PINS
# A top register at a bank pin is held against the bank registers behind
# that pin: the clock arrival at the bank's clock pin plus the bank's own
# latency behind the pin (am_bank_port_latency.tsv), at ss midway between
# early and late, as the flat run takes them.
set bank_latency [read_port_table $::env(BANK_PORT_LATENCY) 2]
set stream [open $::env(BANK_PORT_LATENCY)]
set latency_header [gets $stream]
close $stream
if {![regexp {late at ss, clock edge ([0-9.]+) ns} $latency_header -> latency_edge]} {
    error "$::env(BANK_PORT_LATENCY): expected late latencies at ss and their clock edge, read '$latency_header'"
}
set bank_late_derate 1.05 ;# late cell and net derate of the bank's SDC

# Clock arrival at ss, midway between early and late, in ns
proc mid_arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk]} {
        return ""
    }
    set corner [lsearch -inline -glob [dict keys [dict get $times clk]] ss_*]
    if {$corner eq ""} {
        error "no ss corner at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Window of the bank registers that a top register meets, or ""
proc bank_window {name} {
    global bank_pairs bank_latency bank_late_derate
    set lows {}
    set highs {}
    foreach pair [dict get $bank_pairs $name] {
        lassign $pair inst port
        if {![dict exists $bank_latency $port]} {
            continue
        }
        set base [mid_arrival [get_pins $inst/clk]]
        if {$base eq ""} {
            error "no clock arrival at $inst/clk"
        }
        lassign [dict get $bank_latency $port] fewest most
        lappend lows [expr {$base + $fewest / $bank_late_derate}]
        lappend highs [expr {$base + $most / $bank_late_derate}]
    }
    if {$lows eq ""} {
        return ""
    }
    return [list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
}

# Every register at a bank pin against its window, with the edge at the
# bank clock pins beside the edge that the bank's table was timed with. The
# second round's figure rests on estimated wires, and the last round still
# moves clocks (on release 2.0 its slew repair made the balance's clkbuf_1
# in front of the superstrip gate a clkbuf_16, which put 42 hit bus
# registers 0.31 ns earlier), so the last round reports it again on its
# final extraction, the layout that the flat run judges.
proc bank_pin_report {label} {
    global bank_pairs latency_edge
    sta::find_timing_cmd 0
    set rows {}
    foreach name [lsort [dict keys $bank_pairs]] {
        set window [bank_window $name]
        if {$window eq ""} {
            continue
        }
        lassign $window low high
        set arrival [mid_arrival [get_pins [string map {[ \\[ ] \\]} $name]]]
        lappend rows [list $name [expr {max($arrival - $low, $high - $arrival)}]]
    }
    set rows [lsort -real -decreasing -index 1 [lsort -index 0 $rows]]
    set over [llength [lmap row $rows {if {[lindex $row 1] <= 0.2} continue; set row}]]
    set banks [dict create]
    foreach pairs [dict values $bank_pairs] {
        foreach pair $pairs {
            dict set banks [lindex $pair 0] 1
        }
    }
    set edges [lmap bank [dict keys $banks] {get_property [get_pins $bank/clk] slew_max}]
    puts [format "bank pins %s: %d registers, worst %.3f ns off their window (%s), %d over 0.2 ns;\
        clock edge at the bank pins %.3f to %.3f ns at ss, table timed at %s ns" $label [llength $rows] \
        [lindex $rows 0 1] [lindex $rows 0 0] $over [tcl::mathfunc::min {*}$edges] [tcl::mathfunc::max {*}$edges] \
        $latency_edge]
}
