# Procedures that the routing stages of the base flow and of the ECO share.

# The fill and decap cells of every threshold flavour: each flavour has its own implant, so rows
# need fill of every flavour.
proc fill_masters {} {
    global vt_flavours fill_cells
    set fillers {}
    foreach flavour $vt_flavours {
        foreach cell $fill_cells {
            lappend fillers [string map [list _ASAP7_75t_L _ASAP7_75t_$flavour] $cell]
        }
    }
    return $fillers
}

# The signal nets on the pins of the given cells.
proc dirty_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Detailed route of the nets without wires, then antenna repair. A routed block can stop with
# DRT-1231 (a pin without an access point) on a net that was not touched. The net of the pin that
# it names then loses its wires too, and the route runs again, at most twice.
proc route_unrouted {block drc_report label} {
    global route_iterations antenna_rounds
    for {set attempt 1} {1} {incr attempt} {
        # The error itself carries only its code, so the pin is read from the router's messages.
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1} message]
        set route_messages [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set nets {}
        foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_messages] {
            set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst ne "NULL"} {
                lappend nets [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
            }
        }
        if {$attempt > 2 || ![llength $nets]} {
            error $message
        }
        puts "$label: DRT-1231 on [llength $nets] nets, destroying their wires"
        destroy_wires [lsearch -all -inline -not -exact $nets NULL]
    }
    for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
    }
}

# The worst slack (ps) of the given path delay, max or min.
proc worst {delay} {
    set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    return [get_property $path_end slack]
}

# The shapes that the route connects to or keeps clear of: the size, each pin's boxes and the
# obstructions on routing and cut layers, in the master's own coordinates.
proc routed_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list [$mterm getName] [lsort $boxes]]
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [list [$master getWidth] [$master getHeight] [lsort -index 0 $shapes] [lsort $obstructions]]
}

# The given nets lose their wires and are routed again. The global router takes only the nets
# without wires, so every other net keeps its detailed route.
proc route_again {block nets label} {
    global build signal_layers clock_layers route_adjustments route_congestion_iterations
    destroy_wires $nets
    puts "$label: [llength $nets] nets routed again"
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
        -congestion_report_file $build/congestion_$label.rpt -verbose
    filler_placement [fill_masters]
    global_connect
    check_placement -verbose
    route_unrouted $block $build/${label}_drc.rpt $label
    check_antennas -report_file $build/${label}_antennas.rpt
}

# EXTRACTION
# extract_parasitics drops the router's patches from the wires in memory, so a stage writes its
# database before it extracts, and routes nothing after. The technology LEF gives the cuts no
# resistance, so they get the platform's figures first.
# extract_parasitics leaves the timer without parasitics, so the SPEF is written and read back,
# once for each corner: read once with several corners loaded, it left fast-corner hold about 6 ps
# off the sign-off command's. The SDC is read after it, since its port budgets follow the clock's
# mean arrival.
proc extract_route {spef} {
    global via_resistance platform
    foreach {layer ohms} $via_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Each cell's master and place, so that the cells that a repair adds or resizes can be found.
proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

# Legalization in which only the new and resized cells may move: every other placed cell is
# locked around it. Returns the changed cells.
proc legalize_changed {block cells_before} {
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    return $changed
}

# REPAIR ON THE EXTRACTED ROUTE
# The stages after the route mend their misses on its extraction with replace_cell and
# insert_buffer, which keep every other net's extracted wire in the timer.
proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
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

# Resizing with replace_cell alone, which keeps every net's extracted wire in the timer. The
# resizer's own repair_timing times the nets of the cells that it resizes without wires (EST-0027),
# which read several ps better than the extraction of the new route.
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
        error "no drive strength in $name"
    }
    if {$fraction ne ""} {
        return "0.$whole"
    }
    return [expr {$decimals eq "" ? $whole : "$whole.$decimals"}]
}

# Members of higher drive only: by area, XOR2x2 -> XOR2x1 counts as larger, and such a step reads
# better on the old extraction while its new route reads worse.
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

