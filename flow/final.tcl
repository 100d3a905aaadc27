source flow/settings.tcl
set_thread_count $threads
read_db $build/route_clock.odb
read_libraries

global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# EXTRACTION
# The technology LEF gives the cuts no resistance, so they get the platform's figures first.
# extract_parasitics leaves the timer without parasitics, which is why the SPEF is written and read
# back, ahead of the SDC, whose port budgets follow the clock's mean arrival.
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
# Each corner reads the SPEF: read once with several corners loaded, it has left fast-corner hold
# about 6 ps off the sign-off command's (the command's notes on closing, ASAP7).
foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}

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
