source flow/settings.tcl
source flow/route_common.tcl
set_thread_count $route_threads
read_db $build/route_slew.odb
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

# PARASITICS
foreach corner {slow fast} {
    read_spef -corner $corner $build/route_slew.spef
}
set ::clock_tree_built 1
read_sdc constraints/teasel_cwe_func.sdc
# The resizer needs wire values to start, though the extracted wires time every net that it keeps.
source $platform/setRC.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]
puts "route_eco: extraction of the route_slew stage"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

remove_fillers
set start [cell_state $block]

# SETUP
set setup_steps [resize_for_setup route_eco]
puts "route_eco: after resizing for setup ($setup_steps steps)"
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
