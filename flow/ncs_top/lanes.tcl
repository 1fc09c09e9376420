# REQUEST LANES
# Every request net of a port runs on an M6 lane of its own over the banks,
# between the M8 supply pairs, so that no stacked via stands in its way. It
# is repeated once in every channel that it crosses, at the lane's height:
# the repeater in a channel drives the next channel's repeater and the pin of
# the bank between them. Port p's chains start in the channel under its
# centre, between banks 2p and 2p+1, one running west and one east. The
# repeaters are placed here, before global placement, on free sites of the
# channel rows, and are kept FIRM and untouched by repair, so that neither
# placement nor the routes' repair can move them off the lane.

proc lane_microns {dbu} { return [ord::dbu_to_microns $dbu] }

# Bank instances from west to east
proc lane_banks {block} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend banks [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
}

# M6 track heights over the banks that lie clear of every M8 strap
proc lane_heights {block y_low y_high clearance} {
  set tech [ord::get_db_tech]
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        if {[[$sbox getTechLayer] getName] ne "M8"} continue
        lappend straps [list [expr {[$sbox yMin] - $clearance}] [expr {[$sbox yMax] + $clearance}]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "lanes: no M8 straps found"
  }
  set grid [$block findTrackGrid [$tech findLayer M6]]
  set heights {}
  foreach y [$grid getGridY] {
    if {$y < $y_low || $y > $y_high} continue
    set clear 1
    foreach strap $straps {
      if {$y >= [lindex $strap 0] && $y <= [lindex $strap 1]} {
        set clear 0
        break
      }
    }
    if {$clear} { lappend heights $y }
  }
  return $heights
}

# Free sites of one channel, row by row: a dict from row bottom to a list of
# {row x_low x_high} intervals left by the cells already placed there
proc channel_rows {block x_low x_high} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
    set low [expr {max($x_low, [$box xMin])}]
    set high [expr {min($x_high, [$box xMax])}]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set low [expr {$origin + int(ceil(double($low - $origin) / $site)) * $site}]
    set high [expr {$origin + int(floor(double($high - $origin) / $site)) * $site}]
    dict set rows [$box yMin] [list $row [list [list $low $high]]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
    if {![dict exists $rows [$box yMin]]} continue
    lassign [dict get $rows [$box yMin]] row free
    dict set rows [$box yMin] [list $row [lane_take_out $free [$box xMin] [$box xMax]]]
  }
  return $rows
}

proc lane_take_out {free low high} {
  set left {}
  foreach interval $free {
    lassign $interval a b
    if {$high <= $a || $low >= $b} {
      lappend left $interval
      continue
    }
    if {$low > $a} { lappend left [list $a $low] }
    if {$high < $b} { lappend left [list $high $b] }
  }
  return $left
}

# Takes the free interval nearest the channel's middle in the row at height
# y, or in the nearest row that has room, and returns {x row}
proc lane_site {rows_name y width middle} {
  upvar $rows_name rows
  set best {}
  foreach bottom [dict keys $rows] {
    lassign [dict get $rows $bottom] row free
    set row_top [[$row getBBox] yMax]
    set distance [expr {$y < $bottom ? $bottom - $y : ($y >= $row_top ? $y - $row_top + 1 : 0)}]
    foreach interval $free {
      lassign $interval a b
      if {$b - $a < $width} continue
      set x [expr {max($a, min($b - $width, $middle - $width / 2))}]
      set x [expr {$a + (($x - $a) / [[$row getSite] getWidth]) * [[$row getSite] getWidth]}]
      set cost [expr {10 * $distance + abs($x + $width / 2 - $middle)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $bottom]
      }
    }
  }
  if {$best eq ""} {
    error "lanes: no room left in a channel for a repeater at y [lane_microns $y] um"
  }
  lassign $best cost x bottom
  lassign [dict get $rows $bottom] row free
  dict set rows $bottom [list $row [lane_take_out $free $x [expr {$x + $width}]]]
  return [list $x $row]
}

