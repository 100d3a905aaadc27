source flow/settings.tcl
source flow/route_common.tcl
set_thread_count $threads
# The ECO's final database comes from its own folder.
if {[info exists ::env(FINAL_BUILD)]} {
    set build $::env(FINAL_BUILD)
}
read_db $build/route_close.odb
read_libraries

global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# EXTRACTION
extract_route $build/final.spef

# REPORTS
set ::clock_tree_built 1
read_sdc constraints/teasel_cwe_func.sdc
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
