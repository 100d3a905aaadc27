source flow/settings.tcl
source flow/route_common.tcl
source flow/slew_repair.tcl
source eco/settings.tcl
source eco/ports.tcl
set_thread_count $route_threads
read_db $eco_build/eco_routed.odb
read_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The shared routing procedures write their reports into the ECO's folder.
set build $eco_build

# PORT SETUP
# The ECO repairs its port paths on placement estimates, and its route of a moved port can take
# more than that margin. On the route's extraction, the cells on the worst path of the repaired
# ports are resized first (replace_cell, so the other nets keep their extracted wire) until those
# paths reach the setup margin; a step may not lower the design's worst slack. The base's placement
# is frozen, so a cell of the base takes only a master that fits in its place: the same left edge,
# and the next cell of its row (fill removed) beyond the new right edge.
set eco_setup_margin 15
set eco_setup_steps 40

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

proc fits_in_place {inst candidate} {
    global port_base port_rows
    if {![dict exists $port_base [$inst getName]]} {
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
    foreach cell [dict get $port_rows [$box yMin]] {
        lassign $cell left other
        if {$other ne $inst && $left >= [$box xMin]} {
            return [expr {$right <= $left}]
        }
    }
    return 1
}

proc repair_port_setup {block} {
    global eco_repair_ports port_base port_rows
    set port_base [cell_state $block]
    set port_rows [row_edges $block]
    report_port_slack extracted $eco_repair_ports
    resize_for_setup eco_hold port fits_in_place
    report_port_slack resized $eco_repair_ports
}

# SLEW
# The ECO's route can take a base net over the slew limit: on the layout of commit aa1e11a it
# left u_compare.merge_data_q[365]_reg/D at 253.5 ps. The driver of each net over the limit is
# resized as in the base's route_hold stage, to 90% of the limit, and a cell of the base whose new
# master does not fit in its place gets its own master back.
set slew_limit 250
set slew_target 0.9
proc repair_slew_in_place {block} {
    global slew_limit slew_target
    set before [cell_state $block]
    resize_slow_drivers eco_hold $slew_limit $slew_target
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        set master [lindex [dict get $before $name] 0]
        set resized [[$inst getMaster] getName]
        if {$resized ne $master && ![fits_in_place $inst $resized]} {
            replace_cell [sta::find_instance $name] $master
            puts "eco_hold: slew: $name keeps $master, since $resized does not fit in its place"
        }
    }
}

# HOLD
# The ECO's route shortens some paths that the base had mended, so the revision gets the base's
# hold target again, with the same setup room kept through each delay cell.
set hold_target 8
set base_state [cell_state $block]
add_hold_margin $block $eco_build/eco_route.spef $hold_target eco_hold {
    repair_port_setup $block
    repair_slew_in_place $block
}

# No cell of the base may have moved. Fill and decap are placed anew.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {[dict exists $base_state $name] && [lrange [dict get $base_state $name] 1 2] ne [$inst getLocation]} {
        puts "eco_hold: cell $name of the base moved"
        incr moved
    }
}
if {$moved} {
    error "eco_hold: $moved cells of the base moved"
}

global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog $eco_build/final.v
write_verilog -include_pwr_gnd $eco_build/final_pg.v

# REPORTS
extract_route $eco_build/final.spef
read_sdc constraints/teasel_cwe_func.sdc
report_port_slack routed $eco_repair_ports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
