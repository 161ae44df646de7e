# TOP REGISTERS AT THE BANK PINS, AGAINST THE BANKS' PORT REGISTERS
# The plan holds a top register on the other side of a bank pin within 0.2 ns
# of the bank's port registers behind that pin (the flat run's port skew).
# Their clocks are known only on the routed and extracted layout after the
# first round's clock edits: in the release run the hit bus registers stood
# up to 0.97 ns after the banks' (project_checks_08), since the clock leaves
# and long-net buffers that come after the first balance each added a stage.
#
# Each register gets the window of the bank registers it meets: the clock
# arrival at the bank's clock pin plus the bank's own latency behind the pin
# (am_bank_port_latency.tsv, written from the routed bank). Its deviation is
# its distance to the farther end of that window. Every arrival is taken at
# ss midway between early and late, as the flat run takes it, and the bank's
# table gives the late latency, so it is divided by the late derate. Every
# register that the flat run pairs with a bank register is measured, the
# top's port registers too, though only the others are moved here.
#
# A unit is either a clock
# cell whose registers below are all such registers (moved as a whole, gates
# included, since a gate's clock input carries the free clock) or the
# registers of one leaf net within 150 um of each other. A unit over the
# window tries its own net and the nets above it, up to five buffer stages
# and never past a gate, each through a new clkbuf_1, _2, _4 or _8, and keeps
# the trial with the smallest worst deviation whose clock pins stay within
# 0.17 ns of slew, and the new buffers' pins within 0.5 ns, as the timer
# measures it on this extracted layout with the new wire's capacitance
# estimated. A direct move onto a net above would hang
# an unrouted wire of unknown length on that net's driver, a gate among them,
# so every move goes through a buffer. The flat run judges the routed result.
#
# Needs: block, dbu, bank_pairs (register clock pin -> {bank instance, pin}),
# top_port_registers (dict of the top's port registers, left to the first
# balance), bank_window and mid_arrival (port_registers.tcl) and the
# procedures of clock_edits.tcl.

set balance_limit 0.17
set balance_gain 0.03
set balance_slew 0.170
# The new buffers' own pins, the tap net's edge at the first one among them,
# stay well inside the 0.75 ns limit at ss: in the first trials two of them
# came out at 0.77 ns once routed; the third round repairs what still goes over.
set balance_cell_slew 0.50
set balance_setup 0.10
set balance_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_16+sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_16+sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16+sky130_fd_sc_hd__clkbuf_16}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Database objects once each, in the order of their names
proc unique_by_name {objects} {
    set named [dict create]
    foreach object $objects {
        dict set named [expr {[string match *dbITerm* $object] ? [iterm_name $object] : [$object getName]}] $object
    }
    return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# Worst deviation of a list of register clock iterms, the mean signed offset
# from their windows' middles, and the sum of the deviations over the limit
proc deviation {iterms} {
    global windows balance_limit
    # Database edits reach the timer's graph at once, but its arrivals only
    # once timing is found again.
    sta::find_timing_cmd 0
    set worst 0.0
    set sum 0.0
    set excess 0.0
    foreach iterm $iterms {
        lassign [dict get $windows [iterm_name $iterm]] low high
        set arrival [mid_arrival [sta_pin $iterm]]
        set deviation [expr {max($arrival - $low, $high - $arrival)}]
        set worst [expr {max($worst, $deviation)}]
        set excess [expr {$excess + max(0.0, $deviation - $balance_limit)}]
        set sum [expr {$sum + $arrival - ($low + $high) / 2.0}]
    }
    return [list $worst [expr {$sum / [llength $iterms]}] $excess]
}

source flow/kempten_am/balance_procs.tcl

# Registers at bank pins below the driver of a net, which an edit that loads
# the net can move as well
proc registers_below_net {net} {
    global balance_registers
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
        return {}
    }
    return [lmap iterm [sinks_below [$driver getInst]] {
        if {![dict exists $balance_registers [iterm_name $iterm]]} continue
        set iterm
    }]
}

