source constraints/ncs_common.tcl

# CLOCK
ncs_clock clk [get_ports clk] $ncs_core_period

# MODE
# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
ncs_derates {fakeram_256x128 fakeram7_128x64}
ncs_port_environment

source constraints/ncs_bank_ports.sdc
