source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/ncs_top/setup.tcl
set view $::env(VIEW)
set product $::env(PRODUCT)
set_thread_count 1

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set name [$block getName]

# NETLIST
# The top keeps each bank as an instance of the black box, with no module.
if {$view eq "netlist"} {
  if {$name eq $design} {
    set banks 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getName] eq $partition && [$master isBlock]} { incr banks }
    }
    if {$banks != $partition_count} {
      error "views: $name has $banks instances of the block $partition, not $partition_count"
    }
  }

  # Fillers and taps have no signal pins and are left out.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
      }
      if {$signal_pins == 0} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $product
  exit
}

# PHYSICAL VIEW
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $product
  exit
}

# TIMING VIEW
# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output times.
if {$name ne $design} {
  error "views: timing views are written here for $design only, not $name"
}
foreach lib [cell_libs $vts $view] {
  read_liberty $lib
}
read_liberty $::env(PARTITION_LIB)

# The clock ports get no driving cell: the model would count that cell into
# every arc, and the level above drives them from its own tree.
source constraints/ncs_common.tcl
ncs_clock clk [get_ports clk] $ncs_core_period
ncs_clock reg_clk [get_ports reg_clk] 5000.0   ;# as in the functional mode
set_driving_cell -lib_cell $ncs_port_driver -pin Y [all_inputs -no_clocks]
set_load $ncs_port_load [all_outputs]

read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner_tag($view) -cell_name $design $product
