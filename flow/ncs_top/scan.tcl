# Top chain k starts at scan_in[k], runs through bank k's four chains in the
# RTL, and ends here. The top's own flops are cut by location into eighths of
# the strip, and the eighth over bank k is appended after the bank's last
# chain, so that each appended run starts next to its bank's pins. The
# register domain's flops stand at the west end and go last in chain 0, so the
# chains cross from clk to reg_clk once and never back.
proc stitch_top_chains {chains strip partition register_clock last_register} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set top [$core yMax]
  set strip [ord::microns_to_dbu $strip]
  set segment [expr {[$core dx] / double($chains)}]
  set register_net [[$block findBTerm $register_clock] getNet]

  set groups {}
  foreach flop [scan_flops] {
    set branch [clock_branch [[$flop findITerm CLK] getNet]]
    lassign [$flop getLocation] x y
    if {[clock_root $branch] eq $register_net} {
      set chain 0
      set domain 1
    } else {
      set chain [expr {min($chains - 1, max(0, int(($x - [$core xMin]) / $segment)))}]
      set domain 0
    }
    dict lappend groups $chain $domain [$branch getName] [list {*}[serpentine_key $x $y $top $strip] $flop $x $y]
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $groups $chain]} {
      error "scan: no top flops over bank $chain"
    }

    # Flops of one clock branch stay together, branches in serpentine order
    set order {}
    foreach domain {0 1} {
      set branches {}
      foreach {flop_domain branch item} [dict get $groups $chain] {
        if {$flop_domain == $domain} { dict lappend branches $branch $item }
      }
      foreach group [serpentine_groups $branches $top $strip] {
        set items [lsort -integer -index 0 [lsort -integer -index 1 [lindex $group 3]]]
        lappend order {*}[lmap item $items { lindex $item 2 }]
      }
    }

    # A synchronizer's first stage never ends a chain, so that its output
    # feeds its second stage and one scan input only. The named register
    # ends its chain, so that the sign-off lists one register against the
    # scan output that crosses from reg_clk to clk.
    set last [lindex $order end]
    if {[string match *stage1* [$last getName]] && [llength $order] > 1} {
      set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }
    foreach flop $order {
      if {[string match "$last_register\$*" [$flop getName]]} {
        set order [concat [lsearch -all -inline -not -exact $order $flop] [list $flop]]
      }
    }

    set bank [$block findInst [format "u_bank%d" $chain]]
    if {$bank eq "NULL" || [[$bank getMaster] getName] ne $partition} {
      error "scan: no $partition instance u_bank$chain"
    }
    set bank_out [$bank findITerm "scan_out\[3\]"]
    set port_net [$bank_out getNet]
    if {$port_net eq "NULL"} {
      error "scan: u_bank$chain/scan_out\[3\] drives nothing"
    }
    $bank_out disconnect
    set previous [odb::dbNet_create $block "bank_scan_out_$chain"]
    $bank_out connect $previous

    foreach flop $order {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # The port's loads move to the last output
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $previous
    }
    foreach bterm [$port_net getBTerms] {
      $bterm disconnect
      $bterm connect $previous
    }
    odb::dbNet_destroy $port_net
    puts "scan: chain $chain has [llength $order] top flops after bank $chain"
  }
}

# The clock net at the top of the tree over a net, through clock gates too
proc clock_root {net} {
  while 1 {
    set net [clock_branch $net]
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      return $net
    }
    set net [[$gate findITerm CLK] getNet]
  }
}
