source flow/common/setup.tcl
source flow/kempten_am/corners.tcl
source flow/common/reports.tcl
source flow/kempten_am/timing_summary.tcl
source flow/common/clock_edits.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/3_place.odb
source flow/common/design.tcl
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts every macro on one tree of its own and clocks the SRAMs
# well before the registers that feed them. A clock pin whose gate also clocks
# registers is taken off here and joined to that gate's subtree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach name {clk0 clk1} {
        set iterm [$inst findITerm $name]
        set net [$iterm getNet]
        set registers 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [string match sky130_fd_sc_hd__*df* [[[$load getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend sram_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}

# BANK CLOCK PINS
# The banks' clock pins are taken off here and driven by a branch of their own
# from the root (BALANCE AGAINST THE BANKS below).
set bank_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "am_bank"} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {[[$iterm getNet] getName] ne "clk"} {
        error "[$inst getName]/clk is not on clk"
    }
    $iterm disconnect
    lappend bank_clock_pins $iterm
}
if {[llength $bank_clock_pins] != 4} {
    error "expected four bank clock pins, found [llength $bank_clock_pins]"
}

# ROOT GATES
# The top's clock gates stand on clk itself, in one block beside the register
# branch's root at the pin, and each gets a subtree of its own, so a gate that
# is closed stops its whole subtree. The gates' clock pins are taken off clk
# while the builder runs, so that its tree of the free registers does not take
# them as leaves, and join the root once the tree is built.
set dbu [$block getDbUnitsPerMicron]
set clk_net [$block findNet clk]
set root_gates {}
set gate_clock_pins {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    lappend root_gates $inst
    lappend gate_clock_pins $iterm
}

set pin_x [expr {double([[[$block findBTerm clk] getBBox] xMin]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
puts [format "root gates: %d, gate block at %.1f um" [llength $root_gates] $pin_x]
set columns 8
set index 0
set gate_slots [dict create]
foreach gate $root_gates {
    $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    $gate setLocation [expr {round(($pin_x + (($index % $columns) - ($columns - 1) / 2.0) * 20.0) * $dbu)}] \
        [expr {round(($core_bottom + 21.76 + ($index / $columns) * 10.88) * $dbu)}]
    $gate setPlacementStatus PLACED
    dict set gate_slots [$gate getName] [$gate getLocation]
    incr index
}
detailed_placement
foreach iterm $gate_clock_pins {
    $iterm disconnect
}
set tree_nets [list clk]
foreach gate $root_gates {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}

# REGIONAL TAPS
# The builder roots a subtree at the centre of its sinks, and a group whose
# registers and SRAMs stand from the west maps to the east macros got a tree
# that wandered over the bank block (6.4 ns at ss after routing). Each root
# net here, the free registers on clk and each gate's output, has its sinks
# cut by a 6 x 3 lattice of regions over the core. Every region gets a tap
# buffer at the centre of its sinks, fed by a trunk of clkbuf_16 from the
# root. The builder makes a tree below each tap only.
proc region_of {x y} {
    global block dbu
    set core [$block getCoreArea]
    set column [expr {min(5, max(0, int(($x * $dbu - [$core xMin]) * 6 / [$core dx])))}]
    set row [expr {min(2, max(0, int(($y * $dbu - [$core yMin]) * 3 / [$core dy])))}]
    return [expr {$row * 6 + $column}]
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - 10}] [expr {[$box yMin] / double($dbu) - 10}] \
            [expr {[$box xMax] / double($dbu) + 10}] [expr {[$box yMax] / double($dbu) + 10}]]
    }
}

# Points every 20 um of a path that fall on a macro grown by 10 um
proc blocked_samples {corners} {
    set count 0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set steps [expr {max(1, int((abs($x1 - $x0) + abs($y1 - $y0)) / 20.0))}]
        for {set step 0} {$step <= $steps} {incr step} {
            set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
            set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
            foreach box $::macro_boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                    incr count
                    break
                }
            }
        }
    }
    return $count
}

# Nearest x to the given one whose column from y0 to y1 is clear of macros
proc clear_column {x y0 y1} {
    global block dbu
    set core [$block getCoreArea]
    for {set offset 0} {$offset <= 1500} {incr offset 10} {
        foreach candidate [list [expr {$x + $offset}] [expr {$x - $offset}]] {
            if {$candidate > [$core xMin] / double($dbu) + 5 && $candidate < [$core xMax] / double($dbu) - 5
                    && [blocked_samples [list [list $candidate $y0] [list $candidate $y1]]] == 0} {
                return $candidate
            }
        }
    }
    return $x
}