proc lane_repeater {block master name rows_name y middle input_net loads} {
  upvar $rows_name rows
  lassign [lane_site rows $y [$master getWidth] $middle] x row
  set inst [odb::dbInst_create $block $master $name]
  # Not the repeater's own name: SPEF readers confuse the two (net_names.tcl)
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set input {}
  set output {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { set input $iterm }
    if {[$mterm getIoType] eq "OUTPUT"} { set output $iterm }
  }
  $input connect $input_net
  $output connect $net
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

# The supply pins are joined first: global_connect passes over cells marked
# do-not-touch. Repair then leaves the lanes as planned.
proc hold_lanes {block} {
  global_connect
  foreach inst [$block getInsts] {
    if {![string match lane_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set lane_net [$iterm getNet]
      if {$lane_net ne "NULL" && [$lane_net getSigType] eq "SIGNAL"} {
        $lane_net setDoNotTouch 1
      }
    }
  }
}

proc plan_request_lanes {repeater_cell halo drop_length report_file} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $repeater_cell]
  if {$master eq "NULL"} {
    error "lanes: no cell $repeater_cell"
  }
  set banks [lane_banks $block]
  set bank_count [llength $banks]
  set halo_dbu [ord::microns_to_dbu $halo]

  # Channel k lies between bank k and bank k+1.
  set channel_rows {}
  set channel_middle {}
  for {set k 0} {$k < $bank_count - 1} {incr k} {
    set x_low [expr {[[[lindex $banks $k] getBBox] xMax] + $halo_dbu}]
    set x_high [expr {[[[lindex $banks [expr {$k + 1}]] getBBox] xMin] - $halo_dbu}]
    lappend channel_rows [channel_rows $block $x_low $x_high]
    lappend channel_middle [expr {($x_low + $x_high) / 2}]
  }

  # Lanes stay 2 um clear of the banks' south edge and 4 um clear of their
  # pin row.
  set bank_box [[lindex $banks 0] getBBox]
  set heights [lane_heights $block [expr {[$bank_box yMin] + [ord::microns_to_dbu 2.0]}] \
    [expr {[$bank_box yMax] - [ord::microns_to_dbu 4.0]}] [ord::microns_to_dbu 0.2]]

  # Nets whose every load is a bank pin of the port's request
  set nets {}
  for {set port 0} {$port < 4} {incr port} {
    set seen {}
    foreach bank $banks {
      foreach iterm [$bank getITerms] {
        if {![regexp "^req${port}_(data|valid)" [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set loads {}
        set other 0
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} continue
          if {[[$load getInst] getMaster] ne [$bank getMaster]} { incr other; continue }
          lappend loads $load
        }
        if {$other > 0 || [llength $loads] == 0} {
          error "lanes: request net [$net getName] has loads besides the banks' pins"
        }
        lappend nets [list $port $net $loads]
      }
    }
  }
  if {[llength $nets] > [llength $heights]} {
    error "lanes: [llength $nets] request nets for [llength $heights] clear M6 tracks"
  }

  # Ports 0 and 3 reach seven banks in one direction, so their nets take the
  # lanes nearest the pin row, where the drops to the pins are shortest.
  set order {}
  foreach entry $nets {
    set rank [expr {[lindex $entry 0] in {0 3} ? 0 : 1}]
    lappend order [list $rank [lindex $entry 0] $entry]
  }
  set order [lmap item [lsort -integer -index 0 $order] { lindex $item 2 }]
  set heights [lsort -integer -decreasing $heights]
  set lane_count [llength $order]
  set track_count [llength $heights]

  set repeaters 0
  set used_heights {}
  set drops 0
  set drop_limit [ord::microns_to_dbu $drop_length]
  set per_channel [lrepeat [expr {$bank_count - 1}] 0]
  set index 0
  foreach entry $order {
    lassign $entry port net loads
    set y [lindex $heights [expr {$index * $track_count / $lane_count}]]
    lappend used_heights $y
    incr index
    set start [expr {2 * $port}]

    # Loads by bank index
    array unset load_of
    foreach load $loads {
      set load_of([lsearch -exact $banks [$load getInst]]) $load
    }
    set west {}
    set east {}
    foreach b [array names load_of] {
      if {$b <= $start} { lappend west $b } else { lappend east $b }
    }
    set west [lsort -integer $west]
    set east [lsort -integer -decreasing $east]
    set base [string map {/ _ [ _ ] {} . _ \\ {}} [$net getName]]

    # West chain: the repeater in channel k drives bank k's pin and the
    # repeater in channel k-1, built from the far end back to the centre.
    set firsts {}
    if {[llength $west] > 0} {
      set next {}
      for {set k [lindex $west 0]} {$k <= $start} {incr k} {
        set chain_loads $next
        if {[info exists load_of($k)]} { lappend chain_loads $load_of($k) }
        set rows [lindex $channel_rows $k]
        set inst [lane_repeater $block $master lane_${base}_w$k rows $y [lindex $channel_middle $k] $net $chain_loads]
        lset channel_rows $k $rows
        lset per_channel $k [expr {[lindex $per_channel $k] + 1}]
        incr repeaters
        set next [list [$inst findITerm A]]
      }
      lappend firsts [$inst findITerm A]
    }

    # East chain: the repeater in channel k drives bank k+1's pin and the
    # repeater in channel k+1.
    if {[llength $east] > 0} {
      set next {}
      for {set k [expr {[lindex $east 0] - 1}]} {$k >= $start} {incr k -1} {
        set chain_loads $next
        if {[info exists load_of([expr {$k + 1}])]} { lappend chain_loads $load_of([expr {$k + 1}]) }
        set rows [lindex $channel_rows $k]
        set inst [lane_repeater $block $master lane_${base}_e$k rows $y [lindex $channel_middle $k] $net $chain_loads]
        lset channel_rows $k $rows
        lset per_channel $k [expr {[lindex $per_channel $k] + 1}]
        incr repeaters
        set next [list [$inst findITerm A]]
      }
      lappend firsts [$inst findITerm A]
    }

    # A lane deep under the band gets a drop repeater in its first channel's
    # top rows, under the request station, which drives the drop to both
    # chains. Without it the station's flop drove up to 115 um down the
    # channel into two repeaters: 795 pins over the slew limit at SS on
    # top-37, 211 of them the first repeaters of ports 1 and 2, whose lanes
    # lie lowest (545 ps at worst).
    if {[$bank_box yMax] - $y > $drop_limit} {
      set rows [lindex $channel_rows $start]
      lane_repeater $block $master lane_${base}_d rows [expr {[$bank_box yMax] - $halo_dbu}] \
        [lindex $channel_middle $start] $net $firsts
      lset channel_rows $start $rows
      lset per_channel $start [expr {[lindex $per_channel $start] + 1}]
      incr repeaters
      incr drops
    }
  }

  set ::lane_heights_used [lsort -unique $used_heights]
  hold_lanes $block

  set out [open $report_file w]
  puts $out [format "%d request nets on %d of %d clear M6 tracks, y %.3f to %.3f um" \
    $lane_count $lane_count $track_count [lane_microns [lindex $heights end]] [lane_microns [lindex $heights 0]]]
  puts $out [format "%d repeaters (%s), %d of them drop repeaters for lanes more than %.1f um under the banks' top" \
    $repeaters $repeater_cell $drops $drop_length]
  for {set k 0} {$k < $bank_count - 1} {incr k} {
    puts $out [format "channel %d: %d repeaters" $k [lindex $per_channel $k]]
  }
  close $out
  puts [exec cat $report_file]
}

# CREDIT LANES
# A bank's credit to a port whose centre lies beyond the bank's own pair of
# banks runs on a lane of its own, on the free M6 tracks nearest the pin row.
# A buffer above the escape rows over the bank's pin drives the lane, and a
# repeater in every channel between the bank and the port's centre channel
# carries it there; the last one drives the port's credit counter. Left to
# repair, bank 0's credit to port 3 crossed 700 um with gaps of up to 200 um
# between its repeaters (top-46, 204 ps in one stage).
proc plan_credit_lanes {repeater_cell halo above report_file} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $repeater_cell]
  set banks [lane_banks $block]
  set bank_count [llength $banks]
  set halo_dbu [ord::microns_to_dbu $halo]

  set channel_rows {}
  set channel_middle {}
  for {set k 0} {$k < $bank_count - 1} {incr k} {
    set x_low [expr {[[[lindex $banks $k] getBBox] xMax] + $halo_dbu}]
    set x_high [expr {[[[lindex $banks [expr {$k + 1}]] getBBox] xMin] - $halo_dbu}]
    lappend channel_rows [channel_rows $block $x_low $x_high]
    lappend channel_middle [expr {($x_low + $x_high) / 2}]
  }

  set bank_box [[lindex $banks 0] getBBox]
  set heights {}
  foreach y [lane_heights $block [expr {[$bank_box yMin] + [ord::microns_to_dbu 2.0]}] \
      [expr {[$bank_box yMax] - [ord::microns_to_dbu 4.0]}] [ord::microns_to_dbu 0.2]] {
    if {$y ni $::lane_heights_used} { lappend heights $y }
  }
  set heights [lsort -integer -decreasing $heights]
  set pin_y [expr {[$bank_box yMax] + [ord::microns_to_dbu $above]}]

  set lanes 0
  set repeaters 0
  set report {}
  for {set b 0} {$b < $bank_count} {incr b} {
    set bank [lindex $banks $b]
    foreach iterm [$bank getITerms] {
      if {![regexp {^credit\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> port]} continue
      set start [expr {2 * $port}]
      if {$b == $start || $b == $start + 1} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set loads {}
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} { lappend loads $load }
      }
      if {[llength $loads] == 0} continue
      if {$lanes >= [llength $heights]} {
        error "lanes: no free M6 track left for the credit of bank $b to port $port"
      }
      set y [lindex $heights $lanes]
      incr lanes
      set base [string map {/ _ [ _ ] {} . _ \\ {}} [$bank getName]]_credit$port

      # Channels from the bank towards the port's centre channel
      if {$b < $start} {
        set channels {}
        for {set k $b} {$k <= $start} {incr k} { lappend channels $k }
      } else {
        set channels {}
        for {set k [expr {$b - 1}]} {$k >= $start} {incr k -1} { lappend channels $k }
      }

      # Built from the counter back to the bank
      set next $loads
      foreach k [lreverse $channels] {
        set rows [lindex $channel_rows $k]
        set inst [lane_repeater $block $master lane_${base}_c$k rows $y [lindex $channel_middle $k] $net $next]
        lset channel_rows $k $rows
        incr repeaters
        set next [list [$inst findITerm A]]
      }
      lassign [$iterm getAvgXY] found pin_x
      set site_width [ord::microns_to_dbu 4.0]
      set rows [channel_rows $block [expr {$pin_x - $site_width}] [expr {$pin_x + $site_width}]]
      # Placed, not fixed: the placers take it out of any unit's region.
      set driver [lane_repeater $block $master lane_${base}_p rows $pin_y $pin_x $net $next]
      $driver setPlacementStatus PLACED
      incr repeaters
      lappend report [format "bank %d to port %d: %d channel repeaters, lane at %.3f um" \
        $b $port [llength $channels] [lane_microns $y]]
    }
  }

  hold_lanes $block

  set out [open $report_file a]
  puts $out [format "%d credit lanes on free M6 tracks, %d repeaters (%s)" $lanes $repeaters $repeater_cell]
  puts $out [join $report \n]
  close $out
}
