source flow/settings.tcl
set corner $::env(VIEW_CORNER)
# The ECO's views come from its own folder.
if {[info exists ::env(VIEW_BUILD)]} {
    set build $::env(VIEW_BUILD)
}
set views $build/views

# One corner a session, so that the timing model of this corner carries its own delays.
source $platform/liberty_suppressions.tcl
set tag [dict get {slow SS fast FF} $corner]
foreach flavour $vt_flavours {
    foreach file [liberty_files $tag $flavour] { read_liberty $file }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}
read_db $build/final.odb

# The timing views are written without the SDC's driving cell, since the integrating level drives
# the ports itself, and a driver here would be counted into every arc.
file mkdir $views
set source [open constraints/teasel_cwe_func.sdc]
set text [read $source]
close $source
set undriven $build/${design}_func_undriven.sdc
set target [open $undriven w]
foreach line [split $text "\n"] {
    if {![string match set_driving_cell* $line]} {
        puts $target $line
    }
}
close $target
set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]

# As in the final stage: the cuts get the platform's resistance, and the SPEF is read back, since
# extract_parasitics leaves the timer without parasitics and the model would carry no wire delay.
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
report_parasitic_annotation
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
}