# Best edit for one unit: its input pins, and the registers at bank pins
# that it moves. Each trial is judged on those registers and on every
# register at a bank pin below the tap's driver, since the new load slows
# that driver too: by how much it cuts the sum of their deviations over the
# limit. The best trial is kept if it cuts that sum by balance_gain, and
# undone if setup then falls below balance_setup and below the setup that the
# layout had before it. A late register at a bank pin can be the cause of a
# setup miss, and its own move the cure: with the floor at balance_setup
# alone, a trial of the root-gated top undid the move of the two late
# threshold registers (setup -0.58 -> +0.057 ns) and with it, since setup
# then stayed negative, every later edit of the balance.
proc balance_unit {label pins registers} {
    global balance_limit balance_gain balance_cells balance_index balance_nets balance_slew balance_setup \
        balance_cell_slew
    lassign [deviation $registers] now offset
    if {$now <= $balance_limit} {
        return 0
    }
    set current [[lindex $pins 0] getNet]
    set best [list 0.0 $now "" "" {}]
    foreach tap [concat [list $current] [nets_above $current]] {
        if {[$tap getFirstOutput] eq "NULL"} {
            continue
        }
        set scope [unique_by_name [concat $registers [registers_below_net $tap]]]
        set base [lindex [deviation $scope] 2]
        foreach cell $balance_cells {
            set undo [apply_trial $pins $tap $cell eco_port_balance_$balance_index]
            set gain [expr {$base - [lindex [deviation $scope] 2]}]
            set worst [lindex [deviation $registers] 0]
            set slew [tcl::mathfunc::max {*}[lmap iterm $registers {get_property [sta_pin $iterm] slew_max}]]
            set cell_slew [tcl::mathfunc::max {*}[lmap {inst net} [lindex $undo 2] {
                tcl::mathfunc::max [get_property [get_pins [$inst getName]/A] slew_max] \
                    [get_property [get_pins [$inst getName]/X] slew_max]
            }]]
            undo_trial $undo
            if {$slew <= $balance_slew && $cell_slew <= $balance_cell_slew && ($gain > [lindex $best 0] + 1e-6
                    || (abs($gain - [lindex $best 0]) <= 1e-6 && $worst < [lindex $best 1]))} {
                set best [list $gain $worst $tap $cell $scope]
            }
        }
    }
    lassign $best gain worst tap cell scope
    if {$tap eq "" || $gain < $balance_gain} {
        puts [format "port balance %s: %d registers, %.3f ns off their window (mean offset %+.3f), no better tap" \
            $label [llength $registers] $now $offset]
        return 0
    }
    set floor [expr {min($balance_setup, [worst_slack -max])}]
    set undo [apply_trial $pins $tap $cell eco_port_balance_$balance_index]
    lassign [deviation $registers] worst after
    set setup [worst_slack -max]
    if {$setup < $floor} {
        undo_trial $undo
        puts [format "port balance %s: %s on %s undone, setup %.3f ns" $label $cell [$tap getName] $setup]
        return 0
    }
    puts [format "port balance %s: %d registers, %.3f -> %.3f ns off their window (mean offset %+.3f -> %+.3f),\
        %s on %s, %.3f ns less over the limit on %d registers" $label [llength $registers] $now $worst $offset $after \
        $cell [$tap getName] $gain [llength $scope]]
    lappend balance_nets $current $tap {*}[lmap {inst net} [lindex $undo 2] {set net}]
    incr balance_index
    return 1
}

# A gate drives its branch's long first wire with a weak output stage, which
# puts its registers late. A larger gate is tried first, on the same terms.
proc balance_gate_size {inst registers} {
    global balance_gain balance_setup
    set base [lindex [deviation $registers] 2]
    set original [$inst getMaster]
    set best [list 0.0 ""]
    foreach name {sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4} {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL" || $name eq [$original getName]} {
            continue
        }
        $inst swapMaster $master
        set gain [expr {$base - [lindex [deviation $registers] 2]}]
        $inst swapMaster $original
        if {$gain > [lindex $best 0]} {
            set best [list $gain $master]
        }
    }
    lassign $best gain master
    if {$master eq "" || $gain < $balance_gain} {
        return 0
    }
    set floor [expr {min($balance_setup, [worst_slack -max])}]
    $inst swapMaster $master
    set setup [worst_slack -max]
    if {$setup < $floor} {
        $inst swapMaster $original
        puts [format "port balance %s: %s undone, setup %.3f ns" [$inst getName] [$master getName] $setup]
        return 0
    }
    puts [format "port balance %s: now %s, %.3f ns less over the limit on %d registers" [$inst getName] \
        [$master getName] $gain [llength $registers]]
    return 1
}

# The session has just read new parasitics, and arrivals are found again.
sta::find_timing_cmd 0

# Windows of every register at the bank pins. The top's port registers are
# measured but not moved, since the first and last rounds hold them to the
# mean of the top's registers.
# The timer's names escape the brackets of bus bits; the database's don't.
set windows [dict create]
set measured_registers [dict create]
set balance_registers [dict create]
foreach name [lsort [dict keys $bank_pairs]] {
    set window [bank_window $name]
    if {$window eq ""} {
        continue
    }
    set iterm [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $name]]]
    dict set windows [iterm_name $iterm] $window
    dict set measured_registers [iterm_name $iterm] $iterm
    if {![dict exists $top_port_registers $name]} {
        dict set balance_registers [iterm_name $iterm] $iterm
    }
}
if {[dict size $measured_registers] == 0} {
    error "no register at a bank pin has a window"
}

