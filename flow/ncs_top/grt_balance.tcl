source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/reports.tcl
source $::env(FLOW_DIR)/ncs_top/checks.tcl
source $::env(FLOW_DIR)/ncs_top/reports.tcl
source $::env(FLOW_DIR)/ncs_top/clock_balance.tcl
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
read_db $out/5_3_routed.odb

set_platform_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $repair_dont_use

# LANE DRIVERS
# Repair may not touch the request lanes, so the cell that drives each lane
# out of its port is sized here. On top-37 these were INVx1 cells, and their
# lanes reached 0.52 ns of slew at SS. The swaps come before the first
# estimate of parasitics: swapped later, they left the estimator in a state
# that stopped repair (EST-0104).
set lane_drivers 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match lane_* [$driver getName]]} continue
    if {![regexp {^(INV|BUF)x([0-9]+)[a-z]*_ASAP7_75t_([A-Z]+)$} [[$driver getMaster] getName] -> kind drive vt]} continue
    if {$drive >= 4} continue
    set master [expr {$kind eq "INV" ? "INVx4_ASAP7_75t_$vt" : "BUFx4f_ASAP7_75t_$vt"}]
    replace_cell [$driver getName] $master
    incr lane_drivers
  }
}
puts "slew: $lane_drivers lane drivers sized up"

# The routes come back from the guides that the full route wrote. Every new
# buffer routes its nets again at once, with one round of rip-up.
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
report_worst_slack -min -digits 1
grt::set_congestion_iterations 1
grt::set_allow_congestion 1

# CLOCK BALANCE ON THE ROUTES
# The tree was balanced on the placement's estimates, and its routed trunk
# branches came out up to 84 um longer (top-33). On top-35's routes the
# branches spread 170 ps, so every branch is measured again here and the
# faster ones get delay buffers in front. A routed delay buffer took about
# 50 ps there, not the 21 ps of the placement's estimate, so the first round
# counts 2 steps a buffer and later rounds use each branch's own measured step.
set block [ord::get_db_block]
set branches {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clk_local_*_net $name] || [string match gated_clk_* $name]} {
    set driver [net_driver $net]
    set pin [$driver getName]/[expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    lappend branches [list $pin $net]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend branches [list [$inst getName]/$clock_port bank]
  }
}

# Arrivals less each branch's useful skew (setup.tcl, clock_skew)
proc measure_arrivals {branches} {
  set arrivals {}
  foreach branch $branches {
    lassign $branch pin net
    dict set arrivals $pin [expr {[branch_arrival $pin $net] - [branch_skew $pin]}]
  }
  return $arrivals
}

set inserted 0
set delay_prefix clk_route_delay_
set arrivals [measure_arrivals $branches]
set first $arrivals
set slowest [tcl::mathfunc::max {*}[dict values $arrivals]]
set counts [dict map {pin arrival} $arrivals { expr 0 }]
set steps [dict map {pin arrival} $arrivals { expr {2 * $delay_step} }]
for {set round 1} {$round <= $route_balance_rounds} {incr round} {
  set added {}
  global_route -start_incremental -allow_congestion
  dict for {pin arrival} $arrivals {
    set count [expr {int(($slowest - $arrival) / [dict get $steps $pin])}]
    if {$count < 1} continue
    if {[dict get $counts $pin] + $count > $delay_buffer_limit} {
      set count [expr {$delay_buffer_limit - [dict get $counts $pin]}]
    }
    if {$count < 1} continue
    dict incr counts $pin $count
    dict set added $pin $count
    insert_delay $pin $count
  }
  global_connect
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set before $arrivals
  set arrivals [measure_arrivals $branches]
  dict for {pin count} $added {
    set gained [expr {[dict get $arrivals $pin] - [dict get $before $pin]}]
    dict set steps $pin [expr {max($delay_step, $gained / $count)}]
  }
  puts "clock: route round $round, [tcl::mathop::+ 0 {*}[dict values $added]] delay buffers against [format %.1f $slowest] ps"
  if {[dict size $added] == 0} break
}

set balance [open $reports/5_3_grt.balance w]
puts $balance "arrivals less each branch's useful skew"
puts $balance [format "%-52s %8s %8s %8s" branch "before" buffers "after"]
dict for {pin arrival} $first {
  puts $balance [format "%-52s %8.1f %8d %8.1f" $pin $arrival [dict get $counts $pin] [dict get $arrivals $pin]]
}
puts $balance [format "spread %.1f ps before, %.1f ps after %d delay buffers" \
  [expr {$slowest - [tcl::mathfunc::min {*}[dict values $first]]}] \
  [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}] $inserted]
close $balance
puts [exec tail -1 $reports/5_3_grt.balance]

# HOLD
# The balance moved the clocks, so hold is repaired again on these routes.
global_route -start_incremental -allow_congestion
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
global_route -end_incremental -allow_congestion

check_legal
check_supplies {VDD VSS}
check_slvt_share $slvt_limit
estimate_parasitics -global_routing
write_db $out/5_3_grt.odb

# REPORTS
report_stage global_route_again $reports/5_3_grt.txt
report_path_table $reports/5_3_grt.table 200
report_cell_kinds $reports/5_3_grt.kinds [synthesized_cells $out/1_synth.v]
