source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/reports.tcl
source $::env(FLOW_DIR)/ncs_top/checks.tcl
source $::env(FLOW_DIR)/ncs_top/reports.tcl
source $::env(FLOW_DIR)/ncs_top/setup.tcl
set out $::env(BLOCK_BUILD)
set views $::env(VIEW_DIR)
set_thread_count $::env(THREADS)

# DESIGN
read_platform $vts {} $corners
read_lef $views/$partition.lef
foreach corner $corners {
  read_liberty -corner $corner $views/${partition}_$corner_tag($corner).lib
}
read_db $out/3_place.odb
read_constraints $sdc_files

# The flow leaves scan_en free, so that repair buffers its net, which reaches
# every scan flop and clock gate, and so that the scan inputs take hold repair.
# The paths from scan_en itself are timed in no mode at sign-off, where it is
# a constant, so the flow leaves them out.
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_platform_rc
set_wire_rc -signal -layers {M4 M5 M6 M7}
# Clock wires are estimated on M5, where the tree is routed, and not at the
# platform's default clock resistance, which is three times higher.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $repair_dont_use

# TREE
# The banks' clock pins are sinks like the top's registers. Their Liberty
# views carry each bank's own insertion delay, which the builder balances.
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival once the tree
# exists, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_files
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
check_top_constraints

estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
global_connect

detailed_placement
check_legal
check_supplies {VDD VSS}
estimate_parasitics -placement
write_db $out/4_cts.odb

# REPORTS
set reports $out/reports
report_clock_skew > $reports/clock_skew.txt
report_clock_latency > $reports/clock_latency.txt
report_worst_slack -max -digits 1 > $reports/clock_slack.txt
report_tns -digits 1 >> $reports/clock_slack.txt
report_worst_slack -min -digits 1 >> $reports/clock_slack.txt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1 -format full_clock_expanded > $reports/clock_paths.txt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1 -format full_clock_expanded >> $reports/clock_paths.txt
report_path_table $reports/clock_path_table.txt 200
puts [vt_mix]
dump_layout $reports/4_cts.layout 20
exec python3 $::env(FLOW_DIR)/ncs_top/picture.py $reports/4_cts.layout $out/4_cts.png
puts [exec cat $reports/clock_slack.txt]
