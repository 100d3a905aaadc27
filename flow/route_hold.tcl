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

# HOLD
add_hold_margin $block $build/route_clock.spef $hold_target route_hold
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
