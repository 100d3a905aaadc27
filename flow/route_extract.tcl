source flow/settings.tcl
set_thread_count $threads
read_db $build/route.odb
read_libraries
set block [ord::get_db_block]

# The parasitics of the detailed route, for the route repair stage, in a session of their own:
# extract_parasitics drops the router's patches from the wires in memory, and the repair stage
# keeps most of those wires. Run in the repair stage itself, it leaves nets open at the pins (DRT
# "pin not visited") once the touched nets are routed again.

# A parasitic node of a net named like an instance (clkleaf_clk_59:68) reads as a pin of that
# instance, and the reader drops it (STA-1652). The tree stage names no net so; one that is stops
# the stage here, since the SPEF must carry the database's own names.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        error "net [$net getName] is named like an instance"
    }
}

# As in the final stage.
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
