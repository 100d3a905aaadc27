source flow/settings.tcl
source flow/route_common.tcl
set_thread_count $route_threads
read_db $build/route.odb
read_libraries
set block [ord::get_db_block]

# SETTINGS OF THIS STAGE
# The second repair round works on the estimate of the new global route. Repair on the extracted
# route alone leaves the nets that it makes without parasitics, since the route's SPEF does not
# know them, so the timer sees them without wires and the new route reads far worse. The margins
# cover what the new route's estimate still misses against the extraction of the same route.
set reroute_slew_margin 15
set reroute_cap_margin 15
set reroute_hold_margin 10

# PARASITICS
# Extracted from the detailed route by the route_extract stage, in a session of its own, so that
# the wires that stay keep the router's patches. Each corner reads the SPEF, as in the final stage.
foreach corner {slow fast} {
    read_spef -corner $corner $build/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/teasel_cwe_func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# STATE BEFORE REPAIR
remove_fillers
set cells_before [cell_state $block]

# REPAIR
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $tree_tns_share -max_passes $tree_repair_passes \
    -skip_gate_cloning -skip_pin_swap -verbose
# Hold is repaired by delay cells on the endpoints' own pins alone (below). The tool's hold repair
# puts delay cells on stems that setup-critical paths share with hold-critical loads when it may
# break setup, and without that leave it does not finish at this size.

# LOAD-PIN DELAY CELLS
# Each endpoint that misses hold gets a delay cell on its own pin, which delays that endpoint
# alone: one hold_pin_step of deficit at FF for each step up the list of cells, and only where the
# endpoint's setup slack covers the cell's delay at SS. Up to hold_pin_rounds rounds; what is left
# is reported. insert_buffer appends a number to the names that it is given.
proc hold_endpoints {margin} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin] {
        lappend ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }
    return $ends
}

set dbu [$block getDbUnitsPerMicron]
set hold_pin_count 0
proc load_pin_delay_cells {margin label} {
    global hold_pin_rounds hold_pin_step hold_pin_cells setup_margin hold_pin_count dbu
    for {set round 0} {$round < $hold_pin_rounds} {incr round} {
        set added 0
        set skipped 0
        foreach {name slack} [hold_endpoints $margin] {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                incr skipped
                continue
            }
            set step [expr {min(int(($margin - $slack) / $hold_pin_step), [llength $hold_pin_cells] / 2 - 1)}]
            lassign [lrange $hold_pin_cells [expr {2 * $step}] [expr {2 * $step + 1}]] cell slow_delay
            if {[get_property $pin slack_max] < $setup_margin + $slow_delay} {
                incr skipped
                continue
            }
            # At the pin itself, since a macro's origin lies at its corner, up to 75 um from its pins.
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name holdpin_${hold_pin_count}_ -net_name holdpin_${hold_pin_count}_net_
            incr hold_pin_count
            incr added
        }
        puts "route_repair: $label hold round $round, $added load-pin delay cells added, $skipped endpoints left for want of setup slack or a cell pin"
        if {!$added} break
    }
}
load_pin_delay_cells $hold_margin "extracted route"
report_worst_slack -max
report_worst_slack -min
report_tns

set changed [legalize_changed $block $cells_before]
report_delay_cell_distance $block holdpin_* route_repair

# REROUTE
# Every signal wire off the clock tree is removed and the design is routed again from a new global
# route. Kept wires with only the touched nets rerouted leave thousands of shorts and end-of-line
# violations that the router does not clear, and new pins fall outside the old guides. The clock
# nets keep their wires, which repair leaves alone: rerouted, some branches come out tens of ps
# slower for the same capacitance, away from the extraction that repair worked from.
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "route_repair: [llength $changed] cells added or resized, $destroyed nets unrouted"
pin_access
# Resistance-aware, so that the critical nets (the router's stock 10% with the worst slack, named
# here) go to the layers of lower resistance.
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -critical_nets_percentage 10 -resistance_aware \
    -congestion_report_file $build/congestion_route_repair.rpt -verbose

# REPAIR ON THE NEW GLOBAL ROUTE
# Every net now has a route, so the timer sees the nets that the first round made. Repair works on
# the global route's estimate, which the resizer keeps up to date as it changes nets; the delay
# cells and the legalization that follow are routed by the incremental global route.
estimate_parasitics -global_routing
puts "route_repair: estimate on the new global route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set cells_before [cell_state $block]
repair_design -slew_margin $reroute_slew_margin -cap_margin $reroute_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $tree_tns_share -max_passes $tree_repair_passes \
    -skip_gate_cloning -skip_pin_swap -verbose
global_route -start_incremental
load_pin_delay_cells $reroute_hold_margin "global route"
set changed_again [legalize_changed $block $cells_before]
global_route -end_incremental -critical_nets_percentage 10 -resistance_aware \
    -congestion_report_file $build/congestion_route_repair2.rpt
report_delay_cell_distance $block holdpin_* route_repair
estimate_parasitics -global_routing
puts "route_repair: [llength $changed_again] cells added or resized on the new global route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
# The globally routed state, so that the detailed route can be tried again without the repair.
write_db $build/route_repair_global.odb

filler_placement [fill_masters]
global_connect
check_placement -verbose

route_unrouted $block $build/route_repair_drc.rpt route_repair
check_antennas -report_file $build/antennas.rpt

write_db $build/route_repaired.odb

# REPORTS
extract_route $build/route_repaired.spef
read_sdc constraints/teasel_cwe_func.sdc
unset_case_analysis [get_ports $scan_enable_port]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
