source flow/settings.tcl
source flow/route_common.tcl
set_thread_count $route_threads
read_db $build/route.odb
read_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SETTINGS OF THIS STAGE
# The nets over the slew or capacitance limit on the extraction of the detailed route are mended
# here, in a stage of their own, so that the setup and hold repair of the route_eco stage works on
# the extraction of the mended route. Resizing a driver keeps its net's extracted wire in the timer;
# a buffer splits the net, and the timer knows neither part's wire until the route is extracted
# again, which this stage does before any later step judges a path.
# Slew at every pin of a resized net, as a share of the limit.
set eco_slew_target 0.85
# The buffer that takes a register's far loads, when a register drives the slow net.
set eco_slew_buffer BUFx4_ASAP7_75t_L
# The resizer's buffering takes the nets that resizing leaves, to this margin (percent of the
# limit) on its own wire estimate, since the new route of a buffered net differs from its estimate.
set buffer_slew_margin 15
set buffer_cap_margin 15
# A net that is left over the target after both, untouched by the buffering, and whose far loads
# lie more than repeater_spacing (um) from its driver, gets a string of repeaters on the straight
# line to their centre, one for each further repeater_spacing.
set repeater_spacing 40

# PARASITICS
# Extracted from the detailed route by the route_extract stage, in a session of its own, so that
# the wires that stay keep the router's patches.
foreach corner {slow fast} {
    read_spef -corner $corner $build/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/teasel_cwe_func.sdc
# The resizer's buffering estimates the wires of the nets that it splits from these values.
source $platform/setRC.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]
puts "route_slew: extraction of the detailed route"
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
            error "route_slew: unparsed line in the slew report: $line"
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
    error "route_slew: no pin $name"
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
            -buffer_name route_slew_${eco_net_index}_ -net_name route_slew_${eco_net_index}_net_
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
        puts "route_slew: [get_full_name $cell] $original -> [[$inst getMaster] getName] for slew on $net_name"
        incr slew_resized
    } else {
        replace_cell $cell $original
        lappend slew_left $net_name
    }
}
puts "route_slew: slew: $slew_resized drivers resized, $slew_buffered register outputs buffered, [llength $slew_left] nets left ($slew_left)"

# BUFFERING
# What resizing leaves goes to the resizer's buffering. Registers and macros keep their masters,
# since their clock wires stay: a register that the resizer resized takes its master back. (Marked
# dont_touch instead, a register stops the resizer's buffering in front of its input pins.) The
# clock nets are not the resizer's.
set register_masters [dict create]
foreach inst [$block getInsts] {
    if {[sequential $inst]} {
        dict set register_masters [$inst getName] [[$inst getMaster] getName]
    }
}
proc net_pins {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        return ""
    }
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set left_pins [dict create]
foreach net_name $slew_left {
    dict set left_pins $net_name [net_pins $net_name]
}
repair_design -slew_margin $buffer_slew_margin -cap_margin $buffer_cap_margin -verbose
set restored 0
dict for {name master} $register_masters {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
        puts "route_slew: $name takes $master back from [[$inst getMaster] getName]"
        replace_cell [sta::find_instance $name] $master
        incr restored
    }
}
puts "route_slew: $restored registers took their masters back"

# REPEATERS
# The resizer's buffering judges a net on its own wire estimate, which reads the long single
# wires of the detailed route as fast enough: in this stage's first run, on the branch-level layout,
# it left 37 pins over the limit, on nets whose driver lies 84 to 120 um from its loads. A net that
# the buffering left as it was gets repeaters in a string from its far loads' centre back towards
# its driver: the first takes the far loads, each next one the input of the one before.
set repeaters 0
set repeater_nets 0
set repeater_left {}
set buffered_nets 0
foreach net_name $slew_left {
    if {[net_pins $net_name] ne [dict get $left_pins $net_name]} {
        incr buffered_nets
        continue
    }
    set net [get_nets -quiet [string map {[ \[ ] \]} $net_name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $net] != 1 || [llength $driver] != 1} {
        lappend repeater_left $net_name
        continue
    }
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        if {[pin_slew $pin] > $eco_slew_target * $slew_limit} {
            lappend far $pin
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found drive_x drive_y
    if {![llength $far]} {
        lappend repeater_left $net_name
        continue
    }
    set far_x [expr {$sum_x / [llength $far]}]
    set far_y [expr {$sum_y / [llength $far]}]
    set distance [expr {(abs($far_x - $drive_x) + abs($far_y - $drive_y)) / double($dbu)}]
    set count [expr {int(ceil($distance / $repeater_spacing)) - 1}]
    if {$count < 1} {
        lappend repeater_left $net_name
        continue
    }
    set loads $far
    for {set i $count} {$i >= 1} {incr i -1} {
        set share [expr {double($i) / ($count + 1)}]
        set x [expr {($drive_x + $share * ($far_x - $drive_x)) / double($dbu)}]
        set y [expr {($drive_y + $share * ($far_y - $drive_y)) / double($dbu)}]
        set name route_slew_repeater_${repeaters}_
        insert_buffer -buffer_cell $eco_slew_buffer -load_pins $loads -location [list $x $y] \
            -buffer_name $name -net_name route_slew_repeater_${repeaters}_net_
        incr repeaters
        # The loads' net is now the new repeater's output (insert_buffer appends a number to its name).
        set new_driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"]
        if {![string match ${name}* [get_full_name [get_cells -of_objects $new_driver]]]} {
            error "route_slew: no repeater drives [get_full_name [lindex $loads 0]] after insert_buffer"
        }
        set loads [get_pins -of_objects [get_cells -of_objects $new_driver] -filter "direction==input"]
    }
    incr repeater_nets
    puts [format "route_slew: %s: %d repeaters over %.1f um" $net_name $count $distance]
}
puts "route_slew: of the nets left by resizing, $buffered_nets buffered by the resizer, $repeater_nets given $repeaters repeaters, [llength $repeater_left] left ($repeater_left)"

# CHANGED CELLS
set changed [legalize_changed $block $start]
puts "route_slew: [llength $changed] cells added or resized"

# REROUTE
route_changed $block $changed route_slew
write_db $build/route_slew.odb

# REPORTS
extract_route $build/route_slew.spef
read_sdc constraints/teasel_cwe_func.sdc
unset_case_analysis [get_ports $scan_enable_port]
puts "route_slew: extraction of the changed route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