# The design's worst path, the default scope of resize_for_setup.
proc design_worst_path {} {
    return [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
}

proc design_worst_slack {} {
    return [sta::worst_slack -max]
}

# Returns the number of steps taken. A scope other than the design's (a procedure name for its worst
# path, and one for its worst slack) repairs only those paths: a step must then raise the scope's
# worst slack and may not lower the design's. A filter, if given, is a command that is called with
# a cell and a candidate master and allows the change when it returns 1.
proc resize_for_setup {label {scope design} {filter ""}} {
    global eco_setup_steps eco_setup_margin
    set setup_steps 0
    for {set step 0} {$step < $eco_setup_steps} {incr step} {
        set worst [${scope}_worst_slack]
        if {$worst >= $eco_setup_margin} break
        set design_worst [sta::worst_slack -max]
        set path_end [${scope}_worst_path]
        set best ""
        set best_slack $worst
        foreach inst [path_cells $path_end] {
            set cell [sta::find_instance [$inst getName]]
            set original [[$inst getMaster] getName]
            foreach candidate [setup_candidates $inst] {
                if {$filter ne "" && ![{*}$filter $inst $candidate]} continue
                replace_cell $cell $candidate
                set trial [${scope}_worst_slack]
                if {$trial > $best_slack + 0.01 && ($scope eq "design" || [sta::worst_slack -max] >= $design_worst - 0.01)} {
                    set best_slack $trial
                    set best [list $inst $candidate]
                }
            }
            replace_cell $cell $original
        }
        if {$best eq ""} {
            puts "$label: setup: no resizing on the worst $scope path raises its slack ([format %.2f $worst] ps)"
            break
        }
        lassign $best inst candidate
        puts "$label: setup: [$inst getName] [[$inst getMaster] getName] -> $candidate, worst $scope slack [format %.2f $worst] -> [format %.2f $best_slack] ps"
        replace_cell [sta::find_instance [$inst getName]] $candidate
        incr setup_steps
    }
    return $setup_steps
}

# Each endpoint under the margin at FF gets a delay cell, placed at the pin that it serves; up to
# hold_pin_rounds rounds, each measured again on the timer. The cell is the one whose step covers
# the deficit (hold_pin_step ps a step). It goes on the endpoint's own pin, so that it delays that
# endpoint alone, or else on the nearest input pin of the worst hold path, which delays that pin's
# fan-out. Each place is judged by the timer with the cell in: the worst setup slack through the
# cell must stay at the setup margin, or the cell comes out again and a smaller one or the next
# place is tried. The step table's delays hold at small loads only, so a cell on a large load is
# judged by the timer alone.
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
proc try_delay_cell {pin step label} {
    global hold_pin_cells eco_setup_margin dbu block hold_added
    set db_pin [sta::sta_to_db_pin $pin]
    lassign [$db_pin getAvgXY] found x y
    set name ${label}_hold_${hold_added}_
    insert_buffer -buffer_cell [lindex $hold_pin_cells [expr {2 * $step}]] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${label}_hold_${hold_added}_net_
    incr hold_added
    # The pin's net is now the new cell's output (insert_buffer appends a number to its name).
    set inst ""
    foreach iterm [[$db_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [[$iterm getInst] getName]
        }
    }
    if {![string match ${name}* $inst]} {
        error "$label: no delay cell drives [get_full_name $pin] after insert_buffer"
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
        error "$label: delay cell $inst was not removed"
    }
    return ""
}

# Each endpoint under the margin gets a delay cell, up to hold_pin_rounds rounds.
proc mend_hold {margin label} {
    global hold_pin_rounds hold_pin_step hold_pin_cells hold_added
    set hold_added 0
    set hold_upstream 0
    for {set round 0} {$round < $hold_pin_rounds} {incr round} {
        set added 0
        set lacking {}
        # The endpoints are read before any cell goes in, since a netlist change frees the path ends.
        # An endpoint in more than one path group is taken once, at its worst slack.
        set ends [dict create]
        foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin] {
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
            if {[get_property $pin slack_min] >= $margin} continue
            set step [expr {min(int(($margin - [get_property $pin slack_min]) / $hold_pin_step), [llength $hold_pin_cells] / 2 - 1)}]
            # The pins are tried in order of their setup slack, so that the cell delays the short
            # path where it runs apart from the setup-critical paths that it may join nearer the
            # endpoint.
            set targets {}
            foreach target [concat [list $pin] [hold_path_inputs $pin]] {
                lappend targets [list $target [get_property $target slack_max]]
            }
            set placed ""
            foreach target [lmap item [lsort -real -decreasing -index 1 $targets] {lindex $item 0}] {
                # A delay cell never drives a macro pin, whose routed wire makes it far slower than
                # the timer reads before the route. One pin ahead it drives a buffer's input.
                if {[[[[sta::sta_to_db_pin $target] getInst] getMaster] isBlock]} continue
                set placed [try_delay_cell $target $step $label]
                if {$placed ne ""} {
                    if {$target ne $pin} {
                        puts "$label: hold at [get_full_name $pin] mended at [get_full_name $target]"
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
        puts "$label: hold round $round: $added delay cells ($hold_upstream so far ahead of their endpoint), [llength $lacking] endpoints without setup room on their path or a cell pin ($lacking)"
        if {!$added} break
    }
    puts "$label: after the delay cells"
    report_worst_slack -max
    report_worst_slack -min
}

# The nets of the changed cells are routed again. A register, macro or clock net among them stops
# the stage, since its clock wire would be routed again.
proc route_changed {block changed label} {
    foreach inst $changed {
        if {[sequential $inst]} {
            error "$label: register or macro [$inst getName] changed"
        }
    }
    set dirty [dirty_nets $changed]
    foreach net $dirty {
        if {[$net getSigType] eq "CLOCK"} {
            error "$label: clock net [$net getName] on a changed cell"
        }
    }
    route_again $block $dirty $label
}


# How far legalization took each delay cell from the pin that it serves.
proc report_delay_cell_distance {block pattern label} {
    set dbu [$block getDbUnitsPerMicron]
    set far 0
    set farthest 0.0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] cx cy
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [$iterm getAvgXY] found px py
            set distance [expr {(abs($px - $cx) + abs($py - $cy)) / double($dbu)}]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > 10} {
                incr far
            }
        }
    }
    puts "$label: delay cells over 10 um from their pin: $far, farthest [format %.1f $farthest] um"
}


# Every endpoint under the target at either corner, in both modes, gets a delay cell. The new
# cells are legalized among locked neighbours and their nets routed again.
# A repair given as before_hold runs on the extraction ahead of the delay cells, and its changed
# cells are legalized and routed with theirs.
proc add_hold_margin {block spef target label {before_hold ""}} {
    global platform dont_use scan_enable_port
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/teasel_cwe_func.sdc
    source $platform/setRC.tcl
    set_dont_use $dont_use
    unset_case_analysis [get_ports $scan_enable_port]
    puts "$label: extraction of the previous route"
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    remove_fillers
    set start [cell_state $block]
    if {$before_hold ne ""} {
        uplevel #0 $before_hold
    }
    mend_hold $target $label
    set changed [legalize_changed $block $start]
    puts "$label: [llength $changed] cells added"
    report_delay_cell_distance $block ${label}_hold_* $label
    route_changed $block $changed $label
}
