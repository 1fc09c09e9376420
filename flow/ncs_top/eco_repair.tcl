source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/reports.tcl
source $::env(FLOW_DIR)/ncs_top/checks.tcl
source $::env(FLOW_DIR)/ncs_top/reports.tcl
source $::env(FLOW_DIR)/ncs_top/setup.tcl
source $::env(FLOW_DIR)/ncs_top/net_names.tcl
set out $::env(BLOCK_BUILD)
set views $::env(VIEW_DIR)
set reports $out/reports
set_thread_count $::env(THREADS)

set product $out/5_6_repair.odb
set started [clock seconds]
proc elapsed {} { return "[expr {[clock seconds] - $::started}] s" }

# DESIGN
read_platform $vts {} $corners
read_lef $views/$partition.lef
foreach corner $corners {
  read_liberty -corner $corner $views/${partition}_$corner_tag($corner).lib
}
read_db $out/5_5_eco.odb
set ::clock_tree_built 1
read_constraints $sdc_files
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_platform_rc
set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PARASITICS
# Extraction rewrites the wires and drops the router's patches, so this
# session does not extract before the database is written. The ECO stage's
# SPEF was extracted from the same wires (the swaps change no wire). The
# nets that the repair changes are estimated from the placement: their
# trees from the guides do not reach every pin after the detailed route
# (RSZ-0074). The guides are still read, for the incremental global route.
puts "eco repair: [rename_instance_named_nets] nets renamed apart from instances"
estimate_parasitics -global_routing
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out/5_5_eco.spef
}
puts "eco repair: design and parasitics read, [elapsed]"

proc setup_slack {} { return [sta::time_sta_ui [sta::worst_slack_cmd max]] }
proc setup_total {} { return [sta::time_sta_ui [sta::total_negative_slack_cmd max]] }
proc hold_slack {} { return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] }

proc slew_summary {file} {
  report_check_types -max_slew -violators -digits 1 > $file
  set report [open $file]
  set lines [split [read $report] \n]
  close $report
  set count 0
  set worst ""
  foreach line $lines {
    if {![string match *VIOLATED* $line]} continue
    incr count
    if {$worst eq ""} {
      set worst "[lindex $line 0] [lindex $line 2] ps"
    }
  }
  return "$count pins over the slew limit, worst $worst"
}

proc timing_line {} {
  return [format "setup wns %.1f ps, tns %.1f ps (slow), hold wns %.1f ps (fast)" \
    [setup_slack] [setup_total] [hold_slack]]
}

puts "eco repair: before, [timing_line]"
puts "eco repair: before, [slew_summary $reports/5_6_repair_before.slew]"

# SNAPSHOT
set block [ord::get_db_block]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# FILL
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
if {$fillers} {
  remove_fillers
}

grt::set_congestion_iterations 1
grt::set_allow_congestion 1
global_route -start_incremental -allow_congestion

# SLEW AND CAPACITANCE
# Repaired here on the routed design, since the repair's buffers on the last
# global route crowded the band and the detailed route did not converge
# (top-42 to top-44).
repair_design -slew_margin 0 -cap_margin 0
puts "eco repair: repair_design, [timing_line], [elapsed]"

# LEGALIZE
# Only the new and resized cells move; every other cell is held where the
# converged route left it.
set held {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $id]} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne [dict get $placed_before $id]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_legal
puts "eco repair: detailed placement, [llength $held] cells held, [elapsed]"

global_route -end_incremental -allow_congestion
puts "eco repair: incremental global route, [elapsed]"

# WIRES
# Every wire is taken out and the whole design is routed again from the
# guides. Routed incrementally, with only the changed nets' wires taken out,
# the router stopped three times on top-46 with DRT-1231 at the SE pin of
# u_port1/bank_request[110], on a scan enable net that the repair had not
# touched and whose wire had been kept. In its incremental mode the router
# takes a pin into a routing window when the pin's shape reaches into it,
# and stops when the pin's access points all lie outside.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco repair: $destroyed wires destroyed"

# DETAILED ROUTE
set route_iterations 5
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
detailed_route -output_drc $reports/5_6_repair_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route_iterations -verbose 1
global_connect
set markers [route_markers $reports/5_6_repair_drc.rpt]
puts "eco repair: detailed route, $markers router markers, [elapsed]"

write_db $product

# REPORT
# After the database is written, as in final.tcl
puts "eco repair: [rename_instance_named_nets] nets renamed apart from instances"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_6_repair.spef
foreach corner $corners {
  read_spef -corner $corner $out/5_6_repair.spef
}
set added [expr {[llength [$block getInsts]] - [dict size $placed_before]}]
set resized 0
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[dict exists $placed_before $id] && [[$inst getMaster] getName] ne [lindex [dict get $placed_before $id] 0]} {
    incr resized
  }
}
puts "eco repair: after, [timing_line]"
puts "eco repair: after, [slew_summary $reports/5_6_repair_after.slew]"
puts "eco repair: $added cells added, $resized resized, $markers router markers, [elapsed]"
report_summary 5_6_repair $reports/5_6_repair.txt
