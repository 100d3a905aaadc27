source flow/settings.tcl
source flow/route_common.tcl
set_thread_count $route_threads
read_db $build/route_registers.odb
# The clock-pin slew limit holds at TT, so this stage times a typical corner beside the slow and
# fast ones of the other stages.
source $platform/liberty_suppressions.tcl
define_corners slow fast typical
foreach flavour $vt_flavours {
    foreach {corner tag} {slow SS fast FF typical TT} {
        foreach file [liberty_files $tag $flavour] {
            read_liberty -corner $corner $file
        }
    }
}
foreach master $macro_masters {
    foreach corner {slow fast typical} {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}
set block [ord::get_db_block]

# SETTINGS OF THIS STAGE
# The clock tree's balance step measures on placement estimates, which underrate the long pads
# between some leaf buffers and their tree buffer and the clock-gate clones in the compare array.
# This stage moves clock groups on the route's own extraction:
# 1. Each late group's driver (leaf buffer, clock-gate clone or macro clock buffer) and the delay
#    buffers that feed it alone take their SLVT twin, driver first, until the group arrives in the
#    window. Then the earliest groups take RVT twins the same way, so that the window's start moves
#    up to the latest group's reach, and the late groups are stepped again against the new window.
#    A twin has the same footprint, pins and obstructions, so no wire changes and the extraction
#    times every step exactly. Steps that break the setup or hold floors are given back, last first.
# 2. A group still late after that loses delay buffers next to its driver, as many as its measured
#    lateness needs, and only the clock nets that join the remaining cells are routed again.
# 3. The setup paths still under the target move their launching group earlier or their capturing
#    group later (useful skew), inside the same window and floors.
# A group's latest register may arrive at most register_skew_limit - window_guard after the
# earliest register, the project's own clock figure.
set register_skew_limit 60.0
set window_guard 3.0
# A macro clock pin must arrive at least this much (ps) before the registers' mean.
set macro_guard 4.0
# Twins move a group by about 12 ps at most. A group later than the window's end by more than this
# is left to step 2.
set twin_reach 15.0
# Worst setup and hold slack (ps) that a step may leave, or the starting figure if that is lower.
# Hold is mended after this stage by route_hold's delay cells, whose HB2 and HB3 cover the 16 ps
# from this floor to that stage's target at FF, so a later capture may take a path's hold down to
# the floor.
set setup_floor 0.5
set hold_floor -8.0
# A removed delay buffer moves its group's registers earlier by its measured delay. Each path from
# or to those registers must keep this much slack (ps) with the other groups' moves counted.
set removal_margin 5.0
# Useful skew on the worst setup paths (step 3): the endpoints under skew_target (ps) move their
# clocks, at most skew_rounds moves, each of which must raise its endpoint by skew_gain (ps). The
# target leaves room for the new route of the nets that the hold stage changes.
set skew_target 5.0
set skew_rounds 30
set skew_gain 0.5
# Clock-pin slew at TT (ps), under the limit of 60 ps by a margin for the new route of the nets
# that this stage changes. A group's driver over it takes its SLVT twin or a larger master from
# clock_driver_sizes (first), and an RVT twin or a delay buffer is kept only where its group stays
# under it.
set clock_slew_limit 57.0
set clock_driver_sizes {
    ICGx4 {ICGx5 ICGx6p67DC ICGx8DC}
    BUFx8 {BUFx12f BUFx16f}
}

foreach corner {slow fast typical} {
    read_spef -corner $corner $build/route_eco.spef
}
set ::clock_tree_built 1
read_sdc constraints/teasel_cwe_func.sdc
unset_case_analysis [get_ports $scan_enable_port]

# Late arrival of the rising edge of clk at the slow corner (ps), as the own figures read it.
proc arrival {pin} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} continue
        set time [expr {1e12 * ([$path arrival] - [[sta::find_clock clk] time rise])}]
        if {$found eq "" || $time > $found} {
            set found $time
        }
    }
    $paths finish
    return $found
}

