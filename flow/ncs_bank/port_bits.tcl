source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/ncs_bank/setup.tcl
set out $::env(BLOCK_BUILD)
set_thread_count $::env(THREADS)

# One corner per session, so that the fast corner's figures carry the fast
# delays and no others.
set corner $::env(CORNER)
read_platform $vts $macros $corner
read_db $out/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc_files
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

# SLACK OF EVERY PORT BIT
# Against the group budgets that the bank is built on, in ps, and "-" where
# no path of that check passes the port
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set side [get_property $port direction]
  if {$name in {clk reg_clk} || $side ni {input output}} continue
  set slacks {}
  foreach check {max min} {
    if {$side eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $check -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $check -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      lappend slacks -
    } else {
      lappend slacks [format %.2f [get_property [lindex $paths 0] slack]]
    }
  }
  puts "port_bit $corner $name $side [join $slacks]"
  incr count
}
puts "port_bit done $count"
