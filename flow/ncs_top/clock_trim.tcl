# CLOCK TRIM ON THE ROUTED DATABASE
# The tree is balanced on the placement's estimates. On the routes its
# branches spread again: 83.4 ps over the 45 branches on top-37's second
# global route, with the east half of the trunk about 30 ps faster than the
# west (reports/5_3_grt.balance). Delay buffers made on the routes left the
# estimator inconsistent (setup.tcl, route_balance_rounds), so the trim only
# swaps thresholds: a cell of another threshold has the same outline and
# pins and needs no new route.
#
# A branch is a local buffer's net, a clock gate's net or a bank's clock
# pin, as in the clock stage. Its probe is the end of its private chain
# (the buffers that drive nothing else), and its arrival is the probe's
# arrival plus the mean delay from the probe to its registers, measured
# once (a bank counts its own insertion delay). Every cell on the way from
# the clock port to a probe is a candidate. Going from the root down, a cell
# whose branches are all early by more than the tolerance goes one
# threshold slower, and one whose branches are all late goes one faster,
# and the swap is kept only if no branch below it passes the target by more
# than the tolerance and the worst setup and hold slacks stay where they
# were (or at zero). Each cell moves once at most.

# The request lanes' repeaters are do-not-touch, so that repair leaves their
# places and sizes alone. A threshold swap keeps both, so the mark is lifted
# for the swap only.
proc swap_cell {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set fixed [$inst isDoNotTouch]
  if {$fixed} { $inst setDoNotTouch 0 }
  replace_cell $name $master
  if {$fixed} { $inst setDoNotTouch 1 }
}

# Same master one threshold slower or faster, or "" where none exists
proc threshold_neighbour {name direction} {
  if {$direction eq "slower"} {
    set steps {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
  } else {
    set steps {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  }
  foreach {from to} $steps {
    if {[string match *$from $name]} {
      set target [string range $name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $target] ne "NULL"} { return $target }
      return ""
    }
  }
  return ""
}

# The one buffer that a net drives, or NULL
proc lone_buffer_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return NULL }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} { return NULL }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return NULL }
  return $inst
}

# The cells from the clock port down to the instance that drives a net
proc chain_above {net} {
  set chain {}
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set chain [linsert $chain 0 [$driver getName]]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set input [$driver findITerm A]
    } else {
      break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $chain
}

# Each branch as a dict: probe pin, offset, chain of cell names
proc trim_branches {} {
  global bank_insertion clock_port
  set block [ord::get_db_block]
  set branches {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clk_local_*_net $name] && ![string match gated_clk_* $name]} continue
    set sinks [sinks_below $net]
    if {![llength $sinks]} continue
    set end $net
    while {[set buffer [lone_buffer_load $end]] ne "NULL"} {
      set end [[$buffer findITerm Y] getNet]
    }
    set driver [net_driver $end]
    set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
    set probe [$driver getName]/$output
    set sum 0.0
    foreach iterm $sinks {
      set sum [expr {$sum + [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]}]
    }
    set offset [expr {$sum / [llength $sinks] - [pin_arrival $probe]}]
    lappend branches [dict create name [[net_driver $net] getName] probe $probe offset $offset \
      chain [chain_above $end]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $clock_port]
    lappend branches [dict create name [$inst getName]/$clock_port probe [$inst getName]/$clock_port \
      offset $bank_insertion chain [chain_above [$iterm getNet]]]
  }
  return $branches
}

# Each branch's arrival less its useful skew (setup.tcl, clock_skew), so
# that the trim keeps the skew and equalizes the rest
proc trim_arrivals {branches} {
  set arrivals {}
  foreach branch $branches {
    lappend arrivals [expr {[pin_arrival [dict get $branch probe]] + [dict get $branch offset] -
      [branch_skew [dict get $branch name]]}]
  }
  return $arrivals
}

proc trim_setup_slack {} { return [sta::time_sta_ui [sta::worst_slack_cmd max]] }
proc trim_hold_slack {} { return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] }

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Returns the swaps made, as {cell old new}; writes a report
proc trim_clock {report tolerance slvt_room} {
  set block [ord::get_db_block]
  set branches [trim_branches]
  set first [trim_arrivals $branches]
  set target [median $first]

  # Cells by depth, and the branches below each
  set depth {}
  set below {}
  set index 0
  foreach branch $branches {
    set level 0
    foreach cell [dict get $branch chain] {
      dict set depth $cell $level
      dict lappend below $cell $index
      incr level
    }
    incr index
  }
  set cells [lsort -command [list apply {{depth a b} {
    expr {[dict get $depth $a] - [dict get $depth $b]}}} $depth] [dict keys $depth]]

  # No swap may take the worst setup or hold slack below where it stood
  set setup_start [trim_setup_slack]
  set hold_start [trim_hold_slack]
  set setup_floor [expr {min($setup_start, 0.0)}]
  set hold_floor [expr {min($hold_start, 0.0)}]
  set swaps {}
  set arrivals $first
  foreach cell $cells {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} continue
    set early {}
    foreach index [dict get $below $cell] {
      lappend early [expr {$target - [lindex $arrivals $index]}]
    }
    set least [tcl::mathfunc::min {*}$early]
    set most [tcl::mathfunc::max {*}$early]
    if {$least > $tolerance} {
      set direction slower
    } elseif {$most < -$tolerance} {
      set direction faster
    } else {
      continue
    }
    set old [[$inst getMaster] getName]
    set new [threshold_neighbour $old $direction]
    if {$new eq ""} continue
    if {[string match *_SL $new]} {
      if {$slvt_room < 1} continue
    }
    swap_cell $cell $new
    set trial [trim_arrivals $branches]
    set early {}
    foreach index [dict get $below $cell] {
      lappend early [expr {$target - [lindex $trial $index]}]
    }
    if {($direction eq "slower" && [tcl::mathfunc::min {*}$early] < -$tolerance) ||
        ($direction eq "faster" && [tcl::mathfunc::max {*}$early] > $tolerance) ||
        [trim_setup_slack] < $setup_floor || [trim_hold_slack] < $hold_floor} {
      swap_cell $cell $old
      continue
    }
    if {[string match *_SL $new]} { incr slvt_room -1 }
    if {[string match *_SL $old]} { incr slvt_room }
    set arrivals $trial
    lappend swaps [list $cell $old $new]
  }

  set file [open $report w]
  puts $file [format "target %.1f ps (the median branch at SS), tolerance %.1f ps; arrivals less each branch's useful skew" $target $tolerance]
  puts $file [format "worst setup %.1f ps, hold %.1f ps before; %.1f ps and %.1f ps after" \
    $setup_start $hold_start [trim_setup_slack] [trim_hold_slack]]
  puts $file [format "%-52s %8s %8s" branch before after]
  set index 0
  foreach branch $branches {
    puts $file [format "%-52s %8.1f %8.1f" [dict get $branch name] [lindex $first $index] [lindex $arrivals $index]]
    incr index
  }
  foreach swap $swaps {
    puts $file "swap [join $swap { }]"
  }
  puts $file [format "spread %.1f ps before, %.1f ps after %d swaps" \
    [expr {[tcl::mathfunc::max {*}$first] - [tcl::mathfunc::min {*}$first]}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $swaps]]
  close $file
  return $swaps
}
