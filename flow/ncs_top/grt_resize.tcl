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
read_db $out/5_3_grt.odb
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

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

grt::set_congestion_iterations 1
grt::set_allow_congestion 1
global_route -start_incremental -allow_congestion

# SETUP
# The second global route gives back part of the repair on the first one
# (top-31: -336.0 to -430.0 ps). Here the cells are only resized and swapped
# to a faster threshold, which keeps every route, and new buffers are left
# out so that the routes of this stage stay close to the full ones.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -sequence "vt_swap,sizeup,swap" -skip_buffering -skip_gate_cloning -skip_buffer_removal
estimate_parasitics -global_routing
report_worst_slack -max -digits 1

# HOLD
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_4_congestion.rpt

check_legal
check_supplies {VDD VSS}
check_slvt_share $slvt_limit
estimate_parasitics -global_routing
write_db $out/5_4_grt.odb

# REPORTS
report_stage global_route_resize $reports/5_4_grt.txt
report_path_table $reports/5_4_grt.table 200
