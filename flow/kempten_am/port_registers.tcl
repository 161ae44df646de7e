# PORT REGISTERS OF THE TOP
# Both sessions of the ECO (eco.tcl and eco_last.tcl) find the registers on
# the top's port paths and at the bank pins here.
#
# Needs: block and the procedures of clock_edits.tcl. Gives tree_registers,
# clk_mean, register_of, port_pins (the clock pins of both kinds of register),
# pin_registers and top_port_registers (the top's port registers alone),
# bank_pairs (register clock pin -> {bank instance, pin}) and port_names.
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
