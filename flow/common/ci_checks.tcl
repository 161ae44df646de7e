source flow/common/setup.tcl
read_db $::env(ODB)
source flow/common/design.tcl
set block [ord::get_db_block]
set failures 0

# UNCONSTRAINED ENDPOINTS
tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}
if {[string trim $setup_messages] ne ""} {
    puts "FAIL  check_setup is not clean"
    incr failures
}

# MACROS
# Every macro is placed inside the core, on the manufacturing grid, and overlaps no other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        puts "FAIL  macro $name is not placed"
        incr failures
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL  macro $name leaves the core"
        incr failures
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        puts "FAIL  macro $name is off the manufacturing grid"
        incr failures
    }
    foreach other $macros {
        if {$other ne $inst && [$box overlaps [$other getBBox]] && [string compare $name [$other getName]] < 0} {
            puts "FAIL  macros $name and [$other getName] overlap"
            incr failures
        }
    }
}
puts "macros: [llength $macros]"

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each supply net's grid is whole.
# Cells are not yet legal at global placement, so the grid check leaves them out.
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies] > 0} {
    puts "FAIL  [llength $open_supplies] supply pins unconnected: [lrange $open_supplies 0 4]"
    incr failures
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
            puts "FAIL  grid of [$net getName]: $message"
            incr failures
        }
    }
}

if {$failures > 0} {
    puts "ci checks: $failures failed"
    exit 1
}
puts "ci checks: passed"
