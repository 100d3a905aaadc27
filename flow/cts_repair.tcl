source flow/settings.tcl
set_thread_count $threads
read_db $build/cts.odb
read_libraries
set ::clock_tree_built 1
read_sdc constraints/teasel_cwe_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]

# REPAIR WITH THE TREE IN
# The gate clones share their enable nets, which are buffered here before timing repair.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
# Gate cloning and pin swapping stall the first pass for over 20 minutes at this size, so they
# are left out after the tree, and repair covers the worst share of the endpoints.
repair_timing -setup -setup_margin $setup_margin -repair_tns $tree_tns_share -max_passes $tree_repair_passes \
    -skip_gate_cloning -skip_pin_swap -verbose
# Hold repair may use the kit's delay cells, which the general list bars with the other weak
# cells. Scan paths between tree branches need many of them. It may not break setup for them
# (see the route repair stage).
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/cts_repaired.odb
