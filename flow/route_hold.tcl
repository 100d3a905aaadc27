source flow/settings.tcl
source flow/route_common.tcl
source flow/slew_repair.tcl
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
# Resizing for setup stops at the same margin, or after eco_setup_steps cells.
set hold_target 8
set eco_setup_margin 15
set eco_setup_steps 40
# Slew at every pin of a net whose driver is resized, as a share of the 250 ps limit (route_slew's
# target).
set slew_limit 250
set slew_target 0.85

# SLEW, SETUP AND HOLD
# The drivers that route_slew's buffering placed judge their wires on the resizer's estimate, and
# a few of them drive long wires over the slew limit; on the extraction they are resized first, as
# in route_slew. The clock stage's moves leave the setup paths that they could not raise, whose
# cells are resized next, as in route_eco, up to this stage's setup margin. The delay cells follow.
add_hold_margin $block $build/route_clock.spef $hold_target route_hold {
    resize_slow_drivers route_hold $slew_limit $slew_target
    set setup_steps [resize_for_setup route_hold]
    puts "route_hold: after resizing for setup ($setup_steps steps)"
    report_worst_slack -max
}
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
