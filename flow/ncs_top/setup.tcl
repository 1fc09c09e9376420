# DESIGN
set design ncs_top
set partition ncs_bank
set partition_count 8
set partition_macros {fakeram_256x128 fakeram7_128x64}
set clock_port clk
set register_clock_port reg_clk
set sdc_files [list constraints/ncs_top_func.sdc]

# SYNTHESIS
# SLVT is kept out of mapping and left to timing repair, because the
# specification allows it on at most 28% of the cells.
set vts {LVT RVT SLVT}                  ;# the first gives the flops
set synth_vts {LVT RVT}
set synth_corner slow
# The reset pipes are kept too, or synthesis merges the equal registers of
# all 23 into one that drives the whole strip.
set keep_modules {ncs_tile_port ncs_return_arbiter ncs_edge_unit ncs_reset_pipe}
set abc_script {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898                      ;# fF, four BUFx2 inputs
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDF* ICG* DHL* DLL*}

# FLOORPLAN
set band_height 21.60                   ;# 80 rows above the partitions
set south_margin 9.72                   ;# 36 rows under them
set port_rows 6.48                      ;# 24 rows of the band for the tile ports
set request_rows 2.7                    ;# 10 rows under the ports for the request stations
set request_width 60.0                  ;# um, request station flops around the port centre
set escape_rows 1.62                    ;# 6 rows over the banks' pins without cells
set station_rows 2.7                    ;# 10 rows for one port return station
set near_station_width 60.0             ;# um, a station at its port
set far_station_width 50.0              ;# um, a station at the strip centre
set collect_hop 450.0                   ;# um, longest part of the collection hop
set arbiter_width 60.0
set stage_width 8.0                     ;# um, one bank's conflict stage over its pin
set edge_reach 60.0                     ;# edge unit region beyond the outer boundaries
set edge_rows 5.4                       ;# 20 rows of the south margin for the edge unit
set west_end 16.2                       ;# register block, resets and test pins
set east_end 2.16
set channel 11.88                       ;# the specification allows 12
set halo 0.54
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set min_routing_layer M2
set max_routing_layer M7
set supply_layers {M8 M9}
set north_pin_layers {M5 M7}
set south_pin_layers {M5 M7}
set west_pin_layers {M4 M6}

# PLACEMENT
set corners {slow fast}
set place_density 0.45
# Placement repairs to a margin that the routes' detours will use up
# (top-33: +25.8 ps placed, -325.6 ps after the first global route).
set setup_margin 100.0                  ;# ps
set lane_repeater BUFx6f_ASAP7_75t_L    ;# one in every channel on each request lane
# Drop repeaters stay out: deeper than any lane, the limit gives none. The
# lane drivers are sized on the last global route instead, and in top-43
# the drops, about 160 together in each channel under ports 1 and 2, were
# the worst node of the IR drop.
set lane_drop 120.0                     ;# um
set slvt_limit 28.0                     ;# % of the cells, the specification's limit
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* DHL* DLL* SDFL*}
set bank_output_buffer BUFx4_ASAP7_75t_L
set bank_output_buffered {^(credit|rsp_valid|rsp_port|ret_valid|ret_port0|ret_port1)(\[|$)}

# CLOCK
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 50           ;# um
set min_clock_layer M4
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_depth 9.0                     ;# um from the north edge, in the band's middle rows
set trunk_segment 100.0                 ;# um, longest trunk branch without a repeater
set local_buffer BUFx12f_ASAP7_75t_L
set local_offset 3.0                    ;# um east of its tap
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step 21.0                     ;# ps, one delay buffer and its wire at SS
set balance_rounds 4
set delay_buffer_limit 12               ;# in front of one branch
# Useful skew: the clock gates whose registers are clocked later than the
# rest of the tree, in ps at SS. On top-53 (setup at SS on the flow's own
# extraction) bank 7's and bank 6's responses reached the data registers of
# port 0's and port 1's east stations and port 2's west station with -38.2,
# -9.8 and -25.2 ps, through each station's select decode and its buffer
# tree, while the paths out of those registers, into the ports' response
# registers, had +167.9, +334.7 and +171.4 ps. Only the payload registers
# behind each gate move; the station's valid register stays on the tree.
set clock_skew {
  g_port_return[0].g_half[1].u_station.u_gate 80.0
  g_port_return[1].g_half[1].u_station.u_gate 80.0
  g_port_return[2].g_half[0].u_station.u_gate 80.0
}
# The skew that a branch's driver (or pin) takes, 0 for most
proc branch_skew {name} {
  global clock_skew
  set name [string map {\\ ""} $name]
  foreach {prefix skew} $clock_skew {
    if {[string first $prefix $name] == 0} { return $skew }
  }
  return 0.0
}
set bank_insertion 190.0                ;# ps at SS, clk pin to the routed bank's mean register arrival (183.4) with the 5% late derate
set hold_margin 10.0                    ;# ps

# SCAN
set scan_chains 8                       ;# one through each bank
set scan_strip 5.4                      ;# um, height of one serpentine strip
set scan_last_register reg_ack          ;# ends chain 0, next to the west edge's scan outputs
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# ROUTING
# Capacity taken off each layer in global routing
set route_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.3 M6 0.0 M7 0.0}
# The clock rebalance on the second global route only measures: delay
# buffers made in the database and routed incrementally left the estimator
# inconsistent (EST-0104), and the arrivals measured after them moved by
# hundreds of picoseconds on branches that had none (top-35's routes).
set route_balance_rounds 0
# The south margin keeps little of its horizontal layers, so that no bus
# takes a detour under the banks (top-25 and top-33 had request buses there).
set south_route_adjustments {M4 0.5 M6 0.8}
# Repair on the first global route with 20% slew and capacitance margins,
# against top-33's 1,365 pins over the slew limit at sign-off, had not
# finished its first group of nets after 30 minutes (top-36), so it runs
# without margins.
set route_slew_margin 0                 ;# %
set route_cap_margin 0                  ;# %
set route_rounds 10                     ;# rounds of rip-up in global routing
set route_critical_nets 10              ;# % of nets, by slack, that the router favours
set route_iterations 20                 ;# of the detailed router
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