# A trunk runs along the start's row to a clear column, up or down it, and
# along the tap's row, or up or down a clear column near the start and then
# along the tap's row, whichever crosses fewer macros, then the shorter.
proc trunk_path {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set column [clear_column $x1 $y0 $y1]
    set first [list $from [list $column $y0] [list $column $y1] $to]
    set column [clear_column $x0 $y0 $y1]
    set second [list $from [list $column $y0] [list $column $y1] $to]
    set best {}
    foreach path [list $first $second] {
        set length 0.0
        foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
            set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        }
        set key [list [blocked_samples $path] $length]
        if {$best eq "" || [lindex $key 0] < [lindex $best 0 0]
                || ([lindex $key 0] == [lindex $best 0 0] && $length < [lindex $best 0 1])} {
            set best [list $key $path]
        }
    }
    return [list [lindex $best 0 1] [lindex $best 1]]
}

# The point at a distance along a path of corners
proc point_along {corners distance} {
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
        set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        if {$distance <= $leg || $b eq [lindex $corners end]} {
            set fraction [expr {$leg > 0 ? min(1.0, $distance / $leg) : 0.0}]
            return [list [expr {[lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $fraction}] \
                [expr {[lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $fraction}]]
        }
        set distance [expr {$distance - $leg}]
    }
}

# A stage in front of one load pin, returned as {instance x y}
proc trunk_stage {load x y} {
    global trunk_stages
    lassign [outside_macros $x $y] x y
    set name clock_trunk_$trunk_stages
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets -of_objects $load] -load_pins [list $load] \
        -location [list $x $y] -buffer_name $name -net_name $name
    incr trunk_stages
    set inst [[[[sta::sta_to_db_pin $load] getNet] getFirstOutput] getInst]
    return [list $inst $x $y]
}

