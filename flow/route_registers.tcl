source flow/settings.tcl
source flow/route_common.tcl
set_thread_count $route_threads
read_db $build/route_eco.odb
read_libraries
set block [ord::get_db_block]

# SETTINGS OF THIS STAGE
# The registers at the ends of the last setup misses take their SLVT twin, which has the same size,
# pins and routing-layer obstructions as the LVT flip-flop (the library's flavours differ in their
# threshold layers alone), so no cell moves and every wire, the clock's too, stays as routed. The
# route_eco stage's extraction then times the changed database exactly. The route_eco stage
# resizes only combinational cells, because the nets of a resized cell are routed again and its
# figure then moves.
# Endpoints under this setup slack (ps) have their registers considered.
set twin_setup_margin 8
# A register takes its twin only where the hold slack at each of its data pins is at least this
# (ps), at every corner, since the twin is faster.
set twin_hold_guard 10

foreach corner {slow fast} {
    read_spef -corner $corner $build/route_eco.spef
}
set ::clock_tree_built 1
read_sdc constraints/teasel_cwe_func.sdc
unset_case_analysis [get_ports $scan_enable_port]

proc register {inst} {
    return [expr {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]}]
}

# The SLVT twin of a master on the same footprint, or "".
proc twin {master} {
    set name [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_SL]
    if {$name eq [$master getName]} {
        return ""
    }
    set other [[ord::get_db] findMaster $name]
    if {$other eq "NULL" || [routed_shapes $master] ne [routed_shapes $other]} {
        return ""
    }
    return $name
}

puts "route_registers: extraction of the route_eco stage: setup [format %.2f [worst max]] ps, hold [format %.2f [worst min]] ps"

# CHOICE
# Everything is read before the first change. A path search frees the path ends of the one before,
# and the timer's path search can stop on an assertion (sta::Path::prevArc) after registers have
# changed master by replace_cell in the session. So the registers are chosen on the route_eco
# stage's timing alone, and the changed database is timed again only after the SPEF is read anew,
# which times every net again.
set candidates [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $twin_setup_margin] {
    set slack [get_property $path_end slack]
    foreach pin [list [get_property $path_end endpoint] [get_property $path_end startpoint]] {
        if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL"} continue
        set inst [$db_pin getInst]
        if {![register $inst]} continue
        set name [$inst getName]
        if {![dict exists $candidates $name] || $slack < [dict get $candidates $name]} {
            dict set candidates $name $slack
        }
    }
}
set chosen {}
foreach {name slack} $candidates {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set other [twin $master]
    if {$other eq ""} {
        puts "route_registers: [$inst getName] [$master getName] has no twin on its footprint"
        continue
    }
    set hold 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set pin_hold [get_property $pin slack_min]
        if {$pin_hold ne "INF"} {
            set hold [expr {min($hold, $pin_hold)}]
        }
    }
    if {$hold < $twin_hold_guard} {
        puts "route_registers: [$inst getName] kept: setup [format %.2f $slack] ps, hold [format %.2f $hold] ps at its pins"
        continue
    }
    lappend chosen [list $inst $other $slack $hold]
}

# CHANGE
foreach item $chosen {
    lassign $item inst other slack hold
    puts "route_registers: [$inst getName] [[$inst getMaster] getName] -> $other (setup [format %.2f $slack] ps, hold [format %.2f $hold] ps at its pins)"
    replace_cell [sta::find_instance [$inst getName]] $other
    if {[[$inst getMaster] getName] ne $other} {
        error "route_registers: [$inst getName] did not take $other"
    }
}
puts "route_registers: [llength $chosen] of [dict size $candidates] registers at endpoints under $twin_setup_margin ps took their twin"
check_placement -verbose
write_db $build/route_registers.odb

# REPORTS
# The wires are the route_eco stage's, so its SPEF still holds; read again, it times every net anew.
foreach corner {slow fast} {
    read_spef -corner $corner $build/route_eco.spef
}
puts "route_registers: the changed database on the route_eco stage's extraction: setup [format %.2f [worst max]] ps, hold [format %.2f [worst min]] ps"
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
