# The base's placement is frozen, so a cell that was placed when the session started takes only a
# master that fits in its place: the same left edge, and the next cell of its row (fill removed)
# beyond the new right edge. keep_in_place records that state.

# The left edges of the placed cells of each row, keyed by the row's lower edge.
proc row_edges {block} {
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] $inst]
    }
    dict for {y cells} $rows {
        dict set rows $y [lsort -integer -index 0 $cells]
    }
    return $rows
}

proc keep_in_place {block} {
    global kept_cells kept_rows
    set kept_cells [cell_state $block]
    set kept_rows [row_edges $block]
}

proc fits_in_place {inst candidate} {
    global kept_cells kept_rows
    if {![dict exists $kept_cells [$inst getName]]} {
        return 1
    }
    set box [$inst getBBox]
    set right [expr {[$box xMin] + [[[ord::get_db] findMaster $candidate] getWidth]}]
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$box xMin] < [$row_box xMax]} {
            if {$right > [$row_box xMax]} {
                return 0
            }
        }
    }
    foreach cell [dict get $kept_rows [$box yMin]] {
        lassign $cell left other
        if {$other ne $inst && $left >= [$box xMin]} {
            return [expr {$right <= $left}]
        }
    }
    return 1
}

# The driver of each net over the slew limit is resized as in the base's route stages, and a kept
# cell whose new master does not fit in its place gets its own master back.
proc repair_slew_in_place {block label limit target} {
    set before [cell_state $block]
    resize_slow_drivers $label $limit $target
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        set master [lindex [dict get $before $name] 0]
        set resized [[$inst getMaster] getName]
        if {$resized ne $master && ![fits_in_place $inst $resized]} {
            replace_cell [sta::find_instance $name] $master
            puts "$label: slew: $name keeps $master, since $resized does not fit in its place"
        }
    }
}

# No kept cell may have moved. Fill and decap are placed anew.
proc check_kept {block label} {
    global kept_cells
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        if {[dict exists $kept_cells $name] && [lrange [dict get $kept_cells $name] 1 2] ne [$inst getLocation]} {
            puts "$label: cell $name of the base moved"
            incr moved
        }
    }
    if {$moved} {
        error "$label: $moved cells of the base moved"
    }
}
