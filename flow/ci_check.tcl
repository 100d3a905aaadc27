source flow/settings.tcl
set_thread_count $threads
read_db $build/placed.odb
read_libraries
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "ci: FAIL $message"
    incr failures
}

# CONSTRAINTS
# Endpoints are checked in the functional mode. The shift constraints are read afterwards only so
# that a name in them that matches nothing warns here.
read_sdc constraints/teasel_cwe_func.sdc
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
read_sdc constraints/teasel_cwe_shift.sdc

# MACROS
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set notch {}
foreach obstruction [$block getObstructions] {
    set notch [$obstruction getBBox]
}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro [$inst getName] leaves the die"
    }
    if {$notch ne "" && [$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} {
        fail "macro [$inst getName] enters the notch"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro [$inst getName] is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net: $message"
    }
}

# PLACEMENT
if {[catch {check_placement} message]} {
    fail "placement: $message"
}

puts "ci: [llength $macros] macros, $failures failures"
if {$failures} {
    exit 1
}
