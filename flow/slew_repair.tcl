# Slew repair by resizing on an extracted route, for the route stages after route_slew. A resized
# driver keeps its net's extracted wire in the timer, so each trial is timed exactly.
# (route_slew.tcl holds the first form of these procedures, inline; it runs them before its
# buffering and repeaters.)

# The pins over the slew limit, read from the timer's own report. Any line that is not part of its
# table stops the stage, so that a changed format cannot pass as no violators.
proc slew_violator_pins {label} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line in {"" "max slew"} || [regexp {^(Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line match name]} {
            error "$label: unparsed line in the slew report: $line"
        }
        # The report prints a flat instance name without the escapes of its brackets; a macro's
        # bus pin keeps its own, since the pin is a bit of the bus.
        set slash [string last / $name]
        set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
        set pin_name [string range $name [expr {$slash + 1}] end]
        set found ""
        foreach candidate [list "$inst_name/$pin_name" "$inst_name/[string map {[ \\[ ] \\]} $pin_name]"] {
            set pin [get_pins -quiet $candidate]
            if {[llength $pin] == 1} {
                set found $pin
                break
            }
        }
        if {$found eq ""} {
            error "$label: no pin $name"
        }
        lappend pins $found
    }
    return $pins
}

proc worst_pin_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# Each net with a pin over the limit has its driver resized to the smallest larger member of its
# family that brings every pin of the net to target times the limit, or else to the member with the
# lowest slew if that is under the limit. Registers and macros keep their masters, since their
# clock wires stay. Returns the nets left over the limit.
proc resize_slow_drivers {label limit target} {
    set done [dict create]
    set left {}
    set resized 0
    foreach violator [slew_violator_pins $label] {
        set net [get_nets -of_objects $violator]
        set net_name [get_full_name $net]
        if {[dict exists $done $net_name]} continue
        dict set done $net_name 1
        set driver [get_pins -of_objects $net -filter "direction==output"]
        set inst [expr {[llength $driver] == 1 ? [[sta::sta_to_db_pin $driver] getInst] : ""}]
        if {$inst eq "" || [sequential $inst]} {
            lappend left $net_name
            continue
        }
        set cell [get_cells -of_objects $driver]
        set original [[$inst getMaster] getName]
        set original_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        set met 0
        set best ""
        set best_slew [worst_pin_slew [get_pins -of_objects $net]]
        foreach candidate [family [$inst getMaster]] {
            set master [[ord::get_db] findMaster $candidate]
            if {[$master getWidth] * [$master getHeight] <= $original_area} continue
            replace_cell $cell $candidate
            set slew [worst_pin_slew [get_pins -of_objects $net]]
            if {$slew <= $target * $limit} {
                set met 1
                break
            }
            if {$slew < $best_slew} {
                set best $candidate
                set best_slew $slew
            }
        }
        if {!$met && $best ne "" && $best_slew <= $limit} {
            replace_cell $cell $best
            set met 1
        }
        if {$met} {
            puts "$label: slew: [get_full_name $cell] $original -> [[$inst getMaster] getName] on $net_name"
            incr resized
        } else {
            replace_cell $cell $original
            lappend left $net_name
        }
    }
    puts "$label: slew: $resized drivers resized, [llength $left] nets left over the limit ($left)"
    return $left
}
