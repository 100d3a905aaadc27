# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so their arcs carry 10% instead of 5%, and so do
# their setup checks. An early derate on a check would shrink the hold requirement, so it has none.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay -cell_check $sram_cells

# MODE
# Functional mode: scan shift and the test bypass of the reset synchronizers are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 24 [current_design]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# TRANSPORT (clk)
set transport_in [get_ports {req_valid req_data* rsp_ready}]
set transport_out [get_ports {req_ready rsp_valid rsp_data* rsp_tag* rsp_status*}]
set_input_delay {*}$core_edge -max 470 $transport_in
set_input_delay {*}$core_edge -min 0 $transport_in
set_output_delay {*}$core_edge -max 470 $transport_out
set_output_delay {*}$core_edge -min 0 $transport_out

# AXI READ (clk)
set axi_read_in [get_ports {m_axi_arready m_axi_rvalid m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast}]
set axi_read_out [get_ports {m_axi_arvalid m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arcache* m_axi_arprot* m_axi_arqos* m_axi_arlock m_axi_rready}]
set_input_delay {*}$core_edge -max 424 $axi_read_in
set_input_delay {*}$core_edge -min 0 $axi_read_in
set_output_delay {*}$core_edge -max 424 $axi_read_out
set_output_delay {*}$core_edge -min 0 $axi_read_out

# AXI WRITE (clk)
set axi_write_in [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp*}]
set axi_write_out [get_ports {m_axi_awvalid m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awcache* m_axi_awprot* m_axi_awqos* m_axi_awlock m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready}]
set_input_delay {*}$core_edge -max 489 $axi_write_in
set_input_delay {*}$core_edge -min 0 $axi_write_in
set_output_delay {*}$core_edge -max 489 $axi_write_out
set_output_delay {*}$core_edge -min 0 $axi_write_out

# AHB-LITE (hclk)
# hreset_n is released synchronously to hclk by the fabric, so it is budgeted like the bus.
set ahb_in [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_mastlock ahb_ready ahb_wdata* hreset_n}]
set ahb_out [get_ports {ahb_rdata* ahb_readyout ahb_resp}]
set_input_delay {*}$fabric_edge -max 1250 $ahb_in
set_input_delay {*}$fabric_edge -min 0 $ahb_in
set_output_delay {*}$fabric_edge -max 1250 $ahb_out
set_output_delay {*}$fabric_edge -min 0 $ahb_out

# SCAN PORTS
# Chains 0 to 14 run on clk and chain 15 on hclk. Functional mode reads nothing from them.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core_edge -max 470 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 470 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_edge -max 1250 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_edge -max 1250 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[15]}]

# CORE RESET
# rst_n is asserted asynchronously and released through the core reset synchronizer, so it has no clock.
# Its recovery into the synchronizer is bounded by one core period, and removal is left to the synchronizer.
set_max_delay 941 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# Fabric to core: control words are held while a synchronized request crosses, and single bits pass
# two-flip-flop synchronizers. One core period keeps the word settled before the request is seen.
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Fabric to core: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Core to fabric: counter snapshots are held while a synchronized acknowledge crosses. One core
# period, the faster of the two clocks, bounds the skew between the bits of a word.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Core to fabric: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
