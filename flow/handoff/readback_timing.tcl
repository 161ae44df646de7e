set level $::env(LEVEL)
set views $::env(VIEWS)
set corners [split [string trim $::env(CORNERS)]]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# LIBRARIES AND NETLIST
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit/sky130_fd_sc_hd__$corner.lib
    foreach lib [string map [list %CORNER% $corner] $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_verilog $views/$level.v
link_design $level

# PARASITICS
# Every driver of a net with a load must be annotated.
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
        incr missing
    }
}
puts "drivers without parasitics: $missing"

# CONSTRAINTS
# The reader only warns about a name that matches nothing, so its messages are kept and checked.
set sdc $views/$level.func.sdc
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
    error "$sdc: $result"
}
if {[regexp -line {^Warning.*} $messages line]} {
    error "$sdc: $line"
}

# SLACK
proc worst_path {side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
}

set lines {}
foreach corner $corners {
    lappend lines [format "%-14s setup %7.3f ns  hold %7.3f ns" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set setup [worst_slack -max]
set hold [worst_slack -min]
lappend lines [format "read back      setup %7.3f ns  hold %7.3f ns" $setup $hold]
lappend lines "worst setup path: [worst_path max]"
lappend lines "worst hold path: [worst_path min]"

# Figures of the level's sign-off run at the same corner and mode. The read-back must give them
# within the record's tolerance, 2% of the clock period.
set corner [lindex $corners 0]
set stream [open $::env(SIGNOFF_REPORT)]
set report [read $stream]
close $stream
set signed {}
foreach side {setup hold} {
    if {![regexp "\"${side}_slack_func_${corner}_ns\": *(-?\[0-9.eE+-\]+)" $report -> value]} {
        error "$::env(SIGNOFF_REPORT) gives no ${side}_slack_func_${corner}_ns"
    }
    lappend signed $value
}
lassign $signed signed_setup signed_hold
set tolerance [expr {0.02 * [get_property [get_clocks clk] period]}]
lappend lines [format "sign-off       setup %7.3f ns  hold %7.3f ns  (%s, tolerance %.3f ns)" $signed_setup $signed_hold \
    $::env(SIGNOFF_REPORT) $tolerance]
puts [join $lines \n]

set misses {}
if {$missing > 0} {
    lappend misses "$missing drivers without parasitics"
}
foreach {name value reference} [list setup $setup $signed_setup hold $hold $signed_hold] {
    if {abs($value - $reference) > $tolerance} {
        lappend misses [format "%s %.3f ns against %.3f ns" $name $value $reference]
    }
}
if {[llength $misses] > 0} {
    puts "FAIL: $level read-back: [join $misses {, }]"
    exit 1
}
set stream [open $views/readback_timing.txt w]
puts $stream [join $lines \n]
puts $stream "pass: within the record's tolerance of the sign-off run"
close $stream
puts "pass: $level read-back within the record's tolerance of the sign-off run"
