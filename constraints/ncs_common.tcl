# CLOCKS
set ncs_core_period 943.4               ;# ps
set ncs_shift_period 10000.0
set ncs_setup_uncertainty 30.0
set ncs_hold_uncertainty 8.0

# PORTS
set ncs_port_driver BUFx2_ASAP7_75t_R
set ncs_port_load 5.0                   ;# fF

proc ncs_clock {name port period} {
  global ncs_setup_uncertainty ncs_hold_uncertainty
  create_clock -name $name -period $period $port
  set_clock_uncertainty -setup $ncs_setup_uncertainty [get_clocks $name]
  set_clock_uncertainty -hold $ncs_hold_uncertainty [get_clocks $name]
}

# On-chip variation. The SRAMs have a typical view only, so they take twice
# the derate of the cells, whose slow and fast views are read.
proc ncs_derates {macros} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  foreach macro $macros {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  }
}

proc ncs_port_environment {} {
  global ncs_port_driver ncs_port_load
  set_driving_cell -lib_cell $ncs_port_driver -pin Y [all_inputs]
  set_load $ncs_port_load [all_outputs]
}
