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
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { $iterm getId }]
  foreach bterm [$net getBTerms] { lappend pins b[$bterm getId] }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getId] [net_pins $net]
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

# CHANGED NETS
set changed {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[dict exists $placed_before $id] &&
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] eq [dict get $placed_before $id]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set changed [$net getId] $net }
  }
}
foreach net [$block getNets] {
  set id [$net getId]
  if {![dict exists $pins_before $id] || [dict get $pins_before $id] ne [net_pins $net]} {
    dict set changed $id $net
  }
}

# The detailed route stopped on a pin without access point next to the
# repair's cells (DRT-1231 on u_port1/bank_request[110]/SE, top-46), so the
# nets of every cell that abuts a new or moved cell are routed again too.
set rows_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict lappend rows_of [[$inst getBBox] yMin] $inst
}
set reach [ord::microns_to_dbu 0.3]
set neighbours 0
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[dict exists $placed_before $id] &&
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] eq [dict get $placed_before $id]} continue
  set box [$inst getBBox]
  if {![dict exists $rows_of [$box yMin]]} continue
  foreach other [dict get $rows_of [$box yMin]] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $changed [$net getId]]} continue
      dict set changed [$net getId] $net
      incr neighbours
    }
  }
}
puts "eco repair: $neighbours nets of abutting cells added"

set destroyed 0
dict for {id net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco repair: [dict size $changed] nets changed, $destroyed wires destroyed"

global_route -end_incremental -allow_congestion
puts "eco repair: incremental global route, [elapsed]"

# DETAILED ROUTE
set route_iterations 5
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
# A pin that still has no access point stops the router (DRT-1231). Its net
# loses its wire and the route runs again, up to twice. The pin's name is
# read back from this stage's log.
proc access_failures {} {
  set log $::out/logs/5_6_repair.log
  if {![file exists $log]} { return {} }
  set stream [open $log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
  close $stream
  return [lsort -unique [lmap {match pin} $pins { set pin }]]
}
set retried {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/5_6_repair_drc.rpt -drc_report_iter_step 1 \
      -droute_end_iter $route_iterations -verbose 1} message]} break
  set pins [lmap pin [access_failures] { expr {$pin in $retried ? [continue] : $pin} }]
  if {$attempt > 2 || ![llength $pins]} {
    error "eco repair: detailed route failed: $message"
  }
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend retried $pin
  }
  puts "eco repair: no access point on [join $pins], their nets' wires destroyed, route again"
}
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
