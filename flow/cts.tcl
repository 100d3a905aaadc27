source flow/settings.tcl
set_thread_count $threads
read_db $build/placed.odb
read_libraries
read_sdc constraints/teasel_cwe_func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]
set block [ord::get_db_block]

# The platform's clock wire estimate is for a low layer; the tree is routed on M5 and above.
set_wire_rc -clock -layer $clock_wire_layer

# MACROS OFF THE TREE
# The tree builder would give the macros a branch of their own far ahead of the registers. They are
# taken off the clock net here and joined to the register tree one level above its leaves below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pin_names} continue
        lappend macro_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins held off the tree"

# TREE
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels -dont_use_dummy_load
set_propagated_clock [all_clocks]

# ROOT DELAY
# The tree builder balances the free registers against its estimate of the gated branches and put
# delay buffers at the head of the free registers' tree; with the gates cloned to the leaves that
# estimate is high. Delay buffers are taken out of that head, one at a time, while the free
# registers still arrive later than the gated ones by more than half a buffer.
proc register_means {block} {
    set free 0.0
    set free_count 0
    set gated 0.0
    set gated_count 0
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string match *clk_regs* [get_full_name [get_nets -of_objects $pin]]]} {
            set free [expr {$free + $arrival}]
            incr free_count
        } else {
            set gated [expr {$gated + $arrival}]
            incr gated_count
        }
    }
    return [list [expr {$free / max($free_count, 1)}] [expr {$gated / max($gated_count, 1)}]]
}

proc head_delay_buffer {block} {
    set head [$block findInst clkbuf_regs_0_clk]
    if {$head eq "NULL"} {
        return ""
    }
    set driver ""
    foreach iterm [[[$head findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match delaybuf* [$driver getName]]} {
        return $driver
    }
    return ""
}

set removed 0
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    lassign [register_means $block] free gated
    set buffer [head_delay_buffer $block]
    puts [format "cts: free registers %.1f ps, gated %.1f ps" $free $gated]
    if {$buffer eq "" || $free - $gated < $head_delay_step / 2} break
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
}
puts "cts: $removed delay buffers taken out of the free registers' tree"

# MACRO BRANCH
# Each macro gets a buffer of its own beside its clock pin, fed from the inner tree net whose arrival
# puts the macro about macro_lead ahead of the registers' mean. Macro inputs need 50 ps of hold,
# which this early edge gives, and their outputs gain the same time for the compare paths.
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set macro_target [expr {$register_mean - $macro_lead}]
puts [format "cts: clk register mean %.1f ps, macro target %.1f ps" $register_mean $macro_target]

# Inner nets: driven by a tree buffer, loading only tree buffers, and reached from the clock port
# through buffers alone. The subtrees below the clock-gate clones are inner nets too, but their
# clocks stop with the enable.
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

set candidates {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![ungated $net]} continue
    set inner 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match clkbuf* [[$iterm getInst] getName]]} {
            set inner 0
        }
    }
    if {!$inner} continue
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {$arrival eq ""} continue
    lassign [$inst getLocation] x y
    lappend candidates [list $net $arrival $x $y]
}

# A tree net feeds at most macro_taps_per_net macro buffers, to keep its own registers on time.
proc nearest_source {candidates x y wanted {current ""}} {
    global macro_wire_delay macro_distance_weight macro_taps_per_net source_use
    set best ""
    set best_cost 1e12
    foreach candidate $candidates {
        lassign $candidate net arrival cx cy
        set used [expr {[dict exists $source_use $net] ? [dict get $source_use $net] : 0}]
        if {$net ne $current && $used >= $macro_taps_per_net} continue
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / 1000.0}]
        set cost [expr {abs($arrival + $distance * $macro_wire_delay - $wanted) + $distance * $macro_distance_weight}]
        if {$cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    return $best
}

set macro_buffers {}
set source_use [dict create]
set index 0
foreach pin $macro_clock_pins {
    lassign $pin iterm original
    lassign [$iterm getAvgXY] found x y
    set source [nearest_source $candidates $x $y [expr {$macro_target - $macro_buffer_delay}]]
    dict incr source_use [lindex $source 0]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_$index]
    set buffer_net [odb::dbNet_create $block clknet_macro_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $source 0]
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend macro_buffers [list $buffer $iterm $source]
    incr index
}
detailed_placement

# The first pick rests on estimates, so each macro's source is chosen again from its measured
# delay behind the source. Sources interact through their loads, so the best pick seen for each
# macro is kept.
proc connect_source {buffer old new} {
    global source_use
    dict incr source_use [lindex $old 0] -1
    dict incr source_use [lindex $new 0]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $new 0]
}

set best_picks [dict create]
for {set round 0} {$round <= $macro_rounds} {incr round} {
    estimate_parasitics -placement
    set moved 0
    set updated {}
    foreach entry $macro_buffers {
        lassign $entry buffer iterm source
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [get_property [get_pins $name] arrival_max_rise]
        set error [expr {abs($arrival - $macro_target)}]
        if {![dict exists $best_picks $name] || $error < [lindex [dict get $best_picks $name] 1]} {
            dict set best_picks $name [list $source $error]
        }
        if {$round < $macro_rounds && $error > $macro_tolerance} {
            set behind [expr {$arrival - [lindex $source 1]}]
            lassign [$buffer getLocation] x y
            set choice [nearest_source $candidates $x $y [expr {$macro_target - $behind}] [lindex $source 0]]
            if {[lindex $choice 0] ne [lindex $source 0]} {
                connect_source $buffer $source $choice
                set source $choice
                incr moved
            }
        }
        lappend updated [list $buffer $iterm $source]
    }
    set macro_buffers $updated
    puts "cts: round $round, $moved macro sources moved"
    if {!$moved} break
}

set updated {}
foreach entry $macro_buffers {
    lassign $entry buffer iterm source
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set best [lindex [dict get $best_picks $name] 0]
    if {[lindex $best 0] ne [lindex $source 0]} {
        connect_source $buffer $source $best
    }
    lappend updated [list $buffer $iterm $best]
}
set macro_buffers $updated

estimate_parasitics -placement
foreach entry $macro_buffers {
    lassign $entry buffer iterm source
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts [format "cts: %s from %s, arrives at %.1f ps" $name [[lindex $source 0] getName] \
        [get_property [get_pins $name] arrival_max_rise]]
}
report_clock_skew

global_connect
write_db $build/cts.odb
