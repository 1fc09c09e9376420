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

# TRUNK
# clk enters at the north centre and runs east and west on a trunk in the
# middle rows of the band. Three levels of equal branches end in one tap over
# each bank, so every tap sees the same trunk. The stock builder, given the
# whole strip, balanced 26 gated branches against the registers with
# hundreds of delay buffers and left 620 ps of skew.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

set root_net [[$block findBTerm $clock_port] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}

proc trunk_buffer {name x driver_net} {
  global block trunk_master trunk_y trunk_places
  dict set trunk_places $name $x
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $trunk_y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $driver_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

set trunk_y [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] - $trunk_depth}]
set trunk_places {}
set level [list [list [expr {$core_x0 + $core_width / 2}] [trunk_buffer clk_trunk_root \
  [expr {$core_x0 + $core_width / 2}] $root_net]]]
for {set depth 1} {$depth <= 3} {incr depth} {
  set next {}
  set span [expr {$core_width / pow(2, $depth + 1)}]
  foreach branch $level {
    lassign $branch x net
    foreach side {-1 1} {
      set branch_x [expr {$x + $side * $span}]
      lappend next [list $branch_x [trunk_buffer clk_trunk_${depth}_[llength $next] $branch_x $net]]
    }
  }
  set level $next
}

# Each sink goes to the tap over its eighth of the core. The banks' clock
# pins wait until the local trees are built: on a tree they would form a
# macro branch of their own.
set segment [expr {$core_width / [llength $level]}]
set bank_clocks {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set index [expr {min([llength $level] - 1, max(0, int(([ord::dbu_to_microns $x] - $core_x0) / $segment)))}]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend bank_clocks [list $iterm [lindex $level $index 1]]
  } else {
    $iterm connect [lindex $level $index 1]
  }
}

# LOCAL TREES
# Under each tap, under each clock gate and on reg_clk. Nets left out of the
# list keep their buffers. The builder finds no listed net whose name has
# escaped brackets, so the gated clock nets are renamed.
set tree_nets [lmap tap $level { lindex $tap 1 }]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    $net rename gated_clk_[llength $tree_nets]
    lappend tree_nets $net
  }
}
lappend tree_nets [[$block findBTerm $register_clock_port] getNet]

repair_clock_inverters
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# The builder moves each tap buffer to the middle of its sinks, some of which
# stand in the south margin, and so over a bank. The taps go back onto the
# trunk.
dict for {name x} $trunk_places {
  [$block findInst $name] setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $trunk_y]
}

# A bank's registers see the clock one insertion delay after its pin, about
# the depth of a local tree, so each bank hangs on its own tap.
foreach bank $bank_clocks {
  lassign $bank iterm net
  $iterm connect $net
}
global_connect

# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival once the tree
# exists, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_files
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
check_top_constraints

# The gated branches are not balanced yet (the reports show by how much), so
# timing repair waits for the next version of the tree.
detailed_placement
check_legal
check_supplies {VDD VSS}
estimate_parasitics -placement
write_db $out/4_cts.odb

# REPORTS
# Timed in the functional mode, scan_en held low again as at sign-off
set_case_analysis 0 [get_ports scan_en]
set reports $out/reports
report_summary 4_cts $reports/4_cts.txt
foreach corner $corners {
  report_clock_latency -include_internal_latency -scene $corner > $reports/4_cts_$corner.latency
  report_clock_skew -include_internal_latency -scene $corner > $reports/4_cts_$corner.skew
}
set latency [open $reports/4_cts.taps w]
puts $latency [format "registers' mean arrival %.1f ps (slow)" [mean_clock_arrival $clock_port slow]]
foreach bank $bank_clocks {
  set pin [get_pins [[[lindex $bank 0] getInst] getName]/$clock_port]
  puts $latency [format "%s clock pin %.1f ps (slow)" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $latency
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1 -format full_clock_expanded > $reports/4_cts.paths
report_path_table $reports/4_cts.table 200
dump_layout $reports/4_cts.layout 20
exec python3 $::env(FLOW_DIR)/ncs_top/picture.py $reports/4_cts.layout $out/4_cts.png
