# The partition's chains are stitched in its placement. A view of an earlier
# stage drives scan_out from no register, so those ports alone may stay
# unconstrained.
proc check_top_constraints {} {
  if {![check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks \
          -no_input_delay -no_output_delay]} {
    error "constraints: check_setup found the problems listed above"
  }
  set loose 0
  foreach end [find_timing_paths -unconstrained -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$end is_unconstrained]} continue
    set pin [$end pin]
    if {[string match scan_out* [get_full_name $pin]] && [partition_driven $pin]} continue
    puts "unconstrained endpoint [get_full_name $pin]"
    incr loose
  }
  if {$loose} {
    error "constraints: $loose unconstrained endpoints"
  }
  check_crossings_bounded clk reg_clk
}

proc partition_driven {port} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
    if {[[[sta::sta_to_db_inst [$driver instance]] getMaster] isBlock]} { return 1 }
  }
  return 0
}

# Every path between the two clocks ends at a set_max_delay bound in setup
# and at no check in hold. The scan chains cross from clk to reg_clk only
# while scan_en is high, in the shift mode, where the tester drives both
# clocks at one period, so the check holds scan_en low. A caller that
# leaves scan_en free frees it again.
proc check_crossings_bounded {clock_a clock_b} {
  set_case_analysis 0 [get_ports scan_en]
  set loose 0
  foreach {from to} [list $clock_a $clock_b $clock_b $clock_a] {
    foreach side {max min} {
      foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                     -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {$side eq "max" && [$end is_path_delay]} continue
        puts "crossing $from to $to, $side: [get_full_name [$end pin]] is timed as a check"
        incr loose
      }
    }
  }
  if {$loose} {
    error "constraints: $loose crossing endpoints without a set_max_delay bound"
  }
}

# The share of SLVT cells against the specification's limit
proc check_slvt_share {limit} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} continue
    incr total
    if {$vt eq "SL"} { incr slvt }
  }
  set share [expr {100.0 * $slvt / max($total, 1)}]
  if {$share > $limit} {
    error [format "cells: %.1f%% SLVT, more than %.1f%%" $share $limit]
  }
  puts [format "cells: %.1f%% SLVT, at most %.1f%%" $share $limit]
}
