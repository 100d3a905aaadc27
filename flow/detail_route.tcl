source flow/settings.tcl
source flow/route_common.tcl
set_thread_count $route_threads
read_db $build/global_route.odb
read_libraries
if {![grt::have_routes]} {
    error "global_route.odb holds no global routes"
}

# FILL
# Fill and decap go in before the wires, because decap added after routing can break spacing to them.
filler_placement [fill_masters]
global_connect
check_placement -verbose

# DETAILED ROUTE AND ANTENNAS
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
route_unrouted [ord::get_db_block] $build/route_drc.rpt detail_route
check_antennas -report_file $build/antennas.rpt

write_db $build/route.odb