proc flavour_twin {master flavour} {
    set name [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_$flavour]
    set other [[ord::get_db] findMaster $name]
    if {$name eq [$master getName] || $other eq "NULL" || [routed_shapes $master] ne [routed_shapes $other]} {
        return ""
    }
    return $name
}

# The timer's pin of an instance. sta::find_pin can return NULL for the clock pin of a clock-gate
# clone whose twin was taken and given back, while the instance's own pin list still holds it, so
# the list is searched when the name is not found.
proc timer_pin {inst_name port} {
    set pin [sta::find_pin $inst_name/$port]
    if {$pin ne "NULL"} {
        return $pin
    }
    set inst [sta::find_instance $inst_name]
    if {$inst ne "NULL"} {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_full_name $pin] eq "$inst_name/$port"} {
                return $pin
            }
        }
    }
    error "route_clock: the timer has no pin $inst_name/$port"
}

proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# A group's driver and the buffers above it that feed nothing else, nearest first.
proc chain {driver} {
    set cells [list $driver]
    set inst $driver
    while {1} {
        set input [clock_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        set above [driver_of $net]
        if {$above eq "NULL" || [llength [$net getITerms]] != 2 || [$above findITerm A] eq "NULL"
            || ![string match BUF* [[$above getMaster] getName]]} break
        lappend cells $above
        set inst $above
    }
    return $cells
}

# GROUPS
# Every clk register and macro clock pin, under the cell that drives its clock net.
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_names [$inst getName] 1
    }
}
proc measure {} {
    global block macro_names groups macro_pins
    worst max
    set groups {}
    set macro_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set time [arrival $pin]
        if {$time eq ""} continue
        set db_pin [sta::sta_to_db_pin $pin]
        set driver [[driver_of [$db_pin getNet]] getName]
        if {[dict exists $macro_names [[$db_pin getInst] getName]]} {
            dict lappend macro_pins $driver [list $time [get_full_name $pin]]
        } else {
            dict lappend groups $driver [list $time [get_full_name $pin]]
        }
    }
}
# Timed again after a change to one group: only that group's sinks are read anew.
proc measure_group {driver sinks_of} {
    upvar #0 $sinks_of found
    worst max
    set sinks {}
    foreach sink [dict get $found $driver] {
        lappend sinks [list [arrival [sta::find_pin [lindex $sink 1]]] [lindex $sink 1]]
    }
    dict set found $driver $sinks
}
proc span {} {
    global groups
    set times {}
    dict for {driver sinks} $groups {
        foreach sink $sinks {
            lappend times [lindex $sink 0]
        }
    }
    set times [lsort -real $times]
    set sum 0.0
    foreach time $times {
        set sum [expr {$sum + $time}]
    }
    return [list [lindex $times 0] [lindex $times end] [expr {$sum / [llength $times]}]]
}
# The worst clock-pin slew (ps, typical corner) of a group.
set typical [sta::find_scene typical]
proc group_slew {driver sinks_of} {
    global typical
    upvar #0 $sinks_of found
    set worst 0.0
    foreach sink [dict get $found $driver] {
        set vertex [lindex [[sta::find_pin [lindex $sink 1]] vertices] 0]
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge $typical max 0 4])}]
        }
    }
    return $worst
}
proc latest {sinks} {
    return [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 0}]]
}
proc earliest {sinks} {
    return [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 0}]]
}

measure

