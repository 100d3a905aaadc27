source flow/settings.tcl
set_thread_count $threads
read_db $build/global_place.odb
read_libraries
set block [ord::get_db_block]

# CLOCK OF EACH SCAN FLIP-FLOP
# Before the tree a clock pin is driven by the clock port or by a clock gate, whose own clock input
# leads back to the port.
proc clock_root {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set flops [dict create]
foreach clock $scan_clocks {
    dict set flops $clock {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "scan flip-flop [$inst getName] is clocked from '$clock', not from one of $scan_clocks"
    }
    dict lappend flops $clock $inst
}

# CHAIN ORDER
# The flip-flops of a domain are cut into vertical stripes of equal count, one chain each. Each
# stripe is walked south to north, one clock-gate group after another, because a link between
# branches of the tree needs hold buffers. A synchronizer's first stage never ends a chain.
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

set chains {}
set port_index 0
foreach clock $scan_clocks count $scan_chain_counts {
    set members {}
    foreach inst [dict get $flops $clock] {
        lappend members [list {*}[location $inst] $inst [[[$inst findITerm CLK] getNet] getName]]
    }
    set members [lsort -integer -index 0 $members]
    set total [llength $members]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set stripe [lsort -index 3 [lsort -integer -index 1 [lrange $members $first $last]]]
        set order {}
        foreach member $stripe {
            lappend order [lindex $member 2]
        }
        set end [llength $order]
        while {[string match $sync_first_stage [[lindex $order end] getName]]} {
            set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
            if {[incr end -1] == 0} {
                error "chain $port_index holds synchronizer first stages only"
            }
        }
        lappend chains [list $port_index $clock $order]
        incr port_index
    }
}
if {$port_index != $scan_ports} {
    error "$port_index chains planned for $scan_ports scan port pairs"
}

# STITCHING
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set report [open $build/scan_chains.txt w]
foreach chain $chains {
    lassign $chain index clock order
    set scan_in "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"
    set previous [port_net $block $scan_in]

    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            $qn connect $previous
        }
    }

    # The RTL ties scan_out low; the port now takes the last flip-flop's output, and the port
    # buffers come in the placement stage.
    set out_bterm [$block findBTerm $scan_out]
    set tied [$out_bterm getNet]
    $out_bterm disconnect
    if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
    $out_bterm connect $previous

    puts $report "chain $index clock $clock length [llength $order] scan_in scan_in\[$index\] scan_out scan_out\[$index\]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    puts "scan: chain $index on $clock, [llength $order] flip-flops"
}
close $report

# Tie cells that fed only scan inputs now drive nothing.
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm [lindex $scan_tie 1]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan: $removed unused tie cells removed"
global_connect

write_db $build/stitch.odb
