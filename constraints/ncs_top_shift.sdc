source constraints/ncs_common.tcl

# CLOCKS
# The tester drives both clocks at the shift period.
ncs_clock clk [get_ports clk] $ncs_shift_period
ncs_clock reg_clk [get_ports reg_clk] $ncs_shift_period

# MODE
# Every chain shifts, and every clock gate passes the clock through its test enable.
set_case_analysis 1 [get_ports scan_en]
# Both internal resets follow their ports in every test mode.
set_case_analysis 1 [get_ports test_mode]

# ENVIRONMENT
ncs_derates {}
ncs_port_environment

# The bank's timing view checks its inputs with fixed setup and hold times and
# gives its pins no slew limit, so a bus net into four banks could keep a
# 2.4 ns slew unrepaired (top-29). Every pin gets the cells' own 320 ps limit.
set_max_transition 320.0 [current_design]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# CORE PORTS
set core_inputs [get_ports {tile*_req_valid tile*_req_data[*] edge*_ack scan_in[*]}]
set core_outputs [get_ports {tile*_req_ready tile*_rsp_valid tile*_rsp_data[*] tile*_edge_free
  edge*_ready edge*_data[*]}]
# Chain 0 ends on reg_ack, so scan_out[0] is timed on the register side.
foreach port [get_ports {scan_out[*]}] {
  if {[get_full_name $port] ne "scan_out\[0\]"} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core_side -max 4000.0 $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
set_output_delay {*}$core_side -max 4000.0 $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[0]}]
set_input_delay {*}$register_side -max 4000.0 $register_inputs
set_input_delay {*}$register_side -min 0.0 $register_inputs
set_output_delay {*}$register_side -max 4000.0 $register_outputs
set_output_delay {*}$register_side -min 0.0 $register_outputs

# RESETS
# The bounds below are from the pin, so the inputs are not delayed to the
# clocks' mean arrivals: with that, rst_n's bound also counted 648 ps of
# clock tree (top-32).
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]

# rst_n is asynchronous. With test_mode high it drives both internal core
# resets directly, and the bound keeps that net within one core period.
set_max_delay $ncs_core_period -ignore_clock_latency -from [get_ports rst_n]
# Hold does not apply to an asynchronous input.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asynchronous. With test_mode high it drives the register
# domain's reset directly.
set_max_delay $ncs_core_period -ignore_clock_latency -from [get_ports reg_rst_n]
# Hold does not apply to an asynchronous input.
set_false_path -hold -from [get_ports reg_rst_n]

# REGISTER TO CORE
set request_sync [get_pins {u_reg_core.u_request_sync.stage1*/D}]
# The request toggle is taken by a two-flop synchronizer.
set_max_delay $ncs_core_period -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync
# Hold does not apply to the first stage of a synchronizer.
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

set register_reset_sync [get_pins {u_reg_core.u_reg_reset_sync.stage1*/D}]
# The stretched register reset is taken by a two-flop synchronizer.
set_max_delay $ncs_core_period -ignore_clock_latency -from [get_clocks reg_clk] -to $register_reset_sync
# Hold does not apply to the first stage of a synchronizer.
set_false_path -hold -from [get_clocks reg_clk] -to $register_reset_sync

# Synthesis names the top bit of the status word after the core's decode.
set held_fields [get_cells {u_reg_block.xfer_kind* u_reg_block.status_word* u_reg_block.status_data*
  u_reg_core.conflict_selected* u_reg_block.frame_columns* u_reg_block.tile_bound*}]
# The transfer's kind, status address, write data and configuration are held
# from one reg_clk cycle before the request toggles until its acknowledge
# returns. The core reads them only once the toggle has passed its
# synchronizer, two clk cycles later, so one clk period bounds their skew.
set_max_delay $ncs_core_period -ignore_clock_latency -from $held_fields -to [get_clocks clk]
# The fields are stable when the core samples them, so hold does not apply.
set_false_path -hold -from $held_fields -to [get_clocks clk]

# CORE TO REGISTER
set acknowledge_sync [get_pins {u_reg_block.u_acknowledge_sync.stage1*/D}]
# The acknowledge toggle is taken by a two-flop synchronizer.
set_max_delay $ncs_core_period -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
# Hold does not apply to the first stage of a synchronizer.
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

set core_reset_sync [get_pins {u_reg_block.u_core_reset_sync.stage1*/D}]
# The stretched core reset is taken by a two-flop synchronizer.
set_max_delay $ncs_core_period -ignore_clock_latency -from [get_clocks clk] -to $core_reset_sync
# Hold does not apply to the first stage of a synchronizer.
set_false_path -hold -from [get_clocks clk] -to $core_reset_sync

set read_data [get_cells {u_reg_block.xfer_read_data*}]
# Status read data is held by the core from the cycle in which it is loaded
# until the next transfer, and the register side loads it only after the
# acknowledge has passed its synchronizer. Synthesis names these core
# registers after the register block's input.
set_max_delay $ncs_core_period -ignore_clock_latency -from $read_data -to [get_clocks reg_clk]
# The data is stable when the register side samples it, so hold does not apply.
set_false_path -hold -from $read_data -to [get_clocks reg_clk]
