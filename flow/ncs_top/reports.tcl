proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

# Slack, cells and Vt mix of a stage, in the run table's terms
proc report_summary {stage file} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { incr cells }
  }
  set summary [open $file w]
  puts $summary "stage $stage"
  puts $summary [format "setup wns %.1f ps, tns %.1f ps (slow)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $summary [format "hold wns %.1f ps (fast)" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
  puts $summary [format "cells %d, area %.1f um2, banks left out" $cells [cell_area]]
  puts $summary [vt_mix]
  close $summary
  puts [exec cat $file]
}

# Location of a pin, or of a port, in um
proc pin_xy {pin} {
  set block [ord::get_db_block]
  if {[get_property $pin is_port]} {
    set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

proc pin_location {pin} {
  return [format "(%.0f %.0f)" {*}[pin_xy $pin]]
}

# One line for each of the worst setup paths: slack, arrival, stages, the
# half-perimeter length of the nets along the path and of the longest one,
# start and end with their places
proc report_path_table {file count} {
  set block [ord::get_db_block]
  set table [open $file w]
  puts $table [format "%-8s %-8s %6s %8s %9s  %-70s %s" slack arrival stages wire_um longest_um startpoint endpoint]
  foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set path [$end path]
    set pins [lreverse [$path pins]]
    # The clock network ahead of the launching register is not counted.
    for {set first 0} {$first < [llength $pins]} {incr first} {
      if {[get_property [lindex $pins $first] is_register_clock]} break
    }
    if {$first == [llength $pins]} { set first 0 }
    set pins [lrange $pins $first end]
    set stages 0
    set wire 0.0
    set longest 0.0
    set nets {}
    foreach pin [lrange $pins 1 end] {
      if {[get_property $pin direction] eq "output"} {
        incr stages
      }
      if {[get_property $pin is_port]} continue
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net ni $nets} {
        lappend nets $net
      }
    }
    foreach net $nets {
      set box [$net getTermBBox]
      set length [expr {[microns [$box dx]] + [microns [$box dy]]}]
      set wire [expr {$wire + $length}]
      set longest [expr {max($longest, $length)}]
    }
    set start "[get_full_name [lindex $pins 0]] [pin_location [lindex $pins 0]]"
    set finish "[get_full_name [lindex $pins end]] [pin_location [lindex $pins end]]"
    puts $table [format "%-8.1f %-8.1f %6d %8.1f %9.1f  %-70s %s" [sta::time_sta_ui [$end slack]] \
      [sta::time_sta_ui [$path arrival]] $stages $wire $longest $start $finish]
  }
  close $table
}

# Unit of an instance, for the picture: the kept module of its name, else
# the kind of cell
proc unit_of {inst} {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {[regexp {^([^/]+)/} $name -> module]} {
    regsub -all {\\} $module {} module
    regsub {^g_station\[\d+\]\.u_station$} $module station module
    return $module
  }
  if {[string match TAPCELL* $cell]} { return tap }
  if {[string match ICG* $cell]} { return clock_gate }
  if {[regexp {^(input|output)\d+$} $name]} { return port_buffer }
  if {[string match BUF* $cell] || [string match INV* $cell]} { return buffer }
  if {[string match u_reg_* $name] || [string match reg_* $name] || [string match u_reset_ctrl* $name]} {
    return register
  }
  return top
}

proc box_microns {box} {
  return [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $dbu }]
}

# Outline, banks, regions, cells by unit, pins and the worst setup paths,
# for picture.py
proc dump_layout {file path_count} {
  set block [ord::get_db_block]
  set dump [open $file w]
  puts $dump "die [box_microns [$block getDieArea]]"
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      puts $dump "region [$region getName] [box_microns $box]"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      puts $dump "macro [$inst getName] [box_microns [$inst getBBox]]"
    } else {
      puts $dump "cell [unit_of $inst] [box_microns [$inst getBBox]]"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        puts $dump "pin [[$shape getTechLayer] getName] [box_microns $shape]"
      }
    }
  }
  foreach end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    set points {}
    foreach pin [lreverse [[$end path] pins]] {
      lappend points {*}[pin_xy $pin]
    }
    puts $dump "path [format %.1f [sta::time_sta_ui [$end slack]]] $points"
  }
  close $dump
}
