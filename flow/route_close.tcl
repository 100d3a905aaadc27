source flow/settings.tcl
source flow/route_common.tcl
source flow/slew_repair.tcl
set_thread_count $route_threads
set from $::env(CLOSE_FROM)
set round $::env(CLOSE_ROUND)
set label route_close_$round
# The ECO closes its own route in its own folder, and the base's placement stays frozen there.
set frozen [info exists ::env(CLOSE_ECO)]
if {$frozen} {
    source eco/settings.tcl
    source eco/ports.tcl
    source eco/in_place.tcl
    set build $eco_build
}
read_db $build/$from.odb
read_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SETTINGS OF THIS STAGE
# Each session of this stage judges the last route on its own extraction and mends what misses.
# A session that mends routes its changed nets, so it writes its database and extraction, and the
# next session judges those. A session that finds nothing to mend writes nothing, and the last
# one only reports.
# The route is closed at these figures (ps): setup at the slow corner, hold at both corners (the
# block's own hold goal is 6 ps), no pin over a slew or capacitance limit and no marker left by
# the router.
set close_setup 2.0
set close_hold 7.0
# Mending targets lie above the closing figures, since the new route of the changed nets moves
# their neighbours by a few ps.
set eco_setup_margin 6
set eco_setup_steps 20
set hold_target 8
set slew_limit 250
set slew_target 0.85

# PARASITICS
foreach corner {slow fast} {
    read_spef -corner $corner $build/$from.spef
}
set ::clock_tree_built 1
read_sdc constraints/teasel_cwe_func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]

# JUDGEMENT
# The router's report of the last route lists each marker with the nets at it.
proc marker_nets {block report} {
    if {![file exists $report]} {
        error "route_close: no router report $report"
    }
    global marker_boxes
    set markers 0
    set nets [dict create]
    set marker_boxes {}
    set source [open $report]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^violation type:} $line]} {
            incr markers
        } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} $line \
            match x1 y1 x2 y2 layer]} {
            lappend marker_boxes [list $layer $x1 $y1 $x2 $y2]
        } elseif {[regexp {^\s*srcs:(.*)$} $line match sources]} {
            # Each source is kind:name, such as net:net18125 or an unnamed obstruction:.
            foreach item $sources {
                if {![regexp {^([a-z]+):(.*)$} $item match kind name]} {
                    error "route_close: unparsed source $item in $report"
                }
                if {$kind ne "net"} continue
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "route_close: no net $name in $report"
                }
                dict set nets $name $net
            }
        } elseif {![regexp {^\s*(congestion information|comment)} $line] && [string trim $line] ne ""} {
            error "route_close: unparsed line in $report: $line"
        }
    }
    close $source
    if {[llength $marker_boxes] != $markers} {
        error "route_close: $markers markers but [llength $marker_boxes] boxes in $report"
    }
    return [list $markers [dict values $nets]]
}
lassign [marker_nets $block $build/${from}_drc.rpt] markers marker_nets
set setup [worst max]
set hold [worst min]
set slew_pins [llength [slew_violator_pins $label]]
set cap_pins [sta::max_capacitance_violation_count]
puts [format "%s: %s: setup %.2f ps, hold %.2f ps, %d pins over the slew limit, %d over the capacitance limit, %d router markers on %d nets" \
    $label $from $setup $hold $slew_pins $cap_pins $markers [llength $marker_nets]]
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$setup >= $close_setup && $hold >= $close_hold && !$slew_pins && !$cap_pins && !$markers} {
    puts "$label: closed"
    exit
}
if {$::env(CLOSE_LAST)} {
    puts "$label: not closed after the last round"
    exit
}

# MENDING
remove_fillers
set start [cell_state $block]
if {$frozen} {
    keep_in_place $block
}
if {$slew_pins} {
    if {$frozen} {
        repair_slew_in_place $block $label $slew_limit $slew_target
    } else {
        resize_slow_drivers $label $slew_limit $slew_target
    }
}
if {$setup < $close_setup} {
    set steps [resize_for_setup $label design [expr {$frozen ? "fits_in_place" : ""}]]
    puts "$label: after resizing for setup ($steps steps)"
    report_worst_slack -max
}
if {$hold < $close_hold} {
    mend_hold $hold_target $label
}
set changed [legalize_changed $block $start]
puts "$label: [llength $changed] cells added or resized"
foreach inst $changed {
    if {[sequential $inst]} {
        error "$label: register or macro [$inst getName] changed"
    }
}
if {$frozen} {
    check_kept $block $label
}

# REROUTE
# The nets at the router's markers are routed again with those of the changed cells. A marker that
# is still there after the first round's new route keeps the router out of its place: its layer
# and the cut layers next to it are blocked over the marker's box and marker_keepout around it for
# this route, and the blockages are removed before the database is written.
set marker_keepout 0.1
set dirty [dict create]
foreach net [concat [dirty_nets $changed] $marker_nets] {
    dict set dirty [$net getName] $net
}
set blockages {}
if {$round > 1} {
    set tech [ord::get_db_tech]
    foreach box $marker_boxes {
        lassign $box layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        set layers [list $layer]
        foreach other [$tech getLayers] {
            if {[$other getType] eq "CUT" && abs([$other getNumber] - [$layer getNumber]) == 1} {
                lappend layers $other
            }
        }
        foreach blocked $layers {
            lappend blockages [odb::dbObstruction_create $block $blocked \
                [expr {round(($x1 - $marker_keepout) * $dbu)}] [expr {round(($y1 - $marker_keepout) * $dbu)}] \
                [expr {round(($x2 + $marker_keepout) * $dbu)}] [expr {round(($y2 + $marker_keepout) * $dbu)}]]
        }
        puts "$label: marker at $box blocked on [lmap blocked $layers {$blocked getName}] for this route"
    }
}
route_again $block [dict values $dirty] $label
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
global_connect
check_placement -verbose
write_db $build/$label.odb

# REPORTS
extract_route $build/$label.spef
read_sdc constraints/teasel_cwe_func.sdc
unset_case_analysis [get_ports $scan_enable_port]
puts "$label: extraction of the changed route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
