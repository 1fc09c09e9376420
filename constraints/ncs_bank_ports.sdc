source /opt/signoff/sdc.tcl
source constraints/ncs_bank_budgets.tcl

# The budgets count from the registers' mean clock arrival, which needs the
# clock, the mode and the loads to be set before this file is read.
set outside [at_mean_arrival clk]

# REQUESTS
set requests [get_ports {req*_valid req*_data[*]}]
set_input_delay {*}$outside -max $bank_budget(request.input.max) $requests
set_input_delay {*}$outside -min $bank_budget(request.input.min) $requests

# RESET AND SCAN ENABLE
set_input_delay {*}$outside -max $bank_budget(reset.input.max) [get_ports rst_n]
set_input_delay {*}$outside -min $bank_budget(reset.input.min) [get_ports rst_n]
set_input_delay {*}$outside -max $bank_budget(scan_enable.input.max) [get_ports scan_en]
set_input_delay {*}$outside -min $bank_budget(scan_enable.input.min) [get_ports scan_en]

# RETURN PATH
set_input_delay {*}$outside -max $bank_budget(return_grant.input.max) [get_ports ret_grant]
set_input_delay {*}$outside -min $bank_budget(return_grant.input.min) [get_ports ret_grant]

set report [get_ports {ret_valid[*] ret_port0[*] ret_port1[*]}]
set_output_delay {*}$outside -max $bank_budget(return_report.output.max) $report
set_output_delay {*}$outside -min $bank_budget(return_report.output.min) $report

set response [get_ports {rsp_valid rsp_port[*] rsp_edge rsp_tag[*] rsp_data[*]}]
set_output_delay {*}$outside -max $bank_budget(response.output.max) $response
set_output_delay {*}$outside -min $bank_budget(response.output.min) $response

# CREDITS AND CONFLICTS
set_output_delay {*}$outside -max $bank_budget(credit.output.max) [get_ports {credit[*]}]
set_output_delay {*}$outside -min $bank_budget(credit.output.min) [get_ports {credit[*]}]
set_output_delay {*}$outside -max $bank_budget(conflict.output.max) [get_ports conflict]
set_output_delay {*}$outside -min $bank_budget(conflict.output.min) [get_ports conflict]

# SCAN CHAINS
set_input_delay {*}$outside -max $bank_budget(scan_in.input.max) [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $bank_budget(scan_in.input.min) [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $bank_budget(scan_out.output.max) [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $bank_budget(scan_out.output.min) [get_ports {scan_out[*]}]
