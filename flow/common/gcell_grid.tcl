# ROUTING GRID
# The detailed router cuts its worker boxes on the lines of the gcell grid in
# the database. A met1 wire along a met1 pin is split on such a line, and
# where the piece inside the pin holds no access point the router stops with
# DRT-1231. No line of this grid crosses a signal pin. The x lines stand on
# the met2 tracks, half a site off the site edges, and every met1 pin has an
# access point on the first and last track that it covers. The y lines stand
# on every third row boundary from the first row, where only the rails run.
#
# The global router keeps its tiles of 15 met2 pitches. global_route and
# repair_antennas can write their own grid from the die origin, so the grid
# is written again before each detailed route and before the database is
# saved. The detailed router maps each guide onto the cells of this grid that
# it touches.

# x and y origin, x and y step in database units
proc gcell_grid_lines {} {
    set block [ord::get_db_block]
    set met2 [[ord::get_db_tech] findLayer met2]
    lassign [[$block findTrackGrid $met2] getGridX] first_track
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    return [list [expr {$first_track % [$met2 getPitch]}] [[$block getCoreArea] yMin] \
        [expr {15 * [$met2 getPitch]}] [expr {3 * $row_height}]]
}

# Tile origin for global_route, which moves only its guides
proc gcell_grid_origin {} {
    return [list [lindex [gcell_grid_lines] 0] 0]
}

proc match_gcell_grid {} {
    set block [ord::get_db_block]
    lassign [gcell_grid_lines] x y x_step y_step

    # Rows and pins against the y lines
    set core_y [[$block getCoreArea] yMin]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach row [$block getRows] {
        set row_y [lindex [$row getOrigin] 1]
        if {[[$row getSite] getHeight] != $row_height || ($row_y - $core_y) % $row_height != 0} {
            error "row [$row getName] at y $row_y is off the routing grid's row pitch"
        }
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    dict for {name master} $masters {
        if {![$master isCore]} {
            continue
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box yMax] / $row_height * $row_height >= [$box yMin]} {
                        error "$name/[$mterm getName] reaches a row boundary, where the routing grid runs"
                    }
                }
            }
        }
    }

    set grid [$block getGCellGrid]
    set die [$block getDieArea]
    $grid resetGrid
    $grid addGridPatternX $x [expr {([$die xMax] - $x) / $x_step}] $x_step
    $grid addGridPatternY $y [expr {([$die yMax] - $y) / $y_step}] $y_step
}