# 0. CLOCK-PIN SLEW
# A group's driver over the slew limit takes the first of its SLVT twin, the larger masters and
# their twins that brings its group under the limit, or else the one with the lowest slew. A larger
# master is legalized and its nets routed again with the delay buffers of step 3.
proc swap {inst master} {
    replace_cell [sta::find_instance [$inst getName]] $master
    if {[[$inst getMaster] getName] ne $master} {
        error "route_clock: [$inst getName] did not take $master"
    }
}
set resized_drivers {}
foreach sinks_of {groups macro_pins} {
    dict for {driver sinks} [set $sinks_of] {
        set before [group_slew $driver $sinks_of]
        if {$before <= $clock_slew_limit} continue
        set inst [$block findInst $driver]
        set original [[$inst getMaster] getName]
        set candidates [list [flavour_twin [$inst getMaster] SL]]
        regexp {^(.*)_ASAP7_75t_[A-Z]+$} $original match base
        foreach size [expr {[dict exists $clock_driver_sizes $base] ? [dict get $clock_driver_sizes $base] : {}}] {
            lappend candidates ${size}_ASAP7_75t_L ${size}_ASAP7_75t_SL
        }
        set best $original
        set best_slew $before
        foreach candidate $candidates {
            if {$candidate eq "" || [[ord::get_db] findMaster $candidate] eq "NULL"} continue
            swap $inst $candidate
            set slew [group_slew $driver $sinks_of]
            if {$slew < $best_slew} {
                set best $candidate
                set best_slew $slew
            }
            if {$slew <= $clock_slew_limit} break
        }
        swap $inst $best
        measure_group $driver $sinks_of
        if {[routed_shapes [[ord::get_db] findMaster $original]] ne [routed_shapes [$inst getMaster]]} {
            lappend resized_drivers $driver
        }
        puts [format "route_clock: slew: %s %s -> %s, clock-pin slew %.1f -> %.1f ps at TT%s" $driver $original $best \
            $before $best_slew [expr {$best_slew > $clock_slew_limit ? ", over the limit" : ""}]]
    }
}

measure
lassign [span] first last mean
set window_end [expr {$first + $register_skew_limit - $window_guard}]
set start_setup [worst max]
set start_hold [worst min]
set setup_limit [expr {min($start_setup, $setup_floor)}]
set hold_limit [expr {min($start_hold, $hold_floor)}]
puts [format "route_clock: clk registers from %.1f to %.1f ps, mean %.1f ps; window end %.1f ps; setup %.2f ps, hold %.2f ps" \
    $first $last $mean $window_end $start_setup $start_hold]

# 1. SLVT TWINS
# Steps a group's chain to the given flavour, driver first, until the group's latest sink is at or
# before the target (late groups, SL) or its earliest at or after it (early groups, R). Steps that
# leave setup or hold under their floors are given back, last first. Returns the steps kept.
proc step_group {driver sinks_of flavour target} {
    global block setup_limit hold_limit clock_slew_limit
    upvar #0 $sinks_of found
    set done {}
    foreach inst [chain [$block findInst $driver]] {
        set twin [flavour_twin [$inst getMaster] $flavour]
        if {$twin eq ""} continue
        set master [[$inst getMaster] getName]
        swap $inst $twin
        measure_group $driver $sinks_of
        # A slower edge over the slew limit: this cell keeps its master, and the next one is tried.
        if {$flavour eq "R" && [group_slew $driver $sinks_of] > $clock_slew_limit} {
            swap $inst $master
            measure_group $driver $sinks_of
            continue
        }
        lappend done [list $inst $master]
        set sinks [dict get $found $driver]
        if {$flavour eq "SL" ? [latest $sinks] <= $target : [earliest $sinks] >= $target} break
    }
    while {[llength $done]} {
        set setup [worst max]
        set hold [worst min]
        set slew [group_slew $driver $sinks_of]
        if {$setup >= $setup_limit && $hold >= $hold_limit && ($flavour eq "SL" || $slew <= $clock_slew_limit)} break
        puts [format "route_clock: %s: %s given back, setup %.2f ps, hold %.2f ps, clock-pin slew %.1f ps with it" $driver \
            [[lindex $done end 0] getName] $setup $hold $slew]
        swap {*}[lindex $done end]
        set done [lrange $done 0 end-1]
        measure_group $driver $sinks_of
    }
    return $done
}

