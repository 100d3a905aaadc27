source flow/settings.tcl
set_thread_count $threads
read_db $build/stitch.odb
read_libraries
read_sdc constraints/teasel_cwe_func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
source flow/clock_groups.tcl

# The scan enable is left free in the flow, so that its net is buffered here and the shift paths
# get hold repair later. Sign-off holds it in each mode by the SDC.
unset_case_analysis [get_ports $scan_enable_port]

# PORT BUFFERS
# buffer_ports skips an input under case analysis, so test_mode is freed while the buffers go in.
unset_case_analysis [get_ports $test_mode_port]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set_case_analysis 0 [get_ports $test_mode_port]

# CLOCK GATE CLONES
# One gate for 512 flip-flops sits at the top of its own subtree, so its clock comes about 200 ps
# before the registers' and its enable path loses that time. Each gate is cloned for every group
# of at most gate_group_size flip-flops within gate_group_span, by location, and drives its group
# without a tree below it. The clones are made here, so that repair buffers their shared enables
# with the rest.
set clones 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    $gate swapMaster [[ord::get_db] findMaster $gate_master]
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $x $y $iterm]
        }
    }
    set group_list {}
    foreach group [bisect_groups $sinks $gate_group_size [expr {$gate_group_span * [$block getDbUnitsPerMicron]}]] {
        set members {}
        foreach sink $group {
            lappend members [lindex $sink 2]
        }
        lappend group_list $members
    }
    if {[llength $group_list] < 2} continue

    # The first group stays on the gate itself.
    set index 0
    foreach members [lrange $group_list 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_clone_$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [centroid $members] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
    }
    lassign [centroid [lindex $group_list 0]] x y
    $gate setLocation $x $y
}
puts "place: $clones clock gate clones added"

# EXPECTED CLOCK ARRIVALS
# With ideal clocks, repair would not see that the tree clocks the gate clones about gate_lead
# and the macros about macro_lead before the registers. Those leads are given to it here.
set gate_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"]
set_clock_latency -[expr {$gate_lead}] $gate_clock_pins
set macro_clock_pins {}
foreach name $macro_clock_pin_names {
    foreach pin [get_pins -quiet -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name == $name"] {
        lappend macro_clock_pins $pin
    }
}
set_clock_latency -[expr {$macro_lead}] $macro_clock_pins
puts "place: expected leads on [llength $gate_clock_pins] gate and [llength $macro_clock_pins] macro clock pins"

# ELECTRICAL AND SETUP REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_share
global_connect

# LEGALIZATION
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/placed.odb
save_image -web -width 1600 $build/placed.png
