source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/reports.tcl
source $::env(FLOW_DIR)/ncs_bank/setup.tcl
set out $::env(BLOCK_BUILD)
file mkdir $out/reports
set_thread_count $::env(THREADS)

# DESIGN
read_platform $vts $macros $corners
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_files
# As in placement: scan_en free, its own paths out
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

set_platform_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $repair_dont_use
check_constraints {scan_en 0}

# GLOBAL ROUTE
# The router stops if overflow is left
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/reports/5_congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -setup -setup_margin $setup_margin -sequence sizeup
repair_timing -hold -hold_margin $hold_margin
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_congestion_timing.rpt

check_legal
check_supplies {VDD VSS}
check_vt_share SLVT $slvt_limit
estimate_parasitics -global_routing
report_stage global_route $out/reports/5_global_route.txt

# DETAILED ROUTE
detailed_route -output_drc $out/reports/5_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "route: nets are left unrouted"
}
set markers [route_markers $out/reports/5_route_drc.rpt]
puts "route: $markers router markers"
if {$markers > 0} {
  write_db $out/5_route_markers.odb
  error "route: $markers markers after detailed routing, listed in $out/reports/5_route_drc.rpt"
}

write_db $out/5_route.odb