set swapped 0
proc step_groups {flavour} {
    global groups macro_pins window_end register_skew_limit window_guard macro_guard swapped twin_reach
    lassign [span] first last mean
    set chosen {}
    if {$flavour eq "SL"} {
        dict for {driver sinks} $groups {
            if {[latest $sinks] > $window_end} {
                lappend chosen [list [latest $sinks] $driver groups $window_end]
            }
        }
        dict for {driver pins} $macro_pins {
            if {[latest $pins] > $mean - $macro_guard} {
                lappend chosen [list [latest $pins] $driver macro_pins [expr {$mean - $macro_guard}]]
            }
        }
        set chosen [lsort -real -decreasing -index 0 $chosen]
    } else {
        # Groups more than twin_reach late are left to the buffer removal below, which brings them
        # into the window.
        set reach $first
        dict for {driver sinks} $groups {
            if {[latest $sinks] <= $window_end + $twin_reach} {
                set reach [expr {max($reach, [latest $sinks])}]
            }
        }
        set bound [expr {min($reach - $register_skew_limit + $window_guard, $mean)}]
        dict for {driver sinks} $groups {
            if {[earliest $sinks] < $bound} {
                lappend chosen [list [earliest $sinks] $driver groups $bound]
            }
        }
        set chosen [lsort -real -increasing -index 0 $chosen]
    }
    foreach item $chosen {
        lassign $item before driver sinks_of target
        set done [step_group $driver $sinks_of $flavour $target]
        upvar #0 $sinks_of found
        set sinks [dict get $found $driver]
        set after [expr {$flavour eq "SL" ? [latest $sinks] : [earliest $sinks]}]
        incr swapped [llength $done]
        puts [format "route_clock: %s %.1f -> %.1f ps with %d %s twins, target %.1f ps" $driver $before $after \
            [llength $done] $flavour $target]
    }
}
# Late groups and macros first; then, if the registers still spread over the window, the earliest
# groups are slowed towards it; the window's end follows the first register.
step_groups SL
step_groups R
lassign [span] first last mean
set window_end [expr {$first + $register_skew_limit - $window_guard}]
step_groups SL
lassign [span] first last mean
set window_end [expr {$first + $register_skew_limit - $window_guard}]
puts [format "route_clock: %d cells took another threshold flavour; clk registers from %.1f to %.1f ps, mean %.1f ps; window end %.1f ps; setup %.2f ps, hold %.2f ps" \
    $swapped $first $last $mean $window_end [worst max] [worst min]]

# 2. DELAY BUFFERS REMOVED
# For each group still late: the fewest buffers next to its driver whose measured delays bring its
# latest register into the window without taking its earliest before the first register.
measure
lassign [span] first last mean
set window_end [expr {$first + $register_skew_limit - $window_guard}]
# {count advance} for removing the driver's count nearest buffers, or "" where the chain is too short
# or the group would come before the first register.
proc removal_plan {driver count} {
    global block groups first
    set cells [chain [$block findInst $driver]]
    if {$count >= [llength $cells]} {
        return ""
    }
    set driver_time [arrival [timer_pin $driver [[[clock_input [lindex $cells 0]] getMTerm] getName]]]
    set advance [expr {$driver_time - [arrival [timer_pin [[lindex $cells $count] getName] A]]}]
    if {[earliest [dict get $groups $driver]] - $advance < $first} {
        return ""
    }
    return [list [lrange $cells 1 $count] $advance]
}
set removals {}
dict for {driver sinks} $groups {
    set late [latest $sinks]
    if {$late <= $window_end} continue
    for {set count 1} {[set plan [removal_plan $driver $count]] ne ""} {incr count} {
        if {$late - [lindex $plan 1] <= $window_end} break
    }
    if {$plan eq ""} {
        puts [format "route_clock: %s at %.1f ps: no count of its delay buffers fits the window" $driver $late]
        continue
    }
    dict set removals $driver $plan
}

