proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan: no master $name"
  }
  return $master
}

# ASAP7 flops are swapped by size and Vt (DFFHQNx2_ASAP7_75t_L for
# SDFHx2_ASAP7_75t_L). Until the chains are stitched each scan input takes
# its own flop's output, which keeps every pin timed and pulls on no cell.
proc swap_scan_flops {pairs enable_port} {
  set block [ord::get_db_block]
  set enable [$block findNet $enable_port]
  if {$enable eq "NULL"} {
    error "scan: no net $enable_port"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([^_]+)(_ASAP7_75t_\w+)$} $master -> cell suffix]} continue
    if {![dict exists $pairs $cell]} continue
    set scan_master [find_master [dict get $pairs $cell]$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops are stitched branch by branch of the clock, so that a chain rarely
# steps between branches, where the skew and the derates of the tree below
# their common root would ask for hold buffers. A branch is the tree below the
# root or below a clock gate's output. Once the tree is built, the flops of a
# branch are also kept together by leaf net, since two leaves of one branch
# differ by a few picoseconds and by the derates of one or two levels. Flops,
# leaves and branches each follow a serpentine over strips of the core, north
# first, by location and by centre. The sequence is then cut into equal
# chains, each from scan_in[c] to scan_out[c]. ASAP7 scan flops have QN only,
# so every stage inverts.
proc serpentine_key {x y top strip} {
  set band [expr {($top - $y) / $strip}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

# The net above the clock buffers and inverters that lead to a leaf net
proc clock_branch {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} {
      return $net
    }
    set net $input
  }
}

# Each group as {band x name items}, in serpentine order of the group centres
proc serpentine_groups {groups top strip} {
  set sorted {}
  dict for {name items} $groups {
    set xs [lmap item $items { lindex $item end-1 }]
    set ys [lmap item $items { lindex $item end }]
    set centre [serpentine_key [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $top $strip]
    lappend sorted [list {*}$centre $name $items]
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $sorted]]]
}

proc stitch_scan_chains {chains strip} {
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu $strip]
  set top [[$block getCoreArea] yMax]

  set branches {}
  foreach flop [scan_flops] {
    set leaf [[$flop findITerm CLK] getNet]
    lassign [$flop getLocation] x y
    dict set branches [[clock_branch $leaf] getName] [$leaf getName] [$flop getName] [list $flop $x $y]
  }

  set order {}
  set leaf_count 0
  dict for {branch leaves} $branches {
    dict for {leaf flops} $leaves {
      dict set branches $branch $leaf [lmap {name flop} $flops { list {*}[serpentine_key {*}[lrange $flop 1 2] $top $strip] $name {*}$flop }]
    }
  }
  set branch_groups {}
  dict for {branch leaves} $branches {
    dict set branch_groups $branch [concat {*}[dict values $leaves]]
  }
  foreach branch [serpentine_groups $branch_groups $top $strip] {
    set name [lindex $branch 2]
    foreach leaf [serpentine_groups [dict get $branches $name] $top $strip] {
      set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [lindex $leaf 3]]]]
      lappend order {*}[lmap flop $flops { lindex $flop 3 }]
      incr leaf_count
    }
  }
  set count [llength $order]
  if {$count < $chains} {
    error "scan: $count scan flops for $chains chains"
  }
  puts "scan: [dict size $branches] clock branches, $leaf_count leaf nets"

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }

    for {set index $first} {$index <= $last} {incr index} {
      set flop [lindex $order $index]
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # The port's tie-off or old buffer goes, and the last output drives the port
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
      set drivers [lmap iterm [$old getITerms] { $iterm getInst }]
      if {![llength $drivers] || [regexp {^(TIE|BUF)} [[[lindex $drivers 0] getMaster] getName]]} {
        foreach inst $drivers { odb::dbInst_destroy $inst }
        odb::dbNet_destroy $old
      }
    }
    puts "scan: chain $chain has [expr {$last - $first + 1}] flops"
  }
}

# A buffer between each scan port and its flop, on the top row under the pin,
# since a port must meet buffers only. Placement legalizes them afterwards.
proc buffer_scan_ports {chains master_name} {
  set block [ord::get_db_block]
  set master [find_master $master_name]
  set row_top [expr {[[$block getCoreArea] yMax] - [$master getHeight]}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    foreach {port side} [list "scan_in\[$chain\]" in "scan_out\[$chain\]" out] {
      set bterm [$block findBTerm $port]
      set outer [$bterm getNet]
      set inner [odb::dbNet_create $block "scan_${side}_${chain}_buffered"]
      set buffer [odb::dbInst_create $block $master "scan_${side}_buffer_$chain"]
      if {$side eq "in"} {
        foreach iterm [$outer getITerms] {
          $iterm disconnect
          $iterm connect $inner
        }
      } else {
        $bterm disconnect
        $bterm connect $inner
      }
      [$buffer findITerm A] connect $outer
      [$buffer findITerm Y] connect $inner
      set pin [$bterm getBBox]
      $buffer setLocation [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}] $row_top
      $buffer setPlacementStatus PLACED
    }
  }
}
