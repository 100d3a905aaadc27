source flow/settings.tcl
source flow/route_common.tcl
set_thread_count $route_threads
read_db $build/route_clock.odb
read_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SETTINGS OF THIS STAGE
# Hold is mended once the clock stage has moved its groups. The block keeps 6 ps of hold at every
# corner and mode, because a level that times it flat reads hold inside it a few ps worse than the
# block alone, and the target leaves room for the new route of the changed nets. Nothing repairs
# setup after this stage, so each delay cell must leave more setup slack than in route_eco.
set hold_target 8
set eco_setup_margin 15
set eco_setup_steps 40

# PARASITICS
foreach corner {slow fast} {
    read_spef -corner $corner $build/route_clock.spef
}
set ::clock_tree_built 1
read_sdc constraints/teasel_cwe_func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]
puts "route_hold: extraction of the clock stage's route"
report_worst_slack -max
report_worst_slack -min
report_tns

# HOLD
remove_fillers
set start [cell_state $block]
mend_hold $hold_target route_hold
set changed [legalize_changed $block $start]
puts "route_hold: [llength $changed] cells added"
report_delay_cell_distance $block route_hold_hold_* route_hold

# REROUTE
route_changed $block $changed route_hold
write_db $build/route_hold.odb

# REPORTS
extract_route $build/route_hold.spef
read_sdc constraints/teasel_cwe_func.sdc
unset_case_analysis [get_ports $scan_enable_port]
puts "route_hold: extraction of the changed route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
