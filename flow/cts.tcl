source flow/settings.tcl
set_thread_count $threads
read_db $build/placed.odb
read_libraries
read_sdc constraints/teasel_cwe_func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]
set block [ord::get_db_block]
source flow/clock_groups.tcl

# The platform's clock wire estimate is for a low layer; the tree is routed on M5 and above.
set_wire_rc -clock -layer $clock_wire_layer

# LEAF DRIVERS
# Every register gets a leaf driver of about the same strength and load: a clock-gate clone for the
# gated registers (made at placement) and a leaf buffer for each compact group of the free ones.
# Each macro clock pin gets a buffer of its own beside it, since the tree builder would otherwise
# give the macros a branch far ahead of the registers. The tree is then built over the leaf
# drivers alone, so that the gated and the free registers and the macros sit at the same depth.
proc insert_driver {block master name source iterms} {
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    # The net is not named after its driver: a parasitic node such as clkleaf_clk_59:68 would then
    # read as a pin of the instance, and the SPEF reader drops it (STA-1652).
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$driver findITerm A] connect $source
    [$driver findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    lassign [centroid $iterms] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    return $driver
}

set root_nets {}
foreach port $scan_clocks {
    set root [[$block findBTerm $port] getNet]
    lappend root_nets [$root getName]
    set sinks {}
    set macro_pins {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            lappend macro_pins $iterm
        } elseif {![string match ICG* [$master getName]]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $x $y $iterm]
        }
    }
    set index 0
    foreach group [bisect_groups $sinks $gate_group_size [expr {$gate_group_span * [$block getDbUnitsPerMicron]}]] {
        insert_driver $block $leaf_buffer clkleaf_${port}_$index $root [lmap sink $group {lindex $sink 2}]
        incr index
    }
    set macros 0
    foreach iterm $macro_pins {
        insert_driver $block $macro_clock_buffer clkmacro_${port}_$macros $root [list $iterm]
        incr macros
    }
    puts "cts: $index leaf buffers over [llength $sinks] free registers and $macros macro clock buffers on $port"
}
detailed_placement

# TREE
# Only the root nets get a tree; the nets below the leaf drivers are final.
clock_tree_synthesis -clk_nets $root_nets -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -dont_use_dummy_load
set_propagated_clock [all_clocks]

# BRANCHES
# The tree builder's level above its leaf clusters ends in four nets on clk, each over a quarter of
# the L (up to 130 x 68 um with 10 to 14 cluster buffers), and routed on the upper layers such a
# net's far inputs lose the slew limit. Each of those nets is cut into groups of at most
# branch_group_size cluster buffers within branch_group_span um of half perimeter, and each group
# gets a buffer of its own at its centre. Every group gets one, however small, so that all leaves
# keep the same depth. The net's own driver moves to the centre of its branches. The macro buffers
# and late leaf drivers raised below then hang on these shorter nets.
set branches 0
foreach port $scan_clocks {
    set upper_nets [dict create]
    foreach inst [$block getInsts] {
        if {[string match clkbuf_leaf_*_$port [$inst getName]]} {
            dict set upper_nets [[$inst findITerm A] getNet] 1
        }
    }
    foreach net [dict keys $upper_nets] {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend sinks [list $x $y $iterm]
            }
        }
        set groups [bisect_groups $sinks $branch_group_size \
            [expr {$branch_group_span * [$block getDbUnitsPerMicron]}]]
        set inputs {}
        foreach group $groups {
            set branch [insert_driver $block $branch_buffer clkbranch_${port}_$branches $net \
                [lmap sink $group {lindex $sink 2}]]
            lappend inputs [$branch findITerm A]
            incr branches
        }
        # The tree builder's buffer of this net stands at an H-tree branch point, up to 110 um from
        # the far branches of its quarter; it moves to their centre.
        set driver [[$net getFirstOutput] getInst]
        lassign [centroid $inputs] x y
        $driver setLocation $x $y
        puts "cts: [$net getName] cut into [llength $groups] branches over [llength $sinks] cluster buffers"
    }
}
detailed_placement

