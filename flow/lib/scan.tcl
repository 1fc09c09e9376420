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

# Flops are stitched branch by branch of the clock (the clock net at their
# CLK pin, the root or a clock gate's output), so that a chain rarely steps
# between branches, where the skew and the derates of the tree below their
# common root would ask for hold buffers. Within a branch the flops follow a
# serpentine over strips of the core, north first, and branches follow one
# another in the order of their centres on the same serpentine. The sequence
# is then cut into equal chains, each from scan_in[c] to scan_out[c]. ASAP7
# scan flops have QN only, so every stage inverts.
proc serpentine_key {x y top strip} {
  set band [expr {($top - $y) / $strip}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc stitch_scan_chains {chains strip} {
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu $strip]
  set top [[$block getCoreArea] yMax]

  set branches {}
  foreach flop [scan_flops] {
    set clock [[[$flop findITerm CLK] getNet] getName]
    lassign [$flop getLocation] x y
    dict lappend branches $clock [list {*}[serpentine_key $x $y $top $strip] [$flop getName] $flop]
  }

  set sorted {}
  dict for {clock flops} $branches {
    set xs [lmap flop $flops { lindex [[lindex $flop 3] getLocation] 0 }]
    set ys [lmap flop $flops { lindex [[lindex $flop 3] getLocation] 1 }]
    set centre [serpentine_key [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $top $strip]
    set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
    lappend sorted [list {*}$centre $clock $flops]
  }
  set order {}
  foreach branch [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $sorted]]] {
    lappend order {*}[lindex $branch 3]
  }
  set count [llength $order]
  if {$count < $chains} {
    error "scan: $count scan flops for $chains chains"
  }
  puts "scan: [dict size $branches] clock branches"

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
      set flop [lindex $order $index 3]
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # The port's tie-off goes, and the last output drives the port
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
    puts "scan: chain $chain has [expr {$last - $first + 1}] flops"
  }
}
