# BANK OUTPUT BUDGETS
# The bank is closed with 6.30 ns outside each bus output, counted from the
# mean clock arrival at its registers (constraints/am_bank.func.sdc), and the
# flat run holds every bank instance to it. The top's own runs time a path
# from a bank output with the bank's real delay, which comes earlier than that
# edge, so a top path can use more than its 6.30 ns and still pass: the
# returns of u_bank1 run through the parity tree into the enable of the
# candidate's bitmap gate, whose clock stands about 1.5 ns before the banks'
# registers, and used 6.44 ns outside the bank (project_checks_09).
# Here each bank output is given the arrival that its budget allows, the late
# arrival at the bank's clock pin plus the required time that the bank's own
# run writes for that port (am_bank_port_budget.tsv), and the top's paths from
# it are repaired against that edge. The assigned arrivals hold for the repair
# alone and are removed after it (budget_clear).

set bank_budget [read_port_table $::env(BANK_PORT_BUDGET) 1]

# Late arrival of a rise or a fall at a pin at the slow corner, in ns, or ""
proc budget_arrival {pin} {
    set worst ""
    foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
        if {$path ne "NULL"} {
            set arrival [expr {[$path arrival] * 1e9}]
            set worst [expr {$worst eq "" ? $arrival : max($worst, $arrival)}]
        }
    }
    return $worst
}

# Bank output pins that drive a top net with loads, as {pin clock_pin target}
proc budget_pins {} {
    global block bank_budget
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "am_bank"} {
            continue
        }
        set clock_pin [get_pins [$inst getName]/clk]
        set base [clock_arrival $clock_pin]
        if {$base eq ""} {
            error "no clock arrival at [$inst getName]/clk"
        }
        foreach iterm [$inst getITerms] {
            set port [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || ![dict exists $bank_budget $port]} {
                continue
            }
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                continue
            }
            lappend found [list [sta_pin $iterm] $clock_pin [expr {$base + [lindex [dict get $bank_budget $port] 0]}]]
        }
    }
    if {$found eq ""} {
        error "no bank output with a budget"
    }
    return $found
}

# The budgets hold at the slow corner. The derates scale an assigned delay
# like any other, so each pin is set twice: once with the plain difference,
# and once more scaled by what the first setting gave.
proc budget_assign {pins} {
    set scene [lsearch -inline -glob $::corners ss_*]
    set delays {}
    foreach row $pins {
        lassign $row pin clock_pin target
        set delay [expr {$target - [clock_arrival $clock_pin]}]
        set_assigned_delay -cell -max -scene $scene -from $clock_pin -to $pin $delay
        lappend delays $delay
    }
    sta::find_timing_cmd 0
    foreach row $pins delay $delays {
        lassign $row pin clock_pin target
        set base [clock_arrival $clock_pin]
        set given [expr {[budget_arrival $pin] - $base}]
        set_assigned_delay -cell -max -scene $scene -from $clock_pin -to $pin [expr {$delay * ($target - $base) / $given}]
    }
    sta::find_timing_cmd 0
}

# Worst slack of the paths from the budgeted pins in ns, with its pin
proc budget_worst {pins} {
    set worst {1e9 ""}
    foreach row $pins {
        set pin [lindex $row 0]
        set slack [get_property $pin slack_max]
        if {$slack < [lindex $worst 0]} {
            set worst [list $slack $pin]
        }
    }
    return $worst
}

proc budget_report {pins label} {
    budget_assign $pins
    lassign [budget_worst $pins] slack pin
    set error 0.0
    foreach row $pins {
        lassign $row assigned clock_pin target
        set error [expr {max($error, abs([budget_arrival $assigned] - $target))}]
    }
    puts [format "bank outputs at their budget edge %s: worst slack %.3f ns at %s (assigned within %.4f ns)" \
        $label $slack [get_full_name $pin] $error]
    report_checks -path_delay max -through $pin -digits 3
    return $slack
}

proc budget_clear {} {
    sta::remove_delay_slew_annotations
    sta::find_timing_cmd 0
}
