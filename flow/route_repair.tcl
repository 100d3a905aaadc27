source flow/settings.tcl
set_thread_count $route_threads
read_db $build/route.odb
read_libraries
set block [ord::get_db_block]

# NET NAMES
# The tree stage names each new driver's net after the driver (clkleaf_clk_59 and so on). A parasitic
# node of such a net, clkleaf_clk_59:68, then reads as a pin of the instance, and the reader drops it
# (STA-1652). Such nets get a suffix before extraction.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "route_repair: $renamed nets renamed"

# EXTRACTION
# As in the final stage, so that repair sees the sign-off parasitics of the routed wires.
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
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
# Each cell's master and place, so that the cells that repair adds or resizes can be found.
proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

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
# The delay cells are free for hold repair alone. With them free from the start, slew repair used
# HB1xp67 as a repeater on 82 long nets (277 ps in one on the worst path of the first run).
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_dont_use [get_lib_cells $hold_cells]
report_worst_slack -max
report_worst_slack -min
report_tns

# LEGALIZATION
# Only the new and resized cells may move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# REROUTE
# Every signal wire is removed and the whole design is routed again from a new global route.
# Rerouting only the nets that repair touched, with the incremental global route started in this
# session, left new pins outside the guides: the detailed router then stopped at its first
# iteration with 1,769 connectivity breaks (runs/routing.rst). A new global route of every net
# gives guides that agree with the legalized cells, at the cost of a whole detailed route.
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "route_repair: [llength $changed] cells added or resized, $destroyed nets unrouted"
pin_access
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file $build/congestion_route_repair.rpt -verbose

set fillers {}
foreach flavour $vt_flavours {
    foreach cell $fill_cells {
        lappend fillers [string map [list _ASAP7_75t_L _ASAP7_75t_$flavour] $cell]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

detailed_route -output_drc $build/route_repair_drc.rpt -droute_end_iter $route_iterations -verbose 1
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $build/route_repair_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $build/antennas.rpt

write_db $build/route_repaired.odb
