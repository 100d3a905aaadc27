source flow/settings.tcl
source flow/route_common.tcl
source flow/slew_repair.tcl
source eco/settings.tcl
source eco/ports.tcl
source eco/in_place.tcl
set_thread_count $route_threads
read_db $eco_build/eco_routed.odb
read_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The shared routing procedures write their reports into the ECO's folder.
set build $eco_build

# PORT SETUP
# The ECO repairs its port paths on placement estimates, and its route of a moved port can take
# more than that margin. On the route's extraction, the cells on the worst path of the repaired
# ports are resized first (replace_cell, so the other nets keep their extracted wire) until those
# paths reach the setup margin; a step may not lower the design's worst slack. A cell of the base
# takes only a master that fits in its place.
set eco_setup_margin 15
set eco_setup_steps 40

proc repair_port_setup {block} {
    global eco_repair_ports
    report_port_slack extracted $eco_repair_ports
    resize_for_setup eco_hold port fits_in_place
    report_port_slack resized $eco_repair_ports
}

# SLEW
# The ECO's route can take a base net over the slew limit. The driver of such a net is resized in
# place, to 90% of the limit.
set slew_limit 250
set slew_target 0.9

# HOLD
# The ECO's route shortens some paths that the base had mended, so the revision gets the base's
# hold target again, with the same setup room kept through each delay cell.
set hold_target 8
add_hold_margin $block $eco_build/eco_route.spef $hold_target eco_hold {
    keep_in_place $block
    repair_port_setup $block
    repair_slew_in_place $block eco_hold $slew_limit $slew_target
}

check_kept $block eco_hold

global_connect
check_placement -verbose

write_db $eco_build/eco_hold.odb

# REPORTS
extract_route $eco_build/eco_hold.spef
read_sdc constraints/teasel_cwe_func.sdc
report_port_slack routed $eco_repair_ports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
