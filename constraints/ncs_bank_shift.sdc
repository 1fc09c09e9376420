source constraints/ncs_common.tcl

# CLOCK
ncs_clock clk [get_ports clk] $ncs_shift_period

# MODE
# Every chain shifts, and every clock gate passes the clock through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
ncs_derates {fakeram_256x128 fakeram7_128x64}
ncs_port_environment

source constraints/ncs_bank_ports.sdc
