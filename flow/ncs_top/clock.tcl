source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/reports.tcl
source $::env(FLOW_DIR)/ncs_top/checks.tcl
source $::env(FLOW_DIR)/ncs_top/reports.tcl
source $::env(FLOW_DIR)/ncs_top/clock_balance.tcl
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
      set index [llength $next]
      # A branch longer than one segment gets a repeater half way. The
      # root's 438 um net, routed, took 291 ps with an 881 ps slew (top-27).
      set driver_net $net
      if {$span > $trunk_segment} {
        set driver_net [trunk_buffer clk_trunk_${depth}_${index}_half [expr {$x + $side * $span / 2}] $net]
      }
      lappend next [list $branch_x [trunk_buffer clk_trunk_${depth}_$index $branch_x $driver_net]]
    }
  }
  set level $next
}

# Each sink goes to the tap over its eighth of the core. Clock gates hang on
# the tap itself and the registers on a local net behind one buffer beside
# the tap, so that a gated register is a gate and a tree away from the tap,
# as an ungated one is a buffer and a tree. Registers in the south margin get
# a local buffer of their own there, since one tree over both sides of a bank
# spread its arrivals by 100 ps. The banks' clock pins wait until the local
# trees are built: on a tree they would form a macro branch of their own.
set segment [expr {$core_width / [llength $level]}]
set bank_bottom [ord::dbu_to_microns [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank_bottom [expr {min($bank_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
set south_y [expr {[ord::dbu_to_microns [$core yMin]] + ($bank_bottom - [ord::dbu_to_microns [$core yMin]]) / 2}]

set bank_clocks {}
set groups {}
set south_gates {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set index [expr {min([llength $level] - 1, max(0, int(([ord::dbu_to_microns $x] - $core_x0) / $segment)))}]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend bank_clocks [list $iterm [lindex $level $index 1]]
  } elseif {[string match ICG* [$master getName]]} {
    if {[ord::dbu_to_microns $y] < $bank_bottom} {
      dict lappend south_gates $index $iterm
    } else {
      $iterm connect [lindex $level $index 1]
    }
  } else {
    set side [expr {[ord::dbu_to_microns $y] < $bank_bottom ? "south" : "north"}]
    set unit [[$iterm getInst] getGroup]
    if {$unit ne "NULL" && [string match bank_stage* [$unit getName]]} {
      set side [$unit getName]
    }
    dict lappend groups [list $index $side] $iterm
  }
}

set local_master [[ord::get_db] findMaster $local_buffer]
set local_nets {}
set local_places {}

# SOUTH FEEDS
# The south margin's local buffer and clock gates hang on a feed buffer
# beside the tap, so that the tap's own net stays in the band with the bank's
# clock pin. On the tap's net they pulled it 135 um down a channel (76 ps of
# slew at u_bank1/clk, top-37). The branches below a feed are measured from
# the tap, so the balance counts the feed's delay.
set feed_nets {}
set south_indices [dict keys $south_gates]
dict for {group iterms} $groups {
  lassign $group index side
  if {$side eq "south"} { lappend south_indices $index }
}
foreach index [lsort -unique -integer $south_indices] {
  lassign [lindex $level $index] x tap_net
  set name clk_feed_south_$index
  set feed [odb::dbInst_create $block $local_master $name]
  set feed_x [expr {$x + 2 * $local_offset}]
  dict set local_places $name [list $feed_x $trunk_y]
  $feed setLocation [ord::microns_to_dbu $feed_x] [ord::microns_to_dbu $trunk_y]
  $feed setPlacementStatus PLACED
  [$feed findITerm A] connect $tap_net
  set feed_net [odb::dbNet_create $block ${name}_net]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  dict set feed_nets $index $feed_net
}
dict for {index iterms} $south_gates {
  foreach iterm $iterms {
    $iterm connect [dict get $feed_nets $index]
  }
}
# Each bank's conflict stage and reset pipe get a local buffer of their own
# in their region. On the band's local tree they shared leaf nets with
# registers up to 88 um away (89.1 ps of clock slew at TT, top-45).
dict for {group iterms} $groups {
  lassign $group index side
  lassign [lindex $level $index] x tap_net
  set name clk_local_${side}_$index
  set local_x [expr {$x + $local_offset}]
  set y [expr {$side eq "north" ? $trunk_y : $south_y}]
  if {[string match bank_stage* $side]} {
    set area [lindex [[$block findRegion $side] getBoundaries] 0]
    set local_x [ord::dbu_to_microns [expr {([$area xMin] + [$area xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$area yMin] + [$area yMax]) / 2}]]
  }
  set inst [odb::dbInst_create $block $local_master $name]
  dict set local_places $name [list $local_x $y]
  $inst setLocation [ord::microns_to_dbu $local_x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  if {$side eq "south"} {
    [$inst findITerm A] connect [dict get $feed_nets $index]
  } else {
    [$inst findITerm A] connect $tap_net
  }
  set local_net [odb::dbNet_create $block ${name}_net]
  $local_net setSigType CLOCK
  [$inst findITerm Y] connect $local_net
  foreach iterm $iterms {
    $iterm connect $local_net
  }
  lappend local_nets $local_net
}

# LOCAL TREES
# Under each local buffer, under each clock gate and on reg_clk. Nets left
# out of the list keep their buffers. The builder finds no listed net whose
# name has escaped brackets, so the gated clock nets are renamed.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    $net rename gated_clk_[llength $gated_nets]
    lappend gated_nets $net
  }
}
set tree_nets [concat $local_nets $gated_nets [[$block findBTerm $register_clock_port] getNet]]

repair_clock_inverters
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# The builder moves the driver of each listed net to the middle of its
# sinks. The taps go back onto the trunk and the local buffers to their
# places beside them.
dict for {name x} $trunk_places {
  [$block findInst $name] setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $trunk_y]
}
dict for {name place} $local_places {
  lassign $place x y
  [$block findInst $name] setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}
foreach bank $bank_clocks {
  lassign $bank iterm net
  $iterm connect $net
}
global_connect
detailed_placement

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
unset_case_analysis [get_ports scan_en]

# BALANCE
# The builder balances each net alone, so a branch (a local net or a gated
# net) is measured from its input at the tap to its registers' mean arrival,
# and every branch is brought to the slowest by buffers in front of it. A
# bank counts as a branch with its own insertion delay.
estimate_parasitics -placement

# From the tap's output, so that the wire to the branch counts too
proc branch_delay {tap_pin net} {
  set sum 0.0
  set count 0
  foreach iterm [sinks_below $net] {
    set sum [expr {$sum + [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]}]
    incr count
  }
  if {!$count} {
    error "clock: no registers below [$net getName]"
  }
  return [expr {$sum / $count - [pin_arrival $tap_pin]}]
}

proc tap_output {pin} {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  set driver [net_driver $net]
  while {[string match clk_feed_* [$driver getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return [$driver getName]/Y
}

# Each branch as {input pin, tap output, net below or bank}
set branches {}
foreach net [concat $local_nets $gated_nets] {
  set driver [net_driver $net]
  set pin [$driver getName]/[expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
  lappend branches [list $pin [tap_output $pin] $net]
}
foreach bank $bank_clocks {
  set pin [[[lindex $bank 0] getInst] getName]/$clock_port
  lappend branches [list $pin [tap_output $pin] bank]
}

proc measure_branches {branches} {
  global bank_insertion
  set delays {}
  foreach branch $branches {
    lassign $branch pin tap_pin net
    if {$net eq "bank"} {
      dict set delays $pin [expr {$bank_insertion + [pin_arrival $pin] - [pin_arrival $tap_pin]}]
    } else {
      dict set delays $pin [branch_delay $tap_pin $net]
    }
  }
  return $delays
}

set inserted 0
set delay_prefix clk_delay_
set delays [measure_branches $branches]
set first $delays
set counts [dict map {pin delay} $delays { expr 0 }]
# A branch with useful skew (setup.tcl, clock_skew) is brought to the slowest
# plus its skew, and counts less its skew in finding the slowest.
proc skewed_slowest {delays} {
  set values {}
  dict for {pin delay} $delays { lappend values [expr {$delay - [branch_skew $pin]}] }
  return [tcl::mathfunc::max {*}$values]
}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set slowest [skewed_slowest $delays]
  set added 0
  dict for {pin delay} $delays {
    set count [expr {int(($slowest + [branch_skew $pin] - $delay) / $delay_step)}]
    if {!$count} continue
    dict incr counts $pin $count
    if {[dict get $counts $pin] > $delay_buffer_limit} {
      error "clock: $pin would need [dict get $counts $pin] delay buffers"
    }
    insert_delay $pin $count
    incr added $count
  }
  puts "clock: round $round, $added delay buffers against [format %.1f $slowest] ps"
  if {!$added} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set delays [measure_branches $branches]
}

set balance [open $out/reports/4_cts.balance w]
puts $balance [format "%-52s %8s %8s %8s %8s" branch "before" buffers "after" skew]
set unskewed {}
dict for {pin delay} $first {
  set skew [branch_skew $pin]
  puts $balance [format "%-52s %8.1f %8d %8.1f %8.1f" $pin $delay [dict get $counts $pin] [dict get $delays $pin] $skew]
  lappend unskewed [expr {[dict get $delays $pin] - $skew}]
}
puts $balance [format "spread %.1f ps after %d delay buffers, each branch less its skew" \
  [expr {[tcl::mathfunc::max {*}$unskewed] - [tcl::mathfunc::min {*}$unskewed]}] $inserted]
close $balance

# TIMING REPAIR
estimate_parasitics -placement
if {[sta::worst_slack_cmd max] < [sta::time_ui_sta $setup_margin]} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin
global_connect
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
