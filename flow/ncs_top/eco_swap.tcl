source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/reports.tcl
source $::env(FLOW_DIR)/ncs_top/checks.tcl
source $::env(FLOW_DIR)/ncs_top/reports.tcl
source $::env(FLOW_DIR)/ncs_top/setup.tcl
source $::env(FLOW_DIR)/ncs_top/clock_balance.tcl
source $::env(FLOW_DIR)/ncs_top/clock_trim.tcl
source $::env(FLOW_DIR)/ncs_top/net_names.tcl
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
read_db $out/5_route.odb
set_platform_rc
set_dont_use $repair_dont_use

# PARASITICS
puts "eco: [rename_instance_named_nets] nets renamed apart from instances"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_5_eco.spef
foreach corner $corners {
  read_spef -corner $corner $out/5_5_eco.spef
}

# The constraints come after the parasitics, as in the global-route sessions,
# so that the port delays refer to the register that sign-off chooses.
set ::clock_tree_built 1
read_constraints $sdc_files
foreach key [array names ::clock_arrival::chosen clk,*] {
  puts "constraints: port delays from [lindex [split $key ,] 1]"
}
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# THRESHOLD SWAP
# The detailed routes lose about 130 ps against the global ones (top-31).
# A cell of another threshold has the same outline and pins, so the swaps
# need no new routes. repair_timing crashed on the extracted parasitics
# (signal 11 in its first pass), so the cells on each failing path are
# swapped here one threshold faster, in rounds.
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc setup_slack {} { return [sta::time_sta_ui [sta::worst_slack_cmd max]] }
proc hold_slack {} { return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] }

set block [ord::get_db_block]
set db [ord::get_db]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
}
set slvt_cap [expr {int($cells * $slvt_limit / 100.0) - 1}]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# CLOCK TRIM
# The clock branches are brought together on the extracted routes first, so
# that the swaps below see the final clocks (clock_trim.tcl). The tolerance
# is in ps about the median branch.
set clock_trim_tolerance 5.0
set trimmed [trim_clock $reports/5_5_clock.trim $clock_trim_tolerance [expr {$slvt_cap - $slvt}]]
foreach swap $trimmed {
  if {[string match *_SL [lindex $swap 2]]} { incr slvt }
  if {[string match *_SL [lindex $swap 1]]} { incr slvt -1 }
}
puts "eco: [exec tail -1 $reports/5_5_clock.trim]"

set eco_rounds 6
set eco_paths 3000                      ;# failing endpoints a round
set swaps [open $out/5_5_swaps.txt w]
set hold_floor [expr {min([hold_slack], 0.0)}]
puts [format "eco: start setup %.1f ps, hold %.1f ps" [setup_slack] [hold_slack]]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  # The paths are read in full before any cell changes, since a swap
  # invalidates the pins of the paths found.
  set names {}
  foreach end [find_timing_paths -path_delay max -group_path_count $eco_paths -endpoint_path_count 1 \
      -slack_max 0.0 -sort_by_slack] {
    set pins [lreverse [[$end path] pins]]
    for {set first 0} {$first < [llength $pins]} {incr first} {
      if {[get_property [lindex $pins $first] is_register_clock]} break
    }
    if {$first == [llength $pins]} { set first 0 }
    foreach pin [lrange $pins $first end] {
      if {[get_property $pin is_port]} continue
      lappend names [get_full_name [$pin instance]]
    }
  }
  set round_swaps {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set target [faster_master [[$inst getMaster] getName]]
    if {$target eq "" || [$db findMaster $target] eq "NULL"} continue
    if {[string match *_SL $target]} {
      if {$slvt >= $slvt_cap} continue
      incr slvt
    }
    lappend round_swaps [list $name [[$inst getMaster] getName] $target]
    swap_cell $name $target
  }
  if {[llength $round_swaps] == 0} break

  # A swap that leaves hold worse than before the ECO goes back.
  set undone 0
  if {[hold_slack] < $hold_floor} {
    set names {}
    foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_floor -sort_by_slack] {
      foreach pin [[$end path] pins] {
        if {![get_property $pin is_port]} {
          lappend names [get_full_name [$pin instance]]
        }
      }
    }
    set names [lsort -unique $names]
    foreach swap $round_swaps {
      if {[lindex $swap 0] in $names} {
        swap_cell [lindex $swap 0] [lindex $swap 1]
        if {[string match *_SL [lindex $swap 2]]} { incr slvt -1 }
        incr undone
      }
    }
  }
  puts [format "eco: round %d, %d swaps, %d undone, setup %.1f ps, hold %.1f ps" \
    $round [llength $round_swaps] $undone [setup_slack] [hold_slack]]
}