# The moves, per register instance, and the paths that they shorten.
proc advances {} {
    global removals groups
    set moved {}
    dict for {driver plan} $removals {
        foreach sink [dict get $groups $driver] {
            dict set moved [instance_name [lindex $sink 1]] [lindex $plan 1]
        }
    }
    return $moved
}
proc instance_name {pin_name} {
    return [join [lrange [split $pin_name /] 0 end-1] /]
}
proc moved_by {moved pin} {
    set name [instance_name [get_full_name $pin]]
    return [expr {[dict exists $moved $name] ? [dict get $moved $name] : 0.0}]
}
# The worst slack of the given paths with the group's advance and the other end's planned move
# counted, and the group that owns that other end (side: endpoint or startpoint).
proc moved_worst {path_ends side advance moved owner} {
    set slack 1e30
    set partner ""
    foreach path_end $path_ends {
        set pin [get_property $path_end $side]
        set moved_slack [expr {[get_property $path_end slack] - $advance + [moved_by $moved $pin]}]
        if {$moved_slack < $slack} {
            set slack $moved_slack
            set name [instance_name [get_full_name $pin]]
            set partner [expr {[dict exists $owner $name] ? [dict get $owner $name] : ""}]
        }
    }
    return [list $slack $partner]
}
# The worst slack, with every planned move counted, of the hold paths from the group's registers
# and the setup paths into them.
proc removal_slack {driver} {
    global removals groups removal_margin
    set moved [advances]
    set owner {}
    dict for {name sinks} $groups {
        foreach sink $sinks {
            dict set owner [instance_name [lindex $sink 1]] $name
        }
    }
    set advance [lindex [dict get $removals $driver] 1]
    set clock_pins {}
    set data_pins {}
    foreach sink [dict get $groups $driver] {
        set pin [sta::find_pin [lindex $sink 1]]
        lappend clock_pins $pin
        set inst [sta::find_instance [instance_name [lindex $sink 1]]]
        foreach data [get_pins -of_objects $inst -filter "direction == input"] {
            if {![get_property $data is_clock] && [get_nets -quiet -of_objects $data] ne ""} {
                lappend data_pins $data
            }
        }
    }
    set limit [expr {$advance + $removal_margin}]
    # Each search frees the path ends of the one before, so each is read at once.
    set hold [moved_worst [find_timing_paths -from $clock_pins -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $limit] endpoint $advance $moved $owner]
    set setup [moved_worst [find_timing_paths -to $data_pins -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $limit] startpoint $advance $moved $owner]
    return [expr {[lindex $setup 0] < [lindex $hold 0] ? $setup : $hold}]
}

# A group whose worst path would fall under the margin moves its partner (the group at the path's
# other end) one buffer further where that group is moving too and can; otherwise it keeps its
# buffers. The plan is checked again after each change.
set checking 1
while {$checking} {
    set checking 0
    foreach driver [dict keys $removals] {
        lassign [removal_slack $driver] slack partner
        if {$slack >= $removal_margin} continue
        set checking 1
        if {$partner ne "" && $partner ne $driver && [dict exists $removals $partner]} {
            set plan [removal_plan $partner [expr {[llength [lindex [dict get $removals $partner] 0]] + 1}]]
            if {$plan ne ""} {
                puts [format "route_clock: %s: a path to %s would keep %.2f ps; %s moves %.1f ps instead" $driver $partner \
                    $slack $partner [lindex $plan 1]]
                dict set removals $partner $plan
                break
            }
        }
        puts [format "route_clock: %s keeps its delay buffers: a path would keep %.2f ps" $driver $slack]
        dict unset removals $driver
        break
    }
}

set dirty {}
set removed 0
dict for {driver plan} $removals {
    lassign $plan cells advance
    set driver_inst [$block findInst $driver]
    set top [lindex $cells end]
    set source [[$top findITerm A] getNet]
    set input [clock_input $driver_inst]
    puts [format "route_clock: %s: %d delay buffers removed, %.1f ps earlier (measured): %s" $driver [llength $cells] \
        $advance [join [lmap cell $cells {$cell getName}]]]
    $input disconnect
    foreach cell $cells {
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        incr removed
    }
    $input connect $source
    lappend dirty $source
}

