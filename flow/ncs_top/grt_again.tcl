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
read_db $out/5_2_grt_repair.odb
set ::clock_tree_built 1
read_constraints $sdc_files
# As in placement: scan_en free, its own paths out
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

set_platform_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $repair_dont_use

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set bank_box {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank_box [$inst getBBox]
    break
  }
}
set bank_y [microns [$bank_box yMin]]
set band_y [microns [$bank_box yMax]]
set die_x [microns [[[ord::get_db_block] getDieArea] xMax]]
foreach {layer adjustment} $south_route_adjustments {
  set_global_routing_region_adjustment [list 0 0 $die_x $bank_y] -layer $layer -adjustment $adjustment
}

# Tree nets without the double spacing, and banks as CORE cells, as in grt.tcl
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && $master ni $partitions} {
    lappend partitions $master
  }
}
foreach master $partitions {
  $master setType CORE
}

# The repair sessions routed their new nets incrementally, with one round of
# rip-up each. The detailed router then left four times top-26's markers in
# its first pass, most of them shorts on M2 and M4 (top-29, top-30), so every
# net is routed again here with the full rounds. The nets with the least
# slack on the repaired routes keep their routes.
# The lanes (do-not-touch signal nets) are routed as clock nets here, which
# keeps them on M4 to M7. With every net routed again, one segment of bank
# 7's credit lane to port 0 went from M6 to 112 um of M2 (top-51: +39.3 ps
# on the second global route, -71.0 ps on this one).
set lane_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
    $net setSigType CLOCK
    lappend lane_nets $net
  }
}
puts "grt: [llength $lane_nets] lane nets on the clock layers"
estimate_parasitics -global_routing
global_route -congestion_iterations $route_rounds -allow_congestion \
  -critical_nets_percentage $route_critical_nets \
  -congestion_report_file $reports/5_3_congestion.rpt -verbose
foreach net $lane_nets {
  $net setSigType SIGNAL
}
foreach master $partitions {
  $master setType BLOCK
}

check_legal
check_supplies {VDD VSS}
check_slvt_share $slvt_limit
estimate_parasitics -global_routing
write_db $out/5_3_routed.odb
