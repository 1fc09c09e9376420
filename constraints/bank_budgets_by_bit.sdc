source /opt/signoff/sdc.tcl
source constraints/bank_budgets_by_bit.tcl

# The bank is signed off on a budget for each port bit, from its routed
# layout, in place of the group budgets that it is built on. These delays
# replace the group's on the same ports, clock and edges.
set outside [at_mean_arrival clk]

# EVERY PORT BIT
foreach key [lsort [array names bank_bit_budget]] {
  lassign [split $key .] group side
  foreach {late early names} $bank_bit_budget($key) {
    set_${side}_delay {*}$outside -max $late [get_ports $names]
    set_${side}_delay {*}$outside -min $early [get_ports $names]
  }
}