# Worst register at the bank pins, as name and deviation, and the count over the limit
proc balance_summary {} {
    global measured_registers balance_limit
    set rows [lmap {name iterm} $measured_registers {list $name [lindex [deviation [list $iterm]] 0]}]
    set rows [lsort -real -decreasing -index 1 [lsort -index 0 $rows]]
    set over [llength [lmap row $rows {if {[lindex $row 1] <= $balance_limit} continue; set row}]]
    return [list {*}[lindex $rows 0] $over [llength $rows]]
}
set balance_index 0
set balance_nets {}
lassign [balance_summary] worst_name worst count total
puts [format "port balance: %d registers at bank pins (%d movable), worst %.3f ns off their window (%s), %d over %.2f ns" \
    $total [dict size $balance_registers] $worst $worst_name $count $balance_limit]

# Clock gates first. A gate whose registers at bank pins stand late on
# average moves its clock input up the free tree; its other registers move
# with it, and the setup check above guards their paths. A gate moves only
# where at least half of its registers stand at bank pins: moving the
# configuration gate for its three threshold registers moved 615 others and
# the mean of all registers with them, which left the top's own port
# registers 0.96 ns after that mean.
proc tree_cells {} {
    global block
    return [unique_by_name [lmap inst [$block getInsts] {
        if {![is_tree_cell $inst]} continue
        set inst
    }]]
}
set gates 0
foreach inst [tree_cells] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} {
        continue
    }
    set sinks [sinks_below $inst]
    set registers [lmap iterm $sinks {
        if {![dict exists $balance_registers [iterm_name $iterm]]} continue
        set iterm
    }]
    if {$registers eq "" || 2 * [llength $registers] < [llength $sinks]
        || [lindex [deviation $registers] 1] < 0.3} {
        continue
    }
    incr gates [balance_gate_size $inst $registers]
    incr gates [balance_unit [$inst getName] [list [tree_input $inst]] $registers]
}
puts "port balance: $gates gates moved"

# Then whole subtrees, from the top of the tree down: a tree cell whose
# sinks are all registers at bank pins, under a cell that has other sinks.
set pure [dict create]
foreach inst [tree_cells] {
    if {[[tree_input $inst] getNet] eq "NULL"} {
        continue
    }
    set sinks [sinks_below $inst]
    if {$sinks eq ""} {
        continue
    }
    set all 1
    foreach iterm $sinks {
        if {![dict exists $balance_registers [iterm_name $iterm]]} {
            set all 0
            break
        }
    }
    if {$all} {
        dict set pure [$inst getName] $sinks
    }
}
set subtrees 0
dict for {name sinks} $pure {
    set inst [$block findInst $name]
    set parent [[[tree_input $inst] getNet] getFirstOutput]
    if {$parent ne "NULL" && [dict exists $pure [[$parent getInst] getName]]} {
        continue
    }
    incr subtrees [balance_unit $name [list [tree_input $inst]] $sinks]
}
puts "port balance: $subtrees subtrees moved"

# Then the registers of each leaf that are still over, in two passes, since
# an edit can put another leaf on the same driver over the limit
set leaves 0
for {set pass 0} {$pass < 2} {incr pass} {
    set by_net [dict create]
    dict for {name iterm} $balance_registers {
        if {[lindex [deviation [list $iterm]] 0] > $balance_limit} {
            dict lappend by_net [[$iterm getNet] getName] [sta_pin $iterm]
        }
    }
    foreach net [lsort [dict keys $by_net]] {
        set pins [dict get $by_net $net]
        foreach group [pin_groups $pins 150.0] {
            set iterms [lmap pin [lindex $group 0] {sta::sta_to_db_pin $pin}]
            incr leaves [balance_unit "$net leaf" $iterms $iterms]
        }
    }
}
puts "port balance: $leaves register groups moved"
lassign [balance_summary] worst_name worst count total
puts [format "port balance: worst %.3f ns off the window after the edits (%s), %d over %.2f ns" \
    $worst $worst_name $count $balance_limit]
set balance_nets [unique_by_name $balance_nets]
# The estimated wire loads give way to the extracted parasitics once the new
# wires are routed.
foreach net $balance_nets {
    if {[string match eco_port_balance_* [$net getName]]} {
        set_load 0 [sta_net $net]
    }
}
