# PORT REGISTER BALANCE
# The plan holds the port registers of any two banks within 0.2 ns of each other in the flat run
# at each corner. The top's star gives the four banks the same edge, so that figure is the spread
# of the bank's own port registers. They sit on leaves of their own below the station gates
# (hit, valid, thru, write, road), whose trees are balanced at the tree stage on placement
# estimates. On the routed bank of release 2.3 they spread 0.285 ns at ss (late arrival): the
# valid gate's one leaf stood behind 0.16 pF of wire and a clkbuf_8 that the tree stage had made
# smaller (2.884 ns), the four leaves of one road gate buffer, 0.19 pF of star, came next
# (2.79 to 2.80 ns), and a hit leaf with 17 fF of load was the earliest (2.599 ns).
#
# The final stage therefore judges the port registers against their median (late arrival at
# ss). In its first round a gate buffer with two or more late port leaves hands its latest half
# to a new buffer beside it, as late leaves do. In its second round, on the parasitics of the
# routed first round, an early leaf is made one size smaller, and for a late leaf the highest
# cell up to its gate whose port leaves are all late is made one size larger, or, where that is
# at its largest, the next cell down towards the leaf. Sizes change within each kind, so no
# register changes its place in the tree.

set port_register_pattern {^(hit_out|hit_first_out|wr_out|write_|thru_out|road_)}
set port_leaf_band 0.04

# Leaf name -> late arrivals (ns) of the port registers that it clocks
proc port_register_leaves {} {
    # The timer sees sized cells only when it is asked for slack again.
    worst_slack -max
    set leaves [dict create]
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {![regexp $::port_register_pattern [get_full_name $pin]]} {
            continue
        }
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        dict lappend leaves [[$driver getInst] getName] [expr {[$path arrival] * 1e9}]
    }
    return $leaves
}

proc port_register_median {leaves} {
    set sorted [lsort -real [concat {*}[dict values $leaves]]]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc port_register_range {} {
    set values [concat {*}[dict values [port_register_leaves]]]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [format "port registers %.3f to %.3f ns, spread %.3f ns" $low $high [expr {$high - $low}]]
}

# Late port leaves, by the name of their driver, latest first, for the first round's moves
proc late_port_leaves {} {
    set block [ord::get_db_block]
    set leaves [port_register_leaves]
    set median [port_register_median $leaves]
    set late [dict create]
    dict for {name arrivals} $leaves {
        set earliest [tcl::mathfunc::min {*}$arrivals]
        if {![regexp {^gate\d+_leaf_} $name] || $earliest <= $median + $::port_leaf_band} {
            continue
        }
        set driver [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
        dict lappend late [[$driver getInst] getName] [list $name $earliest]
    }
    dict for {driver members} $late {
        dict set late $driver [lsort -real -decreasing -index 1 $members]
    }
    return $late
}

# Clock cells below a cell's output: {name master} of each, and the leaves among them
proc clock_fanout {inst} {
    set output [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
    set below {}
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        set sink [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[$sink getMaster] getName]]} {
            lappend below $sink
        }
    }
    return $below
}

proc leaves_below {inst} {
    if {[regexp {^gate\d+_leaf_} [$inst getName]]} {
        return [list [$inst getName]]
    }
    set names {}
    foreach sink [clock_fanout $inst] {
        lappend names {*}[leaves_below $sink]
    }
    return $names
}

proc clock_driver {inst} {
    set driver [[[$inst findITerm [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet] getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# One sizing pass; returns the number of cells sized.
proc port_leaf_pass {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set smaller [dict create sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 \
        sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4]
    set larger [dict create sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 \
        sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 \
        sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4]
    set leaves [port_register_leaves]
    set median [port_register_median $leaves]
    set late_leaves {}
    set sized {}
    dict for {name arrivals} $leaves {
        if {![regexp {^gate\d+_leaf_} $name]} {
            continue
        }
        set leaf [$block findInst $name]
        set master [[$leaf getMaster] getName]
        set latest [tcl::mathfunc::max {*}$arrivals]
        if {$latest < $median - $::port_leaf_band && [dict exists $smaller $master]} {
            $leaf swapMaster [$db findMaster [dict get $smaller $master]]
            puts [format "port leaf %s early, %.3f ns, now %s" $name $latest [dict get $smaller $master]]
            lappend sized $name
        } elseif {[tcl::mathfunc::min {*}$arrivals] > $median + $::port_leaf_band} {
            lappend late_leaves $name
        }
    }
    foreach name $late_leaves {
        # The chain from the leaf up to its gate, and the highest link whose leaves are all late
        set chain [list [$block findInst $name]]
        while {![string match *dlclkp* [[[lindex $chain end] getMaster] getName]]} {
            set driver [clock_driver [lindex $chain end]]
            if {$driver eq "NULL"} {
                break
            }
            lappend chain $driver
        }
        set top 0
        for {set index 0} {$index < [llength $chain]} {incr index} {
            set all_late 1
            foreach below [leaves_below [lindex $chain $index]] {
                if {[lsearch -exact $late_leaves $below] < 0} {
                    set all_late 0
                }
            }
            if {!$all_late} {
                break
            }
            set top $index
        }
        for {set index $top} {$index >= 0} {incr index -1} {
            set cell [lindex $chain $index]
            set master [[$cell getMaster] getName]
            if {[lsearch -exact $sized [$cell getName]] >= 0} {
                break
            }
            if {[dict exists $larger $master]} {
                $cell swapMaster [$db findMaster [dict get $larger $master]]
                puts [format "port leaf %s late, %.3f ns: %s now %s" $name \
                    [tcl::mathfunc::min {*}[dict get $leaves $name]] [$cell getName] [dict get $larger $master]]
                lappend sized [$cell getName]
                break
            }
        }
    }
    return [llength $sized]
}
