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
read_db $out/5_2_design.odb

set_platform_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $repair_dont_use

# The routes come back from the guides that the repair session wrote.
estimate_parasitics -global_routing

# The constraints come after the parasitics, so that the register which the
# port delays refer to (the one nearest the clock's mean arrival) is chosen
# on these routes, as sign-off chooses it on the extracted ones. Read before
# any parasitics, it moved by up to 30 ps from stage to stage (top-47).
set ::clock_tree_built 1
read_constraints $sdc_files
foreach key [array names ::clock_arrival::chosen clk,*] {
  puts "constraints: port delays from [lindex [split $key ,] 1]"
}
# As in placement: scan_en free, its own paths out
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

# Each move routes its nets again at once, so the router runs one round of
# rip-up for each.
grt::set_congestion_iterations 1
grt::set_allow_congestion 1

# SETUP
# After repair_design in the same session each move took minutes to route,
# and no line came in 30 minutes (top-29). In a session of its own the same
# repair took 101 s on those routes, -814.4 to -450.1 ps, mostly by sizing.
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
detailed_placement
global_route -end_incremental -allow_congestion

check_legal
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
write_db $out/5_2_setup.odb
