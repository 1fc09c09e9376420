# Reads the SDC with every object query made strict, so that a name that
# matches nothing stops the stage instead of leaving a warning in the log.
proc read_constraints {files} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "QUERY [lrange $args end end] matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {
    foreach file $files { read_sdc $file }
  } message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "constraints: $message"
  }
}

# Ports in held keep the given value during the check, as in the sign-off mode
proc check_constraints {{held {}}} {
  foreach {port value} $held { set_case_analysis $value [get_ports $port] }
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
               -loops -generated_clocks -no_input_delay -no_output_delay]
  foreach {port value} $held { unset_case_analysis [get_ports $port] }
  if {!$clean} {
    error "constraints: check_setup found the problems listed above"
  }
}

# Macros placed and fixed, inside the core, on the manufacturing grid, apart
# from each other, and with no row within their halo
proc check_macros {halo} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu $halo]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < $x1 + $margin && $x0 - $margin < [$area xMax] &&
          [$area yMin] < $y1 + $margin && $y0 - $margin < [$area yMax]} {
        error "row [$row getName] lies within the halo of macro $name"
      }
    }
  }
  if {[llength $boxes] == 0} {
    error "no macro found"
  }
}

# Every supply pin on its net, and each net in one piece up to its block pins
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins are not connected"
  }
  foreach net $nets {
    if {![check_power_grid -net $net]} {
      error "supplies: $net is not in one piece"
    }
  }
}

proc check_vt_share {vt limit} {
  set total 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_[vt_suffix $vt] [$master getName]]} { incr count }
  }
  set share [expr {100.0 * $count / max($total, 1)}]
  if {$share > $limit} {
    error [format "cells: %s is %.1f%% of the cells, over %s%%" $vt $share $limit]
  }
}

proc check_legal {} {
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations != 0} {
    error "placement: $violations violations"
  }
}

# Each row covered end to end by cells, taps and fill
proc check_rows_filled {} {
  set block [ord::get_db_block]
  set covered {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set gaps 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    set x [$area xMin]
    if {[dict exists $covered [$area yMin]]} {
      foreach span [lsort -integer -index 0 [dict get $covered [$area yMin]]] {
        lassign $span left right
        if {$right <= $x || $left >= [$area xMax]} continue
        if {$left > $x} { incr gaps }
        set x [expr {max($x, $right)}]
      }
    }
    if {$x < [$area xMax]} { incr gaps }
  }
  if {$gaps} {
    error "fill: $gaps gaps left in the rows"
  }
}
