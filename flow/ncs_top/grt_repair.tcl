source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/reports.tcl
source $::env(FLOW_DIR)/ncs_top/checks.tcl
source $::env(FLOW_DIR)/ncs_top/reports.tcl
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
set ::clock_tree_built 1
read_constraints $sdc_files
# As in placement: scan_en free, its own paths out
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

set_platform_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $repair_dont_use

# The routes come back from the guides that the global route stage wrote.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Every repeater that repair adds routes its nets again at once, and with
# overflow left the router would run all its rounds of rip-up each time, so
# it runs one.
grt::set_congestion_iterations 1
grt::set_allow_congestion 1

# SLEW AND CAPACITANCE
# The bus repeaters were placed for the placement's straight wires, and the
# routes run two to three times as long (top-25).
global_route -start_incremental -allow_congestion
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1

# Setup and hold repair run in sessions of their own (grt_setup.tcl,
# grt_hold.tcl). After this session's incremental route, each of their moves
# took minutes to route (top-29).
write_db $out/5_2_design.odb
