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
read_db $out/5_3_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# DETAILED ROUTE
# The top's first pass bounds the router's iterations (make's
# top_route_iterations): top-22 still had 10,535 markers after three
# iterations of 15 to 30 minutes each.
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
# A marker report after every iteration shows where the markers stand while
# the router still runs.
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route_iterations -verbose 1

# Markers that are left stay in the database and go to sign-off's routing
# check, so that the first pass reaches the final stage.
set markers [route_markers $reports/5_route_drc.rpt]
puts "route: $markers router markers"
write_db $out/5_route.odb