set clock_pin_x [expr {double([[[$block findBTerm clk] getBBox] xMin]) / $dbu}]
set tap_index 0
set trunk_stages 0
set trunk_spacing 1000.0
set builder_nets [list ring_clk]
set taps {}
foreach root_name $tree_nets {
    set net [$block findNet $root_name]
    if {$root_name eq "clk"} {
        set root [list $clock_pin_x [expr {$core_bottom + 21.76}]]
    } else {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set root [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set regions [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set region [region_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            dict lappend regions $region [sta_pin $iterm]
        }
    }
    if {[dict size $regions] == 0} {
        continue
    }

    # One tap for each region, all on a head beside the root
    set root_taps {}
    foreach region [lsort -integer [dict keys $regions]] {
        set pins [by_name [dict get $regions $region]]
        lassign [outside_macros {*}[pins_centre $pins]] tap_x tap_y
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [sta_net $net] -load_pins $pins \
            -location [list $tap_x $tap_y] -buffer_name clock_tap_$tap_index -net_name clock_tap_$tap_index
        set tap_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
        lappend builder_nets [$tap_net getName]
        lappend taps [$tap_net getFirstOutput]
        lassign $root root_x root_y
        lappend root_taps [list [[$tap_net getFirstOutput] getInst] $tap_x $tap_y \
            [expr {abs($tap_x - $root_x) + abs($tap_y - $root_y)}] $region [llength $pins]]
        incr tap_index
    }
    set head [trunk_stage [sta_pin [[lindex $root_taps 0 0] findITerm A]] [expr {[lindex $root 0] + 10.0}] [lindex $root 1]]
    foreach item [lrange $root_taps 1 end] {
        set input [[lindex $item 0] findITerm A]
        $input disconnect
        $input connect [[[lindex $head 0] findITerm X] getNet]
    }

    # Farthest tap first. Each starts from the stage of this root's trunk that
    # gives it the shortest path from the root, and of those within 50 um of
    # the shortest, from the one farthest along the trunk. A stage drives one
    # long wire: where the stage chosen has one, a second buffer beside it, on
    # the same input, takes the new one (two such wires from one stage gave
    # a 0.57 ns edge at ss).
    set stages [list [concat $head 0.0 0]]
    foreach item [lsort -real -decreasing -index 3 $root_taps] {
        lassign $item tap tap_x tap_y distance region sinks
        set best {}
        foreach stage $stages {
            lassign $stage inst x y along
            set total [expr {$along + abs($x - $tap_x) + abs($y - $tap_y)}]
            if {$best eq "" || $total < [lindex $best 0] - 50.0
                    || ($total <= [lindex $best 0] + 50.0 && $along > [lindex $best 1 3])} {
                set best [list [expr {$best eq "" ? $total : min($total, [lindex $best 0])}] $stage]
            }
        }
        set from [lindex $best 1]
        set index [lsearch -exact $stages $from]
        if {[lindex $from 4] >= 1} {
            lassign $from inst x y along
            set name clock_trunk_$trunk_stages
            set sibling [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
            $sibling setLocation [expr {round(($x + 10.0) * $dbu)}] [expr {round($y * $dbu)}]
            $sibling setPlacementStatus PLACED
            [$sibling findITerm A] connect [[$inst findITerm A] getNet]
            set sibling_net [odb::dbNet_create $block ${name}_net]
            $sibling_net setSigType CLOCK
            [$sibling findITerm X] connect $sibling_net
            incr trunk_stages
            set from [list $sibling [expr {$x + 10.0}] $y $along 0]
            lappend stages $from
            set index [expr {[llength $stages] - 1}]
        }
        lset stages $index 4 [expr {[lindex $stages $index 4] + 1}]
        set input [$tap findITerm A]
        $input disconnect
        $input connect [[[lindex $from 0] findITerm X] getNet]
        lassign [trunk_path [lrange $from 1 2] [list $tap_x $tap_y]] length path
        set count [expr {int(ceil($length / $trunk_spacing))}]
        set load [sta_pin $input]
        set new_stages {}
        for {set stage [expr {$count - 1}]} {$stage >= 1} {incr stage -1} {
            set along [expr {$length * $stage / $count}]
            set made [trunk_stage $load {*}[point_along $path $along]]
            lappend new_stages [concat $made [expr {[lindex $from 3] + $along}] 1]
            set load [sta_pin [[lindex $made 0] findITerm A]]
        }
        lappend stages {*}$new_stages
        puts [format "tap %s in region %d at (%.1f %.1f): %d sinks of %s, %d new stages from %s" \
            [$tap getName] $region $tap_x $tap_y $sinks $root_name [llength $new_stages] [[lindex $from 0] getName]]
    }
}
puts "regional taps: $tap_index, trunk stages: $trunk_stages"

# CLOCK TREES
# The builder skips a net driven by a cell of its buffer list, so the taps are
# buf_16 while it runs and clkbuf_16, which fits in their place, after it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# The builder's dummy loads, 102 cells on the first routed top, toggle every
# cycle and took part of the idle clock power, so they are not used.
clock_tree_synthesis -clk_nets [join $builder_nets] -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -dont_use_dummy_load -distance_between_buffers 400
foreach iterm $taps {
    replace_cell [get_cells [string map {[ \[ ] \]} [[$iterm getInst] getName]]] sky130_fd_sc_hd__clkbuf_16
}
estimate_parasitics -placement

# PIN BUFFERS
# Both clock pins stand on the south edge, far from the roots that the builder
# places at the centre of their sinks. A strong buffer at each pin drives that
# wire, since the port's own driver (buf_2) would give it a slew of over 1 ns.
# It goes in after the tree, because the builder skips a net that already
# drives a clock buffer.
set core_bottom [[$block getCoreArea] yMin]
foreach port {clk ring_clk} {
    set pin [[$block findBTerm $port] getBBox]
    set x [expr {double([$pin xMin]) / $dbu}]
    set y [expr {double($core_bottom) / $dbu + 2.72}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $port -location [list $x $y] \
        -buffer_name ${port}_pin_buffer -net_name ${port}_pin
}

# ROOTS OF THE TWO BRANCHES
# The pin buffer drives the top's roots beside it, which drive the gates and
# the free trunk. The banks' root stands at the centre of the four bank
# clock pins, which face the crossing of the bank block's channels, and drives
# them in a star of four equal arms.
proc pin_net {port} {
    global block
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    error "no pin buffer on $port"
}
set trunk [pin_net clk]
foreach iterm $gate_clock_pins {
    $iterm connect $trunk
}
# The gates and trunk heads in the block share the top's root in groups of at
# most nine by place: one root for all 26 gave their clock pins up to 0.19 ns
# of slew at tt on the placement estimate, against the 0.15 ns limit.
set top_loads {}
foreach iterm [$trunk getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [pin_location [sta_pin $iterm] $dbu] x y
        lappend top_loads [list [sta_pin $iterm] $x $y]
    }
}
set top_loads [lsort -real -index 1 [lsort -index 0 -command {apply {{a b} {
    string compare [get_full_name $a] [get_full_name $b]}}} $top_loads]]
set root_count [expr {int(ceil([llength $top_loads] / 9.0))}]
set root_y [expr {double($core_bottom) / $dbu + 5.44}]
for {set index 0} {$index < $root_count} {incr index} {
    set group [lrange $top_loads [expr {$index * [llength $top_loads] / $root_count}] \
        [expr {($index + 1) * [llength $top_loads] / $root_count - 1}]]
    set root_x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [sta_net $trunk] -load_pins [lmap item $group {lindex $item 0}] \
        -location [list $root_x $root_y] -buffer_name top_clock_root_$index -net_name top_clock_$index
}
set sum_x 0.0
set sum_y 0.0
foreach iterm $bank_clock_pins {
    $iterm connect $trunk
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set bank_centre [list [expr {$sum_x / 4}] [expr {$sum_y / 4}]]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [sta_net $trunk] \
    -load_pins [lmap iterm $bank_clock_pins {sta_pin $iterm}] \
    -location $bank_centre -buffer_name bank_clock_root -net_name bank_clock
puts [format "bank clock root at %.1f %.1f um" {*}$bank_centre]

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the nearest leaf net of its own gate's subtree that
# clocks registers directly, never a net that also drives clock buffers, where
# an SRAM was clocked 0.6 ns before the registers.
proc subtree_net {net} {
    global tree_nets
    while {[$net getName] ni $tree_nets} {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
            return ""
        }
        set input [[$output getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return [$net getName]
}

set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]
        && [$net getName] ni $tree_nets} {
        continue
    }
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sky130_fd_sc_hd__*df* $master]} {
            lappend registers [[$iterm getInst] getLocation]
        } elseif {[string match sky130_fd_sc_hd__clk* $master]} {
            incr buffers
        }
    }
    set root [subtree_net $net]
    if {[llength $registers] == 0 || $buffers > 0 || $root eq ""} {
        continue
    }
    dict lappend leaves $root [list $net $registers]
}
puts "register leaves: [join [lmap {root items} $leaves {format "%s %d" $root [llength $items]}] {, }]"

