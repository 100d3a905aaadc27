# Procedures that the routing stages of the base flow and of the ECO share.

# The fill and decap cells of every threshold flavour: each flavour has its own implant, so rows
# need fill of every flavour.
proc fill_masters {} {
    global vt_flavours fill_cells
    set fillers {}
    foreach flavour $vt_flavours {
        foreach cell $fill_cells {
            lappend fillers [string map [list _ASAP7_75t_L _ASAP7_75t_$flavour] $cell]
        }
    }
    return $fillers
}

# The signal nets on the pins of the given cells.
proc dirty_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Detailed route of the nets without wires, then antenna repair. A routed block can stop with
# DRT-1231 (a pin without an access point) on a net that was not touched. The net of the pin that
# it names then loses its wires too, and the route runs again, at most twice.
proc route_unrouted {block drc_report label} {
    global route_iterations antenna_rounds
    for {set attempt 1} {1} {incr attempt} {
        # The error itself carries only its code, so the pin is read from the router's messages.
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1} message]
        set route_messages [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set nets {}
        foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_messages] {
            set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst ne "NULL"} {
                lappend nets [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
            }
        }
        if {$attempt > 2 || ![llength $nets]} {
            error $message
        }
        puts "$label: DRT-1231 on [llength $nets] nets, destroying their wires"
        destroy_wires [lsearch -all -inline -not -exact $nets NULL]
    }
    for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
    }
}
