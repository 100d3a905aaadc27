source flow/settings.tcl
source flow/route_common.tcl
set_thread_count $route_threads
read_db $build/route_repaired.odb
read_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SETTINGS OF THIS STAGE
# The last misses are mended on the extraction of the finished route, which reads as the sign-off
# command does: on the commit 6fcdca3 flow, the route repair stage's last report and the sign-off
# run both read setup -5.23 ps at SS, hold -21.08 ps at FF and the same 9 slew pins. Only the nets
# of the changed cells are routed again, which moves their neighbours' figures by a few ps; the
# margins cover that. A resized cell keeps its nets' extracted wires in the timer (the slew at
# place13961/A went from 284.3 to 191.4 ps with its driver resized, on the same 36.03 fF of wire).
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
    read_spef -corner $corner $build/route_repaired.spef
}
set ::clock_tree_built 1
read_sdc constraints/teasel_cwe_func.sdc
# The resizer needs wire values to start, though the extracted wires time every net that it keeps.
source $platform/setRC.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]
puts "route_eco: extraction of the repaired route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [[$inst getMaster] getName]
}

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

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

# The drive strengths of a cell's family in its own threshold flavour, smallest area first, that
# have the same pins and are allowed.
proc family {master} {
    global dont_use
    if {![regexp {^(.*?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} [$master getName] match base flavour]} {
        return {}
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set members [dict create]
    foreach lib_cell [get_lib_cells */${base}x*${flavour}] {
        set name [get_name $lib_cell]
        if {[dict exists $members $name] || ![regexp "^${base}x\[0-9p\]+f?$flavour\$" $name]} continue
        set allowed 1
        foreach pattern $dont_use {
            if {[string match $pattern $name]} {
                set allowed 0
            }
        }
        set other [[ord::get_db] findMaster $name]
        if {!$allowed || $other eq "NULL" || [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} continue
        dict set members $name [expr {[$other getWidth] * [$other getHeight]}]
    }
    return [dict keys [lsort -real -index 1 -stride 2 $members]]
}

set slew_limit 250
set slew_resized 0
set slew_buffered 0
set slew_left {}
set eco_net_index 0
set done_nets [dict create]
foreach name [slew_violators] {
    # The report prints names without the escapes that a pattern needs for its brackets.
    set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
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
# Resizing with replace_cell alone, which keeps every net's extracted wire in the timer. The
# resizer's own repair_timing times the nets of the cells that it resizes without wires (EST-0027):
# in a trial of this stage it read +4.17 ps where the extraction of its route read -5.64 ps.
# Each step tries the larger members of each cell's family, and its SLVT twin, on the worst path,
# and keeps the one change that raises the design's worst setup slack most. Registers, macros and
# the clock tree keep their masters, since their clock wires stay.
proc path_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || [[$db_pin getNet] getSigType] eq "CLOCK"} continue
        set inst [$db_pin getInst]
        if {![sequential $inst]} {
            lappend cells $inst
        }
    }
    return $cells
}

# A cell's drive strength from its name: xp33 0.33, x1p5 1.5, x12f 12.
proc drive {name} {
    if {![regexp {x(p?)([0-9]+)(p([0-9]+))?f?_ASAP7} $name match fraction whole tail decimals]} {
        error "route_eco: no drive strength in $name"
    }
    if {$fraction ne ""} {
        return "0.$whole"
    }
    return [expr {$decimals eq "" ? $whole : "$whole.$decimals"}]
}

# Members of higher drive only: by area, XOR2x2 -> XOR2x1 counted as larger, and in a trial of this
# stage the timer read it +11.5 ps better on the extraction while its route read -11.16 ps.
proc setup_candidates {inst} {
    set master [$inst getMaster]
    set strength [drive [$master getName]]
    set candidates {}
    foreach name [family $master] {
        if {[drive $name] > $strength} {
            lappend candidates $name
        }
    }
    set twin [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_SL]
    if {$twin ne [$master getName] && [[ord::get_db] findMaster $twin] ne "NULL"} {
        lappend candidates $twin
    }
    return $candidates
}

set setup_steps 0
for {set step 0} {$step < $eco_setup_steps} {incr step} {
    set worst [sta::worst_slack -max]
    if {$worst >= $eco_setup_margin} break
    set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    set best ""
    set best_slack $worst
    foreach inst [path_cells $path_end] {
        set cell [sta::find_instance [$inst getName]]
        set original [[$inst getMaster] getName]
        foreach candidate [setup_candidates $inst] {
            replace_cell $cell $candidate
            set trial [sta::worst_slack -max]
            if {$trial > $best_slack + 0.01} {
                set best_slack $trial
                set best [list $inst $candidate]
            }
        }
        replace_cell $cell $original
    }
    if {$best eq ""} {
        puts "route_eco: setup: no resizing on the worst path raises the worst slack ([format %.2f $worst] ps)"
        break
    }
    lassign $best inst candidate
    puts "route_eco: setup: [$inst getName] [[$inst getMaster] getName] -> $candidate, worst slack [format %.2f $worst] -> [format %.2f $best_slack] ps"
    replace_cell [sta::find_instance [$inst getName]] $candidate
    incr setup_steps
}
puts "route_eco: after resizing for slew and setup ($setup_steps setup steps)"
report_worst_slack -max
report_worst_slack -min

# HOLD
# Each endpoint under the margin at FF gets a delay cell, placed at the pin that it serves; up to
# hold_pin_rounds rounds, each measured again on the timer. The cell is the one whose step covers
# the deficit (hold_pin_step ps a step). It goes on the endpoint's own pin, so that it delays that
# endpoint alone, or else on the nearest input pin of the worst hold path, which delays that pin's
# fan-out. Each place is judged by the timer with the cell in: the worst setup slack through the
# cell must stay at the setup margin, or the cell comes out again and a smaller one or the next
# place is tried. (The step table's delays hold at small loads only: a HB2xp67 on a macro address
# pin took 126.7 ps at SS in a trial of this stage, against the table's 45 ps.)
# The input pins of an endpoint's worst hold path, nearest the endpoint first, without the
# endpoint itself and the launching register's clock pin.
proc hold_path_inputs {pin} {
    set inputs {}
    set path_end [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    foreach point [lrange [get_property $path_end points] 1 end-1] {
        set path_pin [get_property $point pin]
        set db_pin [sta::sta_to_db_pin $path_pin]
        if {[get_property $path_pin direction] eq "input" && $db_pin ne "NULL" && [[$db_pin getNet] getSigType] ne "CLOCK"} {
            lappend inputs $path_pin
        }
    }
    return [lreverse $inputs]
}

# Puts the largest delay cell from the given step down that keeps the setup margin on the pin, and
# returns its name, or takes it out again and returns "".
proc try_delay_cell {pin step} {
    global hold_pin_cells eco_setup_margin dbu block hold_added
    set db_pin [sta::sta_to_db_pin $pin]
    lassign [$db_pin getAvgXY] found x y
    set name route_eco_hold_${hold_added}_
    insert_buffer -buffer_cell [lindex $hold_pin_cells [expr {2 * $step}]] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name route_eco_hold_${hold_added}_net_
    incr hold_added
    # The pin's net is now the new cell's output (insert_buffer appends a number to its name).
    set inst ""
    foreach iterm [[$db_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [[$iterm getInst] getName]
        }
    }
    if {![string match ${name}* $inst]} {
        error "route_eco: no delay cell drives [get_full_name $pin] after insert_buffer"
    }
    set cell [sta::find_instance $inst]
    for {set size $step} {$size >= 0} {incr size -1} {
        replace_cell $cell [lindex $hold_pin_cells [expr {2 * $size}]]
        if {[get_property [sta::find_pin $inst/Y] slack_max] >= $eco_setup_margin} {
            return $inst
        }
    }
    remove_buffers $cell
    if {[$block findInst $inst] ne "NULL"} {
        error "route_eco: delay cell $inst was not removed"
    }
    return ""
}

set hold_added 0
set hold_upstream 0
for {set round 0} {$round < $hold_pin_rounds} {incr round} {
    set added 0
    set lacking {}
    # The endpoints are read before any cell goes in, since a netlist change frees the path ends.
    # An endpoint in more than one path group is taken once, at its worst slack.
    set ends [dict create]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $eco_hold_margin] {
        set pin [get_property $path_end endpoint]
        set slack [get_property $path_end slack]
        if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
            dict set ends $pin $slack
        }
    }
    dict for {pin slack} $ends {
        # An output port is no cell pin: it is listed, not mended.
        if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL"} {
            lappend lacking [get_full_name $pin]
            continue
        }
        # A step of this round may already have mended it.
        if {[get_property $pin slack_min] >= $eco_hold_margin} continue
        set step [expr {min(int(($eco_hold_margin - [get_property $pin slack_min]) / $hold_pin_step), [llength $hold_pin_cells] / 2 - 1)}]
        set placed ""
        foreach target [concat [list $pin] [hold_path_inputs $pin]] {
            # A delay cell never drives a macro pin: a HB1xp67 on a macro address pin (5 fF) took
            # 98.6 ps at SS on its route in a trial of this stage, 27 ps over the timer's figure
            # before the route; one pin ahead it drives a buffer's input.
            if {[[[[sta::sta_to_db_pin $target] getInst] getMaster] isBlock]} continue
            set placed [try_delay_cell $target $step]
            if {$placed ne ""} {
                if {$target ne $pin} {
                    puts "route_eco: hold at [get_full_name $pin] mended at [get_full_name $target]"
                    incr hold_upstream
                }
                break
            }
        }
        if {$placed eq ""} {
            lappend lacking [get_full_name $pin]
        } else {
            incr added
        }
    }
    puts "route_eco: hold round $round: $added delay cells ($hold_upstream so far ahead of their endpoint), [llength $lacking] endpoints without setup room on their path or a cell pin ($lacking)"
    if {!$added} break
}
puts "route_eco: after the delay cells"
report_worst_slack -max
report_worst_slack -min

