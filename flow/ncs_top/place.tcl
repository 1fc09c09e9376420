source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/reports.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/ncs_top/scan.tcl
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
read_db $out/2_floorplan.odb
read_constraints $sdc_files

# The flow leaves scan_en free, so that repair buffers its net, which reaches
# every scan flop and clock gate, and so that the scan inputs take hold repair.
# The paths from scan_en itself are timed in no mode at sign-off, where it is
# a constant, so the flow leaves them out.
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]
check_top_constraints
unset_case_analysis [get_ports scan_en]

set_platform_rc
# The long hops run on M4 to M7, whose resistance is about half the
# platform's average signal layer.
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set_dont_use $repair_dont_use

# GLOBAL PLACEMENT
# Buffers from synthesis go, so that the placer sees the logic's own nets.
remove_buffers
buffer_ports -inputs -outputs

# REQUEST AND CREDIT LANES
source $::env(FLOW_DIR)/ncs_top/lanes.tcl
plan_request_lanes $lane_repeater $halo $lane_drop $out/reports/3_place.lanes
plan_credit_lanes $lane_repeater $halo [expr {$halo + $escape_rows + 0.3}] $out/reports/3_place.lanes
# The placer's own timing repair stopped on scan_en's net (RSZ-2008, wire
# step options empty, with the request lanes in place), so that net waits
# for repair_design below.
set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
foreach iterm [$scan_enable_net getITerms] {
  set port_buffer [$iterm getInst]
}
set scan_enable_net [[$port_buffer findITerm Y] getNet]
$scan_enable_net setDoNotTouch 1
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
$scan_enable_net setDoNotTouch 0

# STATION ENABLES
# The gate that collects a return station's four selects into its clock
# gate's enable joins the station's region next to the clock gate, with any
# buffer that timing-driven placement put between them. Left among the
# banks, an OR4x2 drove 123 um of wire to the gate (337 ps, top-46's worst
# path at -86.1 ps), and in top-47 five of the eight gates stayed there
# behind such a buffer.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return {}
}

proc is_buffer {inst} {
  expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}
}

set block [ord::get_db_block]
set station_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^g_port_return.*u_station\.u_gate} [$inst getName]]} {
    lappend station_gates $inst
  }
}
set enable_gates 0
foreach inst $station_gates {
  set group [$inst getGroup]
  set gate [net_driver [[$inst findITerm ENA] getNet]]
  while {[is_buffer $gate] && $group ne "NULL"} {
    $gate setLocation {*}[$inst getLocation]
    $group addInst $gate
    set gate [net_driver [[$gate findITerm A] getNet]]
  }
  if {$gate eq "" || [$gate isDoNotTouch] || $group eq "NULL"} {
    error "place: no enable gate found for [$inst getName]"
  }
  $gate setLocation {*}[$inst getLocation]
  $group addInst $gate
  incr enable_gates
}
if {$enable_gates != 8} {
  error "place: $enable_gates station enable gates found, 8 expected"
}
estimate_parasitics -placement
report_worst_slack -max -digits 1

# SCAN CHAINS
stitch_top_chains $scan_chains $scan_strip $partition $register_clock_port $scan_last_register
check_top_constraints
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 1

# BANK OUTPUT BUFFERS
# The bank's timing view is budgeted for 5 fF on each output. The credits,
# the response's valid and port bits and the return reports run across the
# strip, and driven straight from the pin they loaded it with up to 32 fF
# (376 ps from u_bank0's clock to credit[3], top-45). Each gets a buffer just
# above the escape rows over its pin.
set block [ord::get_db_block]
set output_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set above [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] + $halo + $escape_rows + 0.3}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isOutputSignal] || ![regexp $bank_output_buffered $pin]} continue
    # Credit lanes have their own drivers.
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} continue
    set net [get_nets -of_objects [get_pins [$inst getName]/$pin]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads]} continue
    lassign [$iterm getAvgXY] found x
    set net_option [expr {[llength $loads] > 1 ? [list -net $net] : {}}]
    insert_buffer -buffer_cell $bank_output_buffer {*}$net_option -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] $above] \
      -buffer_name bank_out_[incr output_buffers]
  }
}
puts "place: $output_buffers bank output buffers"

# REPAIR
repair_design
estimate_parasitics -placement
report_worst_slack -max -digits 1
# With no path failing, repair_timing still counts every register as a
# violating endpoint here and does not converge, so it runs only on a miss.
if {[sta::worst_slack_cmd max] < [sta::time_ui_sta $setup_margin]} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  estimate_parasitics -placement
}

# ESCAPE ROWS
# The band's lowest rows over every bank hold no cells, so that the bank
# pins' escapes and the bus drops have the routing there. Each span is a
# region of its own that holds only its tap cells, since the detailed placer
# keeps every other cell out of a region. A placement blockage would cover
# the taps, and one made before global placement is taken off the area of
# every region, which left the small station regions negative and made the
# global placer diverge (GPL-0307).
set block [ord::get_db_block]
set escape_taps 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMax]
  set y1 [expr {$y0 + [ord::microns_to_dbu [expr {$halo + $escape_rows}]]}]
  set name escape_[$inst getName]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach cell [$block getInsts] {
    if {![string match TAP* [[$cell getMaster] getName]]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] >= $x0 && [$cell_box xMax] <= $x1 && [$cell_box yMin] >= $y0 && [$cell_box yMax] <= $y1} {
      $group addInst $cell
      incr escape_taps
    }
  }
}
puts "place: escape rows over the banks, $escape_taps tap cells in them"

# DETAILED PLACEMENT
global_connect
detailed_placement
check_legal
check_supplies {VDD VSS}
check_slvt_share $slvt_limit
estimate_parasitics -placement
write_db $out/3_place.odb

# REPORTS
# Timed in the functional mode, scan_en held low again as at sign-off
set_case_analysis 0 [get_ports scan_en]
set reports $out/reports
report_summary 3_place $reports/3_place.txt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1 -format full_clock_expanded > $reports/3_place.paths
report_path_table $reports/3_place.table 200
report_hops $reports/3_place.hops
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place.electrical
dump_layout $reports/3_place.layout 20
exec python3 $::env(FLOW_DIR)/ncs_top/picture.py $reports/3_place.layout $out/3_place.png

# CONGESTION
# A global route with two rounds of rip-up shows where the buses crowd. The
# routed guides are not kept.
global_route -allow_congestion -congestion_iterations 2 \
  -congestion_report_file $reports/3_place.congestion
exec python3 $::env(FLOW_DIR)/ncs_top/picture.py $reports/3_place.layout $out/3_place_congestion.png \
  $reports/3_place.congestion
