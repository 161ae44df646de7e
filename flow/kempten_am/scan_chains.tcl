source flow/common/scan.tcl

# Top chains: 16 to 18 on clk, 19 on ring_clk. Bank chains 0 to 15 are wired in the RTL.
set chain_clocks {16 clk 17 clk 18 clk 19 ring_clk}
set chain_limit 1000

set chains_of [dict create]
foreach {chain clock} $chain_clocks {
    dict lappend chains_of $clock $chain
}

# CLOCK OF EACH SCAN FLOP
# The clock pin is traced back through clock gates and buffers to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "no clock port found for [[$iterm getInst] getName]"
}

set block [ord::get_db_block]
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        error "scan flop [$inst getName] is clocked by $clock"
    }
    dict lappend flops $clock $inst
}

# STITCHING
# Each clock's flops are cut into its chains by location. The chain list beside
# the database feeds the shift simulation, with the ring chain last.
set chain_lists {}
dict for {clock chains} $chains_of {
    set members [dict get $flops $clock]
    set per_chain [expr {([llength $members] + [llength $chains] - 1) / [llength $chains]}]
    if {$per_chain > $chain_limit} {
        error "$clock has [llength $members] scan flops, over $chain_limit in each of its [llength $chains] chains"
    }
    set ports {}
    foreach chain $chains {
        lappend ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    }
    set chain_list $::env(LEVEL_DIR)/scan_chains_$clock.txt
    stitch_scan_chains $ports $members $chain_list
    lappend chain_lists $chain_list
}
set stream [open $::env(LEVEL_DIR)/scan_chains.txt w]
foreach chain_list $chain_lists {
    set part [open $chain_list]
    puts -nonewline $stream [read $part]
    close $part
}
close $stream
