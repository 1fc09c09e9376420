source constraints/ncs_common.tcl

# CLOCK
ncs_clock clk [get_ports clk] $ncs_core_period

# ENVIRONMENT
# The clock port has no driving cell: the model would count that cell into
# every arc, and the top drives the pin with its own tree.
set_driving_cell -lib_cell $ncs_port_driver -pin Y [all_inputs -no_clocks]
set_load $ncs_port_load [all_outputs]
