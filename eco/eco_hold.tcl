source flow/settings.tcl
source flow/route_common.tcl
source eco/settings.tcl
source eco/ports.tcl
set_thread_count $route_threads
read_db $eco_build/eco_routed.odb
read_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The shared routing procedures write their reports into the ECO's folder.
set build $eco_build

# HOLD
# The ECO's route shortens some paths that the base had mended, so the revision gets the base's
# hold target again, with the same setup room kept through each delay cell.
set hold_target 8
set eco_setup_margin 15
set eco_setup_steps 40
add_hold_margin $block $eco_build/eco_route.spef $hold_target eco_hold

global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog $eco_build/final.v
write_verilog -include_pwr_gnd $eco_build/final_pg.v

# REPORTS
extract_route $eco_build/final.spef
read_sdc constraints/teasel_cwe_func.sdc
report_port_slack routed $eco_repair_ports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