# EARLY SOURCES
# A macro's buffer takes its clock from one tree level above the leaf drivers, since the macros
# need macro_lead ahead of the registers for their input hold, and so does each leaf driver whose
# registers arrive later than the balance target below by more than a pad step. The pads then
# bring each back to its target.
proc hoist {input} {
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set upper [[[$iterm getInst] findITerm A] getNet]
            $input disconnect
            $input connect $upper
            return 1
        }
    }
    return 0
}

proc driver_input {driver} {
    return [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
}

# LEAF BALANCE
# The tree leaves its sinks spread by tens of picoseconds over the L. Each leaf driver of clk whose
# registers arrive ahead of the pad_percentile of all groups gets delay buffers on its input, one
# for each whole pad_step of the difference, and each macro likewise up to macro_lead ahead of that
# target. The target is fixed in the first round, and later rounds add to what is still early.
proc leaf_arrivals {block clock} {
    set arrivals [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} {
                dict lappend arrivals [$load getInst] [get_property $pin arrival_max_rise]
            }
        }
    }
    set means [dict create]
    dict for {driver values} $arrivals {
        dict set means $driver [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

proc macro_arrivals {block} {
    set arrivals [dict create]
    foreach inst [$block getInsts] {
        if {![string match clkmacro_clk_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                dict set arrivals $inst [get_property $pin arrival_max_rise]
            }
        }
    }
    return $arrivals
}

set pads 0
for {set round 0} {$round < $pad_rounds} {incr round} {
    estimate_parasitics -placement
    set registers [leaf_arrivals $block clk]
    foreach driver [dict keys $registers] {
        if {[string match clkmacro_* [$driver getName]]} {
            dict unset registers $driver
        }
    }
    if {$round == 0} {
        set sorted [lsort -real [dict values $registers]]
        set target [lindex $sorted [expr {int([llength $sorted] * $pad_percentile)}]]
        set hoisted 0
        foreach inst [$block getInsts] {
            if {[string match clkmacro_clk_* [$inst getName]]} {
                incr hoisted [hoist [$inst findITerm A]]
            }
        }
        dict for {driver mean} $registers {
            if {$mean > $target + $pad_step} {
                incr hoisted [hoist [driver_input $driver]]
            }
        }
        puts "cts: $hoisted macro buffers and late leaf drivers fed from one tree level up"
        estimate_parasitics -placement
        set registers [leaf_arrivals $block clk]
        foreach driver [dict keys $registers] {
            if {[string match clkmacro_* [$driver getName]]} {
                dict unset registers $driver
            }
        }
    }
    set wanted [dict create]
    dict for {driver mean} $registers {
        dict set wanted $driver [expr {int(($target - $mean) / $pad_step)}]
    }
    dict for {driver arrival} [macro_arrivals $block] {
        dict set wanted $driver [expr {int(($target - $macro_lead - $arrival) / $pad_step)}]
    }
    set added 0
    dict for {driver count} $wanted {
        set input [driver_input $driver]
        for {set step 0} {$step < $count} {incr step} {
            insert_driver $block $pad_buffer clkpad_$pads [$input getNet] [list $input]
            incr pads
            incr added
        }
    }
    puts [format "cts: round %d, target %.1f ps, %d delay buffers added" $round $target $added]
    if {!$added} break
}
detailed_placement

# FIGURES
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set sorted [lsort -real $arrivals]
set count [llength $sorted]
puts [format "cts: clk registers from %.1f to %.1f ps, 1%% to 99%% from %.1f to %.1f ps, mean %.1f ps, target %.1f ps" \
    [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {$count / 100}]] \
    [lindex $sorted [expr {$count * 99 / 100}]] [expr {[tcl::mathop::+ {*}$sorted] / $count}] $target]
dict for {driver arrival} [macro_arrivals $block] {
    puts [format "cts: %s drives a macro clock at %.1f ps" [$driver getName] $arrival]
}
report_clock_skew

global_connect
write_db $build/cts.odb
