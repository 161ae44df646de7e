read_db $::env(ODB)
source flow/common/spares.tcl

# GROUPS
# One group at the middle of each cell of a 4 x 4 lattice over the core. The centres are not
# taken from spare_centres, whose count follows the placement, so the case always has 16 groups.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set centres {}
for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        lappend centres [list [expr {([$core xMin] + ($column + 0.5) * [$core dx] / 4.0) / $unit}] \
            [expr {([$core yMin] + ($row + 0.5) * [$core dy] / 4.0) / $unit}]]
    }
}
insert_spares $centres

# LEGALIZATION
detailed_placement
check_placement
fix_spares

write_db $::env(OUT)
