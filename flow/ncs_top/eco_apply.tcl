source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/ncs_top/setup.tcl
source $::env(FLOW_DIR)/ncs_top/net_names.tcl
set out $::env(BLOCK_BUILD)
set views $::env(VIEW_DIR)

# DESIGN
# Extraction changes the routed database, so the swaps of eco_swap.tcl are
# applied to a fresh copy.
read_platform $vts {} $corners
read_lef $views/$partition.lef
read_db $out/5_route.odb

# SWAPS
set block [ord::get_db_block]
set swaps [open $out/5_5_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
  # Names keep their escaped brackets, so the line is not read as a list
  if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
    error "eco: cannot read $line"
  }
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot apply $line"
  }
  # Do-not-touch lane repeaters keep their mark (eco_swap.tcl)
  set fixed [$inst isDoNotTouch]
  if {$fixed} { $inst setDoNotTouch 0 }
  if {![$inst swapMaster $master]} {
    error "eco: swap refused for $line"
  }
  if {$fixed} { $inst setDoNotTouch 1 }
  incr count
}
close $swaps
puts "eco: $count threshold swaps applied"

puts "eco: [rename_instance_named_nets] nets renamed apart from instances"
check_legal
write_db $out/5_5_eco.odb
