source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/reports.tcl
source $::env(FLOW_DIR)/ncs_top/setup.tcl
set out $::env(BLOCK_BUILD)
set views $::env(VIEW_DIR)
set reports $out/reports
set_thread_count $::env(THREADS)

# DESIGN
read_platform $vts {} $corners
read_lef $views/$partition.lef
foreach corner $corners {
  read_liberty -corner $corner $views/${partition}_$corner_tag($corner).lib
}
read_db $out/5_1_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "route: nets are left unrouted"
}
check_antennas -report_file $reports/5_route_antenna.rpt
set markers [route_markers $reports/5_route_drc.rpt]
puts "route: $markers router markers"
if {$markers > 0} {
  write_db $out/5_route_markers.odb
  error "route: $markers markers after detailed routing, listed in $reports/5_route_drc.rpt"
}
write_db $out/5_route.odb