# The distance counts to the nearest register of a leaf, not to its buffer,
# so that the SRAM adds a short stub to a leaf that is already there. A stub
# of several hundred microns slowed the clock edge at every register of its
# leaf beyond the 150 ps limit.
foreach item $sram_clock_pins {
    lassign $item iterm root
    if {![dict exists $leaves $root]} {
        error "no register leaf below $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance inf
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net registers
        foreach location $registers {
            lassign $location x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    # A group's registers can stand far from its SRAMs. A pin more than 150 um
    # from the nearest register gets a leaf buffer of its own beside it, fed
    # from the net above that register's leaf, so that it keeps the leaves'
    # stage count without a long stub on a leaf net.
    set distance [expr {$best_distance / double($dbu)}]
    set leaf_input [[[$best getFirstOutput] getInst] findITerm A]
    if {$distance > 150 && $leaf_input ne "NULL"} {
        set above [$leaf_input getNet]
        $iterm connect $above
        set location [outside_macros [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [sta_net $above] -load_pins [list [sta_pin $iterm]] \
            -location $location -buffer_name sram_clock_leaf -net_name sram_clock_leaf
        set best $above
    } else {
        $iterm connect $best
    }
    puts [format "%s/%s on %s, %.1f um from its nearest register" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] $distance]
}

# LONG CLOCK NETS
# Around the macros the builder can leave a buffer far from its loads: on the
# first tree without the banks, one level buffer at x = 866 um drove leaves up
# to 1.4 mm east of it, and the global routes gave those leaves a 0.99 ns edge
# at ss and the latest registers of the top. Every clock net of the builder and
# of the gate block whose driver and loads span more than 700 um in x plus y
# has its loads grouped within 400 um of each other. A group gets a clkbuf_16
# at its load nearest the group's centre, or halfway to it where it stands
# more than 600 um from the driver, since the wire to it stays long whatever
# stands at its end (one level buffer drove a leaf 1.2 mm away, which an ECO
# could not mend: top_signoff_07; the first buffers beside the gates drove
# groups 1.1 mm away around the bank block). A second pass cuts the nets of
# the new buffers again, before the branches are balanced.
set long_index 0
for {set pass 0} {$pass < 2} {incr pass} {
    set long_candidates {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set name [[$driver getInst] getName]
        if {$pass == 0 && ([string match clkbuf_* $name] || [string match clock_tap_* $name] || [$net getName] in $tree_nets)
            || $pass == 1 && [string match cts_clock_trunk_* $name]} {
            lappend long_candidates $net
        }
    }
    foreach net $long_candidates {
        set loads [get_pins -of_objects [sta_net $net] -filter "direction == input"]
        set driver_pin [get_pins -of_objects [sta_net $net] -filter "direction == output"]
        lassign [pin_location $driver_pin $dbu] driver_x driver_y
        set xs [list $driver_x]
        set ys [list $driver_y]
        foreach pin $loads {
            lassign [pin_location $pin $dbu] x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span <= 700} {
            continue
        }
        foreach group [pin_groups $loads 400.0] {
            lassign $group members location
            lassign $location x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > 600} {
                set location [outside_macros [expr {($x + $driver_x) / 2.0}] [expr {($y + $driver_y) / 2.0}]]
            } elseif {[llength $members] < 2} {
                continue
            }
            puts [format "long clock net %s (%.0f um): %d loads, buffer at (%.1f %.1f)" [$net getName] $span [llength $members] {*}$location]
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [sta_net $net] -load_pins $members -location $location \
                -buffer_name cts_clock_trunk_$long_index -net_name cts_clock_trunk_$long_index
            incr long_index
        }
    }
}
puts "long clock nets: $long_index buffers"

# REGISTER BRANCH BALANCE
# The builder balances each gate's subtree on its own, and the subtrees differ
# by the spread of their registers: a group near the block reaches them 2 ns
# before the configuration group reaches the far west. A branch is the
# registers and SRAM clock pins behind one gate, or those of one free leaf.
# Every branch whose mean stands more than 0.15 ns before the median arrival
# of all of them gets one clkbuf_1 stage a round, below its gate (in front of
# its subtree, where it stops with the gate) or in front of a free leaf's
# buffer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

proc bank_tree_latency {} {
    set stream [open $::env(BANK_VIEW)_ss_100C_1v60.lib]
    set text [read $stream]
    close $stream
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(.(\[0-9.\]+)" $text -> value]} {
            error "no $type in the bank view"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}


set branch_stages 0
for {set round 0} {$round < 14} {incr round} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock == 1"] {
        if {[string match sky130_fd_sc_hd__* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    lappend pins {*}[get_pins -quiet {*.u_macro/clk0 *.u_macro/clk1}]
    lassign [register_branches $pins] branches branch_pins
    set arrivals [lsort -real [concat {*}[dict values $branches]]]
    set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set early {}
    dict for {head values} $branches {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$mean < $target - 0.15} {
            lappend early $head
        }
    }
    puts [format "branch balance: registers %.3f to %.3f ns, target %.3f ns, %d of %d branches early" \
        [lindex $arrivals 0] [lindex $arrivals end] $target [llength $early] [dict size $branches]]
    if {[llength $early] == 0} {
        break
    }
    foreach head $early {
        set gate [$block findInst $head]
        if {$gate ne "NULL" && $gate in $root_gates} {
            # Below a gate the stage drives the subtree's long first wires.
            set pins [get_pins -of_objects [sta_net [[$gate findITerm GCLK] getNet]] -filter "direction == input"]
            insert_stage $pins branch_stage_$branch_stages sky130_fd_sc_hd__clkbuf_4 $gate
        } else {
            insert_stage [dict get $branch_pins $head] branch_stage_$branch_stages
        }
        incr branch_stages
    }
    estimate_parasitics -placement
    report_worst_slack -max
}
puts "branch balance: $branch_stages stages"

# BALANCE AGAINST THE BANKS
# The top's port registers (those that drive a bank input or take a bank
# output) must stand within 0.2 ns of the banks' port registers, which the
# bank's view puts midway between its minimum and maximum clock tree paths
# after the bank's clock pin. The two branches differ in depth, so the shorter
# one gets clkbuf_1 stages in front of its root, beside it, one at a time
# while it stands more than 0.1 ns early. A stage there drives only the next
# one, so it costs little power, and it tracks the tree's clkbuf cells over
# the corners.
set bank_latency [bank_tree_latency]
set bank_pins [get_pins u_bank*/clk]
# Cells are kept as objects: a name with a bus index read back by get_cells is
# a pattern, and matches nothing.
set port_registers [dict create]
foreach pin [get_pins -of_objects [get_cells u_bank*] -filter "direction == input"] {
    if {[get_full_name $pin] in [lmap clock_pin $bank_pins {get_full_name $clock_pin}]} {
        continue
    }
    foreach cell [get_fanin -to $pin -startpoints_only -only_cells] {
        dict set port_registers [get_full_name $cell] $cell
    }
}
foreach pin [get_pins -of_objects [get_cells u_bank*] -filter "direction == output"] {
    foreach cell [get_fanout -from $pin -endpoints_only -only_cells] {
        dict set port_registers [get_full_name $cell] $cell
    }
}
set port_clock_pins {}
dict for {name cell} $port_registers {
    if {[string match u_bank* $name] || ![string match sky130_fd_sc_hd__*df* [get_property $cell ref_name]]} {
        continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pin] == 1 && [clock_arrival $clock_pin] ne ""} {
        lappend port_clock_pins $clock_pin
    }
}
puts "top port registers: [llength $port_clock_pins]"

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set stages 0
for {set round 0} {$round < 30} {incr round} {
    set target [expr {[mean_arrival $bank_pins] + $bank_latency}]
    set arrivals [lsort -real [lmap pin $port_clock_pins {clock_arrival $pin}]]
    set mean [mean_arrival $port_clock_pins]
    puts [format "balance: top port registers %.3f to %.3f ns, mean %.3f ns, banks' port registers %.3f ns" \
        [lindex $arrivals 0] [lindex $arrivals end] $mean $target]
    if {abs($mean - $target) <= 0.1} {
        break
    }
    set roots [get_cells [expr {$mean < $target ? "top_clock_root*" : "bank_clock_root*"}]]
    set input [get_pins -of_objects $roots -filter "direction == input"]
    lassign [[$block findInst [get_full_name [lindex $roots 0]]] getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -net [get_nets -of_objects [lindex $input 0]] -load_pins $input \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.72 * (1 + $stages % 8)}]] \
        -buffer_name clock_balance_$stages -net_name clock_balance_$stages
    # The stage takes the size that brings the two nearest: a clkbuf_1 in
    # front of the top's three roots moved them 0.89 ns for a gap of 0.44 ns.
    set stage [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $input 0]] -filter "direction == output"]]
    set best {}
    foreach size {1 2 4 8 16} {
        replace_cell $stage sky130_fd_sc_hd__clkbuf_$size
        estimate_parasitics -placement
        sta::find_timing_cmd 0
        set gap [expr {abs([mean_arrival $port_clock_pins] - [mean_arrival $bank_pins] - $bank_latency)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $size]
        }
    }
    replace_cell $stage sky130_fd_sc_hd__clkbuf_[lindex $best 1]
    puts "balance: one clkbuf_[lindex $best 1] in front of [join [lmap root $roots {get_full_name $root}]]"
    incr stages
    estimate_parasitics -placement
    report_worst_slack -max
}
puts "balance: $stages stages"

# CONSTRAINTS AFTER THE TREE
# Port budgets are read again, now against the mean arrival of the built tree.
set ::clock_tree_built 1
source flow/common/design.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clocks $reports/4_cts_clocks.txt
file delete $clocks
foreach corner $corners {
    save_report $clocks "report_clock_latency -scenes $corner -include_internal_latency -digits 3"
}

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one, with margin
# left for the difference between the estimate and the extracted layout.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 0.05
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

# LEGALIZATION
detailed_placement
check_placement
write_db $level_dir/4_cts.odb

# REPORTS
estimate_parasitics -placement
set timing $reports/4_cts_timing.txt
file delete $timing
timing_summary $timing
foreach corner $corners {
    save_report $clocks "report_clock_latency -scenes $corner -include_internal_latency -digits 3"
    save_report $clocks "report_clock_skew -setup -scenes $corner -include_internal_latency -digits 3"
}

# Bank edges, where the top's registers meet the bank's own tree
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    save_report $timing "report_checks -path_delay min -corner ff_n40C_1v95 -to \[get_pins $bank/*\] -digits 3"
    save_report $timing "report_checks -path_delay min -corner ff_n40C_1v95 -from \[get_pins $bank/*\] -digits 3"
}