# CHANGED CELLS
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [dict get $start $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Only the new and resized cells move in legalization.
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $changed {
    if {[sequential $inst]} {
        error "route_eco: register or macro [$inst getName] changed, whose clock wire would be routed again"
    }
}
set far 0
foreach inst $changed {
    if {![string match route_eco_hold_* [$inst getName]]} continue
    lassign [$inst getLocation] cx cy
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [$iterm getAvgXY] found px py
        if {(abs($px - $cx) + abs($py - $cy)) > 10 * $dbu} {
            incr far
        }
    }
}
puts "route_eco: [llength $changed] cells added or resized, $far delay cells over 10 um from their pin"

# REROUTE
# The nets of the changed cells lose their wires and are routed again; the global router takes
# only the nets without wires, so every other net keeps its detailed route, as in the ECO (eco/).
set dirty [dirty_nets $changed]
foreach net $dirty {
    if {[$net getSigType] eq "CLOCK"} {
        error "route_eco: clock net [$net getName] on a changed cell"
    }
}
destroy_wires $dirty
puts "route_eco: [llength $dirty] nets routed again"
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file $build/congestion_route_eco.rpt -verbose

filler_placement [fill_masters]
global_connect
check_placement -verbose

route_unrouted $block $build/route_eco_drc.rpt route_eco
check_antennas -report_file $build/route_eco_antennas.rpt

write_db $build/route_eco.odb

# REPORTS
# On wires extracted from the changed route, as in the final stage.
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/route_eco.spef
}
puts "route_eco: extraction of the changed route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
