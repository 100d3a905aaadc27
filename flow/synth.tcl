yosys -import
source flow/settings.tcl

file mkdir $build/lib
set map_libs {}
foreach file [liberty_files SS [lindex $vt_flavours 0]] {
    set plain $build/lib/[file rootname [file tail $file]].lib
    if {[file extension $file] eq ".gz"} {
        exec gunzip -c $file > $plain
    } else {
        file copy -force $file $plain
    }
    lappend map_libs $plain
}
set seq_lib [lindex [lsearch -all -inline $map_libs *SEQ*] 0]

# CELLS AND MACROS AS BLACK BOXES
foreach flavour $vt_flavours {
    foreach file [liberty_files SS $flavour] {
        read_liberty -lib -ignore_miss_func $file
    }
}
foreach master $macro_masters {
    read_liberty -lib $lib_dir/$master.lib
}

# ELABORATE
read_slang --ignore-assertions --top $design {*}$::env(SYNTH_FILES)
hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -top $design -flatten

# Flip-flops take the names of the registers they hold.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# FLIP-FLOPS
set dont_use_flags {}
foreach pattern $dont_use {
    lappend dont_use_flags -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_flags
opt

# COMBINATIONAL MAPPING
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load"
close $handle
set liberty_flags {}
foreach file $map_libs {
    lappend liberty_flags -liberty $file
}
# Delay-driven mapping with restructuring, because the default script keeps ripple chains.
abc -script flow/abc_speed.script -D $synth_period -constr $constraints {*}$liberty_flags {*}$dont_use_flags
opt_clean -purge

# TIES AND ASSIGNMENTS
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$assign_buffer
opt_clean -purge
check

# REPORTS
set stat_libs $map_libs
foreach master $macro_masters {
    lappend stat_libs $lib_dir/$master.lib
}
set stat_flags {}
foreach file $stat_libs {
    lappend stat_flags -liberty $file
}
lappend stat_flags -liberty [lindex [liberty_files SS R] end]
tee -o $build/synth_stat.txt stat {*}$stat_flags

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