# 3. USEFUL SKEW
# The tree balances its groups on placement estimates, and a setup path may still launch from one
# of the latest groups and end at one of the earliest: the worst path of the branch-level layout
# launched from a group behind two delay buffers, 56 ps after the group that captured it, and
# crossed the die. The endpoint with the worst setup slack moves a clock, one step at a time: the
# launching group's chain takes an SLVT twin (earlier), the capturing group's chain an RVT twin
# (later), or the capturing group gets a delay buffer after its driver (later; one per group, its
# nets routed again below). A macro's clock buffer moves like a group's driver; a driver of both
# registers and a macro does not move. Every step is timed with the move in, and the one kept
# raises the endpoint's slack most, by skew_gain at least, with the design's worst setup slack not
# lower, hold at its floor, every register in the window and every macro clock ahead of the
# registers' mean. The twins time exactly. A delay buffer's nets have no extracted wires until the
# extraction at the end of this stage, so its trial figures are estimates, which that extraction
# replaces.
proc group_driver {pin} {
    global groups macro_pins
    # A port is no instance pin.
    if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL"} {
        return ""
    }
    set inst [$db_pin getInst]
    set clock_iterm ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock_iterm $iterm
        }
    }
    if {$clock_iterm eq ""} {
        return ""
    }
    set driver [driver_of [$clock_iterm getNet]]
    if {$driver eq "NULL" || !([dict exists $groups [$driver getName]] || [dict exists $macro_pins [$driver getName]])} {
        return ""
    }
    return [$driver getName]
}
# Whether the registers lie in the window and every macro clock ahead of their mean.
proc skew_legal {} {
    global macro_pins register_skew_limit window_guard macro_guard
    lassign [span] first last mean
    if {$last - $first > $register_skew_limit - $window_guard} {
        return 0
    }
    dict for {driver pins} $macro_pins {
        if {[latest $pins] > $mean - $macro_guard} {
            return 0
        }
    }
    return 1
}
set skew_pads {}
set skew_steps 0
proc add_pad {driver} {
    global block skew_pads leaf_buffer
    set driver_inst [$block findInst $driver]
    set master [$driver_inst getMaster]
    if {![string match BUF* [$master getName]]} {
        set master [[ord::get_db] findMaster $leaf_buffer]
    }
    set name clkskew_[dict size $skew_pads]
    set pad [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set group_net ""
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set group_net [$iterm getNet]
        }
    }
    set loads {}
    foreach iterm [$group_net getITerms] {
        if {[$iterm getInst] ne $driver_inst} {
            lappend loads $iterm
        }
    }
    [$pad findITerm A] connect $group_net
    [$pad findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $pad setLocation {*}[$driver_inst getLocation]
    $pad setPlacementStatus PLACED
    dict set skew_pads $driver $name
}
proc remove_pad {driver} {
    global block skew_pads
    set pad [$block findInst [dict get $skew_pads $driver]]
    set source [[$pad findITerm A] getNet]
    set net [[$pad findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $pad} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $pad
    foreach iterm $loads {
        $iterm connect $source
    }
    odb::dbNet_destroy $net
    dict unset skew_pads $driver
}
# The moves open to a group: {do undo} command pairs, the nearest chain cell without the flavour
# first.
proc skew_moves {driver flavour} {
    global block skew_pads
    set moves {}
    foreach inst [chain [$block findInst $driver]] {
        set twin [flavour_twin [$inst getMaster] $flavour]
        if {$twin ne ""} {
            lappend moves [list [list swap $inst $twin] [list swap $inst [[$inst getMaster] getName]] \
                "[$inst getName] to $twin"]
            break
        }
    }
    if {$flavour eq "R" && ![dict exists $skew_pads $driver]} {
        lappend moves [list [list add_pad $driver] [list remove_pad $driver] "a delay buffer after $driver"]
    }
    return $moves
}
# The endpoint's slack, the design's worst setup and hold slack, whether the clocks stay legal and
# the group's clock-pin slew, with the move in. A delay buffer's output net has no extracted wire
# in the trial, and the buffer drives the group's loads with its driver's master from its driver's
# place, so its group is judged at its slew before the move.
proc skew_trial {endpoint driver sinks_of slew_before} {
    measure_group $driver $sinks_of
    set slew [expr {max($slew_before, [group_slew $driver $sinks_of])}]
    return [list [get_property $endpoint slack_max] [worst max] [worst min] [skew_legal] $slew]
}

measure
for {set round 0} {$round < $skew_rounds} {incr round} {
    set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    set slack [get_property $path_end slack]
    if {$slack >= $skew_target} break
    # The pin outlives the path end, which the next search frees.
    set endpoint [get_property $path_end endpoint]
    set launch [group_driver [get_property $path_end startpoint]]
    set capture [group_driver [get_property $path_end endpoint]]
    set design_setup [worst max]
    set candidates {}
    foreach driver [list $launch $capture] flavour {SL R} {
        if {$driver eq "" || ([dict exists $macro_pins $driver] && [dict exists $groups $driver])} continue
        set sinks_of [expr {[dict exists $groups $driver] ? "groups" : "macro_pins"}]
        foreach move [skew_moves $driver $flavour] {
            lappend candidates [list $driver $sinks_of {*}$move $flavour]
        }
    }
    set best ""
    set best_slack [expr {$slack + $skew_gain}]
    foreach candidate $candidates {
        lassign $candidate driver sinks_of do undo text flavour
        set slew_before [expr {[string match "a delay buffer*" $text] ? [group_slew $driver $sinks_of] : 0.0}]
        {*}$do
        lassign [skew_trial $endpoint $driver $sinks_of $slew_before] trial setup hold legal slew
        {*}$undo
        measure_group $driver $sinks_of
        set slew_met [expr {$flavour eq "SL" || $slew <= $clock_slew_limit}]
        puts [format "route_clock: skew trial: %s: endpoint %.2f ps, setup %.2f ps, hold %.2f ps, clock-pin slew %.1f ps%s%s" $text \
            $trial $setup $hold $slew [expr {$legal ? "" : ", clocks out of their window"}] [expr {$slew_met ? "" : ", over the slew bound"}]]
        if {$trial >= $best_slack && $setup >= $design_setup - 0.01 && $hold >= $hold_limit && $legal && $slew_met} {
            set best_slack $trial
            set best $candidate
        }
    }
    if {$best eq ""} {
        puts [format "route_clock: skew: no move raises %s (%.2f ps)" [get_full_name $endpoint] $slack]
        break
    }
    lassign $best driver sinks_of do undo text flavour
    {*}$do
    measure_group $driver $sinks_of
    incr skew_steps
    puts [format "route_clock: skew: %s %.2f -> %.2f ps with %s" [get_full_name $endpoint] $slack $best_slack $text]
}
set pads [dict size $skew_pads]
if {$pads || [llength $resized_drivers]} {
    # The delay buffers and the resized drivers take a legal place among locked neighbours.
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {![string match clkskew_* [$inst getName]] && [$inst getName] ni $resized_drivers
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    dict for {driver name} $skew_pads {
        set pad [$block findInst $name]
        lappend dirty [[$pad findITerm A] getNet] [[$pad findITerm Y] getNet]
    }
    lappend dirty {*}[dirty_nets [lmap driver $resized_drivers {$block findInst $driver}]]
}
lassign [span] first last mean
puts [format "route_clock: skew: %d moves, %d delay buffers; clk registers from %.1f to %.1f ps, mean %.1f ps; setup %.2f ps, hold %.2f ps" \
    $skew_steps $pads $first $last $mean [worst max] [worst min]]

if {$removed || $pads || [llength $resized_drivers]} {
    puts "route_clock: $removed delay buffers removed, $pads added, [llength $resized_drivers] drivers resized"
    route_again $block [lsort -unique $dirty] route_clock
}
check_placement -verbose
write_db $build/route_clock.odb

# REPORTS
extract_route $build/route_clock.spef
read_spef -corner typical $build/route_clock.spef
read_sdc constraints/teasel_cwe_func.sdc
unset_case_analysis [get_ports $scan_enable_port]
measure
lassign [span] first last mean
set macro_latest [tcl::mathfunc::max {*}[lmap {driver pins} $macro_pins {latest $pins}]]
set worst_clock_slew [tcl::mathfunc::max {*}[lmap driver [dict keys $groups] {group_slew $driver groups}] \
    {*}[lmap driver [dict keys $macro_pins] {group_slew $driver macro_pins}]]
puts [format "route_clock: extraction of the changed route: clk registers from %.1f to %.1f ps (%.1f ps), mean %.1f ps, latest macro %.1f ps; setup %.2f ps, hold %.2f ps; clock-pin slew %.1f ps at TT" \
    $first $last [expr {$last - $first}] $mean $macro_latest [worst max] [worst min] $worst_clock_slew]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
