# COMMON
set design teasel_cwe
set build build/flow
set threads 8
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Threshold flavours that every stage reads. Synthesis and the tree builder use the masters named
# in these settings, and the routed stages may swap a cell for its twin of another flavour.
set vt_flavours {L R SL}
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64}

# DFFHQx4 has no scan twin, so every flip-flop must map to DFFHQN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

proc liberty_files {corner flavour} {
    global lib_dir
    set tag [dict get {L LVT R RVT SL SLVT} $flavour]
    set files {}
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
        lassign [split $group _] kind date
        lappend files $lib_dir/asap7sc7p5t_${kind}_${tag}_${corner}_nldm_$date
    }
    return $files
}

proc read_libraries {} {
    global vt_flavours macro_masters lib_dir platform
    source $platform/liberty_suppressions.tcl
    define_corners slow fast
    foreach flavour $vt_flavours {
        foreach file [liberty_files SS $flavour] { read_liberty -corner slow $file }
        foreach file [liberty_files FF $flavour] { read_liberty -corner fast $file }
    }
    foreach master $macro_masters {
        read_liberty -corner slow $lib_dir/$master.lib
        read_liberty -corner fast $lib_dir/$master.lib
    }
}

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour $vt_flavours {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    lappend lef_files $platform/lef/$master.lef
}

# SYNTHESIS
set synth_period 941
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set assign_buffer {BUFx2_ASAP7_75t_L A Y}

# FLOORPLAN
# The outline is fixed at RTL freeze, as the L whose core the frozen netlist's cells and macros filled
# to 52%. A later RTL repair raises the utilization, not the outline.
set outline_height 177.12
set macro_area 13853.0
set notch_width 0.6
set notch_height 0.45
set aspect 1.5
set core_margin 2.16
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set macro_halo 2.0
set macro_gap 4.0
# Macro orientation, west and east macro of each pair: R0 has its pins west, MY east. Each array row
# takes 512 bits across it whatever the orientation, so the column pairs face east, where the R
# pins and the compare engine are, and the compare pair faces the corridor and its own channel.
# The central channel then takes one macro's pins, and the strip by the notch the other's.
set pair_orientations {old_image {MY MY} payload {MY MY} mask {MY MY} compare {R0 R0}}
set channel 20.0
set notch_clearance 20.0
set compare_channel 30.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Macro groups by instance name
set old_image_macros *u_old_*
set payload_macros *g_array?2?*
set mask_macros *g_array?1?*
set compare_macros *g_array?0?*
set line_table_macro *u_line_table*
set metadata_macros *u_meta_*

# Pins: horizontal layers on the upright edges, vertical layers on the level ones.
set pin_layers_upright {M4 M6}
set pin_layers_level {M5 M7}
set pin_depth 0.1
set pin_corner_keepout 3.0

# Pin plan: ports, edge, and the stretch of that edge as fractions from its west or south end.
# The notch edges are notch_upright (its vertical edge) and notch_level (its horizontal edge).
set pin_groups {
    {req_*}                               west          0.00 0.50
    {rsp_*}                               west          0.50 1.00
    {m_axi_r*}                            notch_upright 0.00 0.75
    {m_axi_ar*}                           notch_upright 0.75 1.00
    {m_axi_w*}                            notch_level   0.00 0.85
    {m_axi_aw* m_axi_b*}                  notch_level   0.85 1.00
    {ahb_* clk hclk rst_n hreset_n scan_en test_mode scan_in* scan_out*} south 0.06 0.60
}

# SCAN
set scan_enable_port scan_en
set scan_tie {TIELOx1_ASAP7_75t_L L}
set tie_separation 5

# Chains: 15 on clk and 1 on hclk, ports scan_in[i] to scan_out[i] in this order.
set scan_clocks {clk hclk}
set scan_chain_counts {15 1}
set scan_ports 16
set sync_first_stage *_sync*stage1*

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 10.8

# Macro straps on M5 by master: width and pitch. The narrower the macro for its current, the
# closer its straps.
set macro_straps {
    fakeram7_64x256   {0.408 5.4}
    fakeram_256x64    {0.408 3.6}
    fakeregfile_64x64 {0.408 2.7}
}
set macro_strap_spacing 0.2

# PLACEMENT
set place_density 0.50
# Routing reserve per layer, for the placer's congestion estimate and the global router alike.
# M2 and M3 keep half their tracks for pin access over the cell rows. Horizontal routes cross the
# macro region on M4 and M6 alone, since M8 carries the grid, so those keep less.
set route_adjustments {M2 0.5 M3 0.5 M4 0.15 M5 0.25 M6 0.15 M7 0.25}
set cell_padding 1
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set test_mode_port test_mode
set port_buffer BUFx4f_ASAP7_75t_L
set setup_margin 10
set tns_share 100

# CLOCK PLAN
# Macro clock pins, the macros' lead over the registers' mean arrival, and the clock-gate clones
# with the lead that their clocks take over the registers'. Each clone and each leaf buffer drives
# at most gate_group_size registers within a box of gate_group_span um of half perimeter, since
# clones bounded by count alone span over 100 um and their nets break the clock slew limit. The
# span is the tree builder's own cluster diameter below.
set macro_clock_pin_names {clk wclk rclk}
set macro_lead 40
set gate_group_size 24
set gate_group_span 40
set gate_master ICGx4_ASAP7_75t_L
set gate_lead 50

# CLOCK TREE
set clock_wire_layer M5
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 16
set cts_cluster_diameter 40
set leaf_buffer BUFx8_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L
set branch_group_size 8
set branch_group_span 80
set macro_clock_buffer BUFx8_ASAP7_75t_L
set pad_buffer BUFx4_ASAP7_75t_L
set pad_step 20
set pad_percentile 0.9
set pad_rounds 3
set hold_margin 5
set tree_tns_share 20
set tree_repair_passes 5
set hold_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
set hold_buffer_percent 40
# Delay cells for single hold endpoints after routing, each with its delay at SS in ps (about 2.5
# times that at FF; the Liberty tables at small loads), one for each hold_pin_step ps of deficit.
set hold_pin_cells {HB1xp67_ASAP7_75t_R 30 HB2xp67_ASAP7_75t_R 45 HB3xp67_ASAP7_75t_R 60 HB4xp67_ASAP7_75t_R 80}
set hold_pin_step 8
set hold_pin_rounds 3

# ROUTING
# Cut resistance in ohms for extraction: the platform's setRC.tcl figures, with V9 as V8.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
# With these reserves the first global route overflows at the macro pin edges, and the extra
# iterations clear it.
set route_congestion_iterations 40

# DETAILED ROUTE
# The router's stock iteration limit. It peaks at about 23 GB, so it runs with most of the
# machine's cores to itself.
set route_iterations 64
set route_threads 12
set antenna_rounds 3
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
