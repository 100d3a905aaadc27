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

# DATABASE, DEF AND NETLIST
write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog $eco_build/final.v
write_verilog -include_pwr_gnd $eco_build/final_pg.v

# REPORTS
set ::clock_tree_built 1
read_sdc constraints/teasel_cwe_func.sdc
# Extracted and read back per corner as in the final stage; extract_parasitics alone leaves the
# timer without parasitics.
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/eco_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_build/eco_route.spef
}
report_port_slack routed $eco_repair_ports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
