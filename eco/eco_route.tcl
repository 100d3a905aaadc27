source flow/settings.tcl
source flow/route_common.tcl
source eco/settings.tcl
source eco/ports.tcl
read_db $eco_build/eco_placed.odb
read_libraries
set block [ord::get_db_block]

# DETAILED ROUTE AND ANTENNAS
# Only nets without wires are routed.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
route_unrouted $block $eco_build/route_drc.rpt eco
check_antennas -report_file $eco_build/antennas.rpt

global_connect
check_placement -verbose

write_db $eco_build/eco_routed.odb

# REPORTS
extract_route $eco_build/eco_route.spef
set ::clock_tree_built 1
read_sdc constraints/teasel_cwe_func.sdc
report_port_slack routed $eco_repair_ports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