# HOLD SWAP
# The cells of a path that misses hold at FF go one threshold slower where
# the path through them has setup slack to spare at SS.
proc slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

set setup_floor [setup_slack]
set hold_spare 60.0                     ;# ps of setup slack that a slower cell must leave
proc near_critical {spare} {
  set names {}
  foreach end [find_timing_paths -path_delay max -group_path_count 50000 -endpoint_path_count 1 \
      -slack_max $spare] {
    foreach pin [[$end path] pins] {
      if {![get_property $pin is_port]} {
        lappend names [get_full_name [$pin instance]]
      }
    }
  }
  return [lsort -unique $names]
}
for {set round 1} {$round <= $eco_rounds && [hold_slack] < 0.0} {incr round} {
  set critical [near_critical $hold_spare]
  set names {}
  foreach end [find_timing_paths -path_delay min -group_path_count $eco_paths -endpoint_path_count 1 \
      -slack_max 0.0 -sort_by_slack] {
    set pins [lreverse [[$end path] pins]]
    for {set first 0} {$first < [llength $pins]} {incr first} {
      if {[get_property [lindex $pins $first] is_register_clock]} break
    }
    if {$first == [llength $pins]} { set first 0 }
    foreach pin [lrange $pins [expr {$first + 1}] end] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set name [get_full_name [$pin instance]]
      if {[lsearch -sorted $critical $name] < 0} {
        lappend names $name
      }
    }
  }
  set round_swaps {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set target [slower_master [[$inst getMaster] getName]]
    if {$target eq "" || [$db findMaster $target] eq "NULL"} continue
    lappend round_swaps [list $name [[$inst getMaster] getName] $target]
    swap_cell $name $target
    if {[string match *_SL [lindex $round_swaps end 1]]} { incr slvt -1 }
  }
  if {[llength $round_swaps] == 0} break

  # Setup must stay where the swaps above left it.
  set undone 0
  for {set pass 0} {$pass < 3 && [setup_slack] < $setup_floor} {incr pass} {
    set names {}
    foreach end [find_timing_paths -path_delay max -group_path_count $eco_paths -endpoint_path_count 1 \
        -slack_max $setup_floor -sort_by_slack] {
      foreach pin [[$end path] pins] {
        if {![get_property $pin is_port]} {
          lappend names [get_full_name [$pin instance]]
        }
      }
    }
    set names [lsort -unique $names]
    set kept {}
    foreach swap $round_swaps {
      if {[lindex $swap 0] in $names} {
        swap_cell [lindex $swap 0] [lindex $swap 1]
        incr undone
      } else {
        lappend kept $swap
      }
    }
    set round_swaps $kept
  }
  puts [format "eco: hold round %d, %d swaps, %d undone, setup %.1f ps, hold %.1f ps" \
    $round [llength $round_swaps] $undone [setup_slack] [hold_slack]]
}

set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  if {[dict get $before $name] ne $master} {
    puts $swaps "$name $master"
    incr count
  }
}
close $swaps
check_slvt_share $slvt_limit
puts "eco: $count threshold swaps"
