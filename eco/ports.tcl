proc bus_order {a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
    if {$name_a ne $name_b} {
        return [string compare $name_a $name_b]
    }
    return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

proc bterms_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [string map {\\ ""} [$bterm getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict set found $name $bterm
                break
            }
        }
    }
    if {![dict size $found]} {
        error "no port matches $patterns"
    }
    set ordered {}
    foreach name [lsort -command bus_order [dict keys $found]] {
        lappend ordered [dict get $found $name]
    }
    return $ordered
}

# Worst setup slack of the paths into and out of each port group, in ps.
# The worst setup path from the inputs or to the outputs of one port pattern, or "" if none.
proc port_worst {pattern direction} {
    set ports [get_ports -quiet $pattern -filter "direction == $direction"]
    if {![llength $ports]} {
        return ""
    }
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1]
    }
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# The worst setup slack of the repaired ports and the port group that has it. A path found by the
# timer lives only until its next search, so the groups are compared by their slack alone.
proc port_worst_group {} {
    global eco_repair_ports
    set worst ""
    foreach pattern $eco_repair_ports {
        foreach direction {input output} {
            set path [port_worst $pattern $direction]
            if {$path eq ""} continue
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $pattern $direction]
            }
        }
    }
    if {$worst eq ""} {
        error "no timed path at the repaired ports"
    }
    return $worst
}

# The port scope of resize_for_setup: its worst path, valid until the timer's next search, and its
# worst slack.
proc port_worst_path {} {
    lassign [port_worst_group] slack pattern direction
    return [port_worst $pattern $direction]
}

proc port_worst_slack {} {
    return [lindex [port_worst_group] 0]
}

proc report_port_slack {stage groups} {
    foreach pattern $groups {
        foreach direction {input output} {
            if {![llength [get_ports -quiet $pattern -filter "direction == $direction"]]} continue
            set path [port_worst $pattern $direction]
            set worst [expr {$path eq "" ? "" : [get_property $path slack]}]
            puts [format "eco: %s %-10s %-6s worst setup slack %s ps" $stage $pattern $direction \
                [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
        }
    }
}
