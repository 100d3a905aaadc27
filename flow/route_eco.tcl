source flow/settings.tcl
source flow/route_common.tcl
set_thread_count $route_threads
read_db $build/route.odb
read_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SETTINGS OF THIS STAGE
# The last misses are mended on the extraction of the finished route, which the timer reads as the
# sign-off command does. Only the nets of the changed cells are routed again, which moves their
# neighbours' figures by a few ps, and the margins cover that. A resized cell keeps its nets'
# extracted wires in the timer.
# Hold is mended to a small margin here, since the clock stage moves groups by tens of ps. The
# route_hold stage after it gives the block its hold margin.
set eco_hold_margin 4
set eco_setup_margin 8
# Resizing steps on the worst setup path, each one cell.
set eco_setup_steps 40
# Slew at every pin of a repaired net, as a share of the limit.
set eco_slew_target 0.85
# The buffer that takes a register's far loads, when a register drives the slow net.
set eco_slew_buffer BUFx4_ASAP7_75t_L

# PARASITICS
foreach corner {slow fast} {
    read_spef -corner $corner $build/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/teasel_cwe_func.sdc
# The resizer needs wire values to start, though the extracted wires time every net that it keeps.
source $platform/setRC.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]
puts "route_eco: extraction of the detailed route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

remove_fillers
set start [cell_state $block]

# SLEW
# The violators are read from the timer's own report. Any line that is not part of its table
# stops the stage, so that a changed format cannot pass as no violators.
proc slew_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line match pin]} {
            error "route_eco: unparsed line in the slew report: $line"
        }
        lappend pins $pin
    }
    return $pins
}

# A pin by the name that the timer's report prints. The brackets of a flat instance name are
# escaped, and those of a macro's bus pin are not, since the pin is a bit of the bus.
proc pin_by_name {name} {
    set slash [string last / $name]
    set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set pin_name [string range $name [expr {$slash + 1}] end]
    foreach candidate [list "$inst_name/$pin_name" "$inst_name/[string map {[ \\[ ] \\]} $pin_name]"] {
        set pin [get_pins -quiet $candidate]
        if {[llength $pin] == 1} {
            return $pin
        }
    }
    error "route_eco: no pin $name"
}

proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Whether every pin of the net lies at or under the target slew.
proc net_slew_met {net limit} {
    global eco_slew_target
    foreach pin [get_pins -of_objects $net] {
        if {[pin_slew $pin] > $eco_slew_target * $limit} {
            return 0
        }
    }
    return 1
}

set slew_limit 250
set slew_resized 0
set slew_buffered 0
set slew_left {}
set eco_net_index 0
set done_nets [dict create]
foreach name [slew_violators] {
    # The report prints names without the escapes that a pattern needs for its brackets.
    set net [get_nets -of_objects [pin_by_name $name]]
    set net_name [get_full_name $net]
    if {[dict exists $done_nets $net_name]} continue
    dict set done_nets $net_name 1
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        lappend slew_left $net_name
        continue
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    if {[sequential $inst]} {
        # A register keeps its master, whose clock wire stays: a buffer beside it takes the loads
        # that are over the target.
        set far {}
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            if {[pin_slew $pin] > $eco_slew_target * $slew_limit} {
                lappend far $pin
            }
        }
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $eco_slew_buffer -load_pins $far -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name route_eco_slew_${eco_net_index}_ -net_name route_eco_slew_${eco_net_index}_net_
        incr eco_net_index
        incr slew_buffered
        continue
    }
    # Any other driver is resized to the smallest member of its family that brings every pin of
    # the net to the target, on the net's extracted wire.
    set original [[$inst getMaster] getName]
    set original_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    set met 0
    foreach candidate [family [$inst getMaster]] {
        set master [[ord::get_db] findMaster $candidate]
        if {[$master getWidth] * [$master getHeight] <= $original_area} continue
        replace_cell $cell $candidate
        if {[net_slew_met $net $slew_limit]} {
            set met 1
            break
        }
    }
    if {$met} {
        puts "route_eco: [get_full_name $cell] $original -> [[$inst getMaster] getName] for slew on $net_name"
        incr slew_resized
    } else {
        replace_cell $cell $original
        lappend slew_left $net_name
    }
}
puts "route_eco: slew: $slew_resized drivers resized, $slew_buffered register outputs buffered, [llength $slew_left] nets left ($slew_left)"

# SETUP
set setup_steps [resize_for_setup route_eco]
puts "route_eco: after resizing for slew and setup ($setup_steps setup steps)"
report_worst_slack -max
report_worst_slack -min

# HOLD
mend_hold $eco_hold_margin route_eco

# CHANGED CELLS
set changed [legalize_changed $block $start]
puts "route_eco: [llength $changed] cells added or resized"
report_delay_cell_distance $block route_eco_hold_* route_eco

# REROUTE
route_changed $block $changed route_eco
write_db $build/route_eco.odb

# REPORTS
extract_route $build/route_eco.spef
read_sdc constraints/teasel_cwe_func.sdc
unset_case_analysis [get_ports $scan_enable_port]
puts "route_eco: extraction of the changed route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
