source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/ncs_top/checks.tcl
source $::env(FLOW_DIR)/ncs_top/setup.tcl
set out $::env(BLOCK_BUILD)
set views $::env(VIEW_DIR)
set_thread_count $::env(THREADS)

# DESIGN
read_platform $vts {} slow
read_lef $views/$partition.lef
read_liberty -corner slow $views/${partition}_SS.lib
read_verilog $out/1_synth.v
link_design $design

# The scan flops come in before the constraints are read, since an
# exception on a cell is lost when that cell is replaced.
puts "scan: [swap_scan_flops $scan_swap scan_en] flops swapped"

read_constraints $sdc_files
check_top_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {microns} { return [ord::microns_to_dbu $microns] }

# Rounds up to a multiple of step, in um
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# OUTLINE
# Every bank stands on the same site and M3/M5 track grid, so that one
# abstract serves all eight and its pins land on the top's tracks.
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
if {[llength $banks] != $partition_count} {
  error "floorplan: [llength $banks] instances of $partition"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

set grid [expr {$site_width * 8}]
foreach layer {M3 M5} {
  set pitch [microns [[$tech findLayer $layer] getPitch]]
  while {abs($grid / $pitch - round($grid / $pitch)) > 1e-6} {
    set grid [expr {$grid + $site_width * 8}]
  }
}
if {abs($bank_width / $grid - round($bank_width / $grid)) > 1e-6} {
  error "floorplan: bank width $bank_width um is off the $grid um grid"
}

set channel_width [expr {floor($channel / $grid) * $grid}]
set west_width [snap_up $west_end $grid]
set east_width [snap_up $east_end $grid]
set south_height [snap_up $south_margin $row_height]
set band [snap_up $band_height $row_height]

set die_width [expr {$west_width + $partition_count * $bank_width + ($partition_count - 1) * $channel_width + $east_width}]
set die_height [expr {$south_height + $bank_height + $band}]

# The core stands back from the die edge, so that no strap meets a pin.
set core_inset_x [expr {3 * $grid}]
set core_inset_y [expr {4 * $row_height}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
make_platform_tracks [concat $routing_layers $supply_layers]

# PARTITIONS
# One row, u_bank0 at the west, all in the same orientation
set bank_y $south_height
set bank_x {}
for {set index 0} {$index < $partition_count} {incr index} {
  set x [expr {$west_width + $index * ($bank_width + $channel_width)}]
  lappend bank_x $x
  place_macro -macro_name [lindex $banks $index] -location [list $x $bank_y] -orientation R0 -exact
  [$block findInst [lindex $banks $index]] setPlacementStatus FIRM
}
set band_y [expr {$bank_y + $bank_height}]

# UNIT REGIONS
# The band is cut in rows. Each tile port stands in its top rows, under its
# own pins, with its request station's flops together at the port centre just
# below them. The lowest rows over every bank stay free of cells for the bank
# pins' escapes and the bus drops. Above them stand the port return stations:
# a half of the strip within a collection hop of its port has its station at
# the port, and the other half's station stands at the strip centre, between
# that half and the port. The return arbiter sits at the centre above them.
# The edge unit stands in the south margin, next to the loop-filter engine's
# pins. The escape rows become placement blockages after global placement
# (place.tcl). The detailed placer keeps every other cell out of a region, so the
# channels and the rows along the south edge stay free for the cells that
# join no region, the port and repair buffers and the collection logic among
# them.
proc unit_region {name box pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { dbu $value }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "floorplan: no instance matches $pattern for region $name"
  }
  return $count
}

proc region_line {name count box} {
  return [format "%s: %d cells, x %.3f to %.3f um, y %.3f to %.3f um" $name $count \
    [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]]
}

set band_top [expr {$die_height - $core_inset_y}]
set port_bottom [expr {$band_top - $port_rows}]
set request_bottom [expr {$port_bottom - $request_rows}]
set escape_top [expr {$band_y + $halo + $escape_rows}]
set station_top [expr {$escape_top + 2 * $station_rows}]
set centre [expr {$die_width / 2}]
set region_report {}

for {set port 0} {$port < 4} {incr port} {
  set west [lindex $bank_x [expr {2 * $port}]]
  set east [expr {[lindex $bank_x [expr {2 * $port + 1}]] + $bank_width}]
  set port_x($port) [expr {($west + $east) / 2}]
  set box [list [expr {$port_x($port) - $request_width / 2}] $request_bottom \
    [expr {$port_x($port) + $request_width / 2}] $port_bottom]
  set count [unit_region request$port $box "^u_port$port/(bank_request|bank_valid|u_station_gate)"]
  lappend region_report [region_line "u_port$port request station" $count $box]
  set box [list $west $port_bottom $east $band_top]
  set count [unit_region port$port $box "^u_port$port/"]
  lappend region_report [region_line u_port$port $count $box]
}

# Port return stations. Station h of port p collects banks 4h to 4h+3. The
# stations at the centre stand in two columns, each beside the halves that
# it does not collect: the east halves' stations west of the centre line and
# the west halves' stations east of it.
set far_row 0
for {set port 0} {$port < 4} {incr port} {
  for {set half 0} {$half < 2} {incr half} {
    set west [lindex $bank_x [expr {4 * $half}]]
    set east [expr {[lindex $bank_x [expr {4 * $half + 3}]] + $bank_width}]
    set reach [expr {max(abs($port_x($port) - $west), abs($east - $port_x($port)))}]
    if {$reach <= $collect_hop} {
      set x0 [expr {$port_x($port) - $near_station_width / 2}]
      set x1 [expr {$port_x($port) + $near_station_width / 2}]
      set y0 $escape_top
      set y1 [expr {$escape_top + $station_rows}]
      set where "at the port"
    } else {
      set row [expr {$port % 2}]
      if {$half == 1} {
        set x0 [expr {$centre - $far_station_width}]
        set x1 $centre
      } else {
        set x0 $centre
        set x1 [expr {$centre + $far_station_width}]
      }
      set y0 [expr {$escape_top + $row * $station_rows}]
      set y1 [expr {$y0 + $station_rows}]
      set where "at the centre"
    }
    set box [list $x0 $y0 $x1 $y1]
    # Instance names keep the netlist's escaped brackets.
    set count [unit_region station${port}_$half $box \
      "^g_port_return\\\\?\\\[$port\\\\?\\\]\\.g_half\\\\?\\\[$half\\\\?\\\]\\.u_station\\."]
    lappend region_report "[region_line "port $port station $half" $count $box], $where, farthest bank edge [format %.1f $reach] um"
  }
}

set x0 [expr {$centre - $arbiter_width / 2}]
set x1 [expr {$x0 + $arbiter_width}]
set box [list $x0 $station_top $x1 $request_bottom]
set count [unit_region arbiter $box "^u_return_arbiter/"]
lappend region_report [region_line u_return_arbiter $count $box]

# Conflict stages. Each bank's conflict pulse leaves the bank 426 ps after
# its clock (top-37), so it is registered just above the bank's pin and
# crosses the strip to its counter with the whole next cycle. Without the
# stage, bank 7's pulse missed setup by 93.4 ps at the counters at the west
# end (top-37), and by 57.4 ps from bank 6 with the counters at the centre
# (top-40). A box that would fall on the return arbiter moves beside it.
# The bank's reset pipe joins it: left free, it stood at the top of the
# channel beside the bank, and its registers widened a band leaf net to
# 95 um (87 ps of clock slew at TT, bank 2, top-37).
set arbiter_west [expr {$centre - $arbiter_width / 2}]
set arbiter_east [expr {$arbiter_west + $arbiter_width}]
for {set bank 0} {$bank < $partition_count} {incr bank} {
  set pin [[[$block findInst [lindex $banks $bank]] findITerm conflict] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set x0 [expr {$pin_x - $stage_width / 2}]
  set x1 [expr {$pin_x + $stage_width / 2}]
  if {$x1 > $arbiter_west && $x0 < $arbiter_east} {
    if {$pin_x < $centre} {
      set x1 $arbiter_west
      set x0 [expr {$x1 - $stage_width}]
    } else {
      set x0 $arbiter_east
      set x1 [expr {$x0 + $stage_width}]
    }
  }
  set box [list $x0 $station_top $x1 $request_bottom]
  set count [unit_region bank_stage$bank $box \
    "^(conflict_stage|g_bank_reset)\\\\?\\\[$bank\\\\?\\\]"]
  lappend region_report [region_line "bank $bank conflict stage and reset pipe" $count $box]
}

set x0 [expr {[lindex $bank_x 2] - $channel_width / 2 - $edge_reach}]
set x1 [expr {[lindex $bank_x 6] - $channel_width / 2 + $edge_reach}]
set y1 [expr {$bank_y - $halo}]
set y0 [expr {$y1 - $edge_rows}]
# The edge unit's reset pipe joins it. Left free, its first stages stood at
# a channel's top and its last at the bottom, all on one band leaf net that
# ran 108 um down the channel (167.6 ps of clock slew at TT, top-37).
set count [unit_region edge [list $x0 $y0 $x1 $y1] "^u_edge(_reset)?/"]
lappend region_report [region_line u_edge $count [list $x0 $y0 $x1 $y1]]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo
check_macros $halo

# PINS
# Evenly spread from one end of a span to the other, neighbours on
# alternating layers, each on a track of its own layer
proc place_pin_row {pins edge layers from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set step [expr {($to - $from) / [llength $pins]}]
  set slot 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$slot % [llength $layers]}]]
    set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {north south}} {
      lassign [$tracks getGridPatternX 0] origin count pitch
    } else {
      lassign [$tracks getGridPatternY 0] origin count pitch
    }
    set along [dbu [expr {$from + ($slot + 0.5) * $step}]]
    set along [microns [expr {$origin + round(double($along - $origin) / $pitch) * $pitch}]]
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set depth [expr {2 * $width}]
    switch $edge {
      north { set location [list $along [expr {[microns [$die yMax]] - $depth}]] }
      south { set location [list $along [expr {[microns [$die yMin]] + $depth}]] }
      west  { set location [list [expr {[microns [$die xMin]] + $depth}] $along] }
    }
    if {$edge eq "west"} {
      set size [list [expr {2 * $depth}] $width]
    } else {
      set size [list $width [expr {2 * $depth}]]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    incr slot
  }
  return $step
}

# Port names, bus bits in ascending order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      set ports [get_ports "$pattern\[*\]"]
    }
    set bits {}
    foreach port $ports {
      set name [get_full_name $port]
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

set pin_report {}

# Tile port p over banks 2p and 2p+1, inset from their outer edges
set pin_inset 4.0
for {set port 0} {$port < 4} {incr port} {
  set from [expr {[lindex $bank_x [expr {2 * $port}]] + $pin_inset}]
  set to [expr {[lindex $bank_x [expr {2 * $port + 1}]] + $bank_width - $pin_inset}]
  set pins [port_names [list tile${port}_req_valid tile${port}_req_data tile${port}_req_ready \
    tile${port}_rsp_valid tile${port}_rsp_data]]
  set step [place_pin_row $pins north $north_pin_layers $from $to]
  lappend pin_report [format "tile%d: %d pins north, %.3f to %.3f um, %.3f um apart" $port [llength $pins] $from $to $step]
}

# The producer flag of boundary k sits in the channel at the east end of port k.
for {set boundary 0} {$boundary < 3} {incr boundary} {
  set x [expr {[lindex $bank_x [expr {2 * $boundary + 2}]] - 0.75 * $channel_width}]
  place_pin_row [list tile${boundary}_edge_free] north [lrange $north_pin_layers 1 1] $x [expr {$x + 0.1}]
  lappend pin_report [format "tile%d_edge_free: north at %.3f um" $boundary $x]
}

set centre [expr {$die_width / 2}]
place_pin_row [list $clock_port] north [lrange $north_pin_layers 1 1] $centre [expr {$centre + 0.1}]
lappend pin_report [format "%s: north at %.3f um" $clock_port $centre]

# Boundary k under the channel between banks 2k+1 and 2k+2
set edge_span 48.0
for {set boundary 0} {$boundary < 3} {incr boundary} {
  set gap_centre [expr {[lindex $bank_x [expr {2 * $boundary + 2}]] - $channel_width / 2}]
  set from [expr {$gap_centre - $edge_span / 2}]
  set to [expr {$gap_centre + $edge_span / 2}]
  # The flags stand in the middle of the data bits, since ack fans out to
  # every bit of the boundary's buffers.
  set data [port_names [list edge${boundary}_data]]
  set half [expr {[llength $data] / 2}]
  set pins [concat [lrange $data 0 [expr {$half - 1}]] [port_names [list edge${boundary}_ready edge${boundary}_ack]] \
    [lrange $data $half end]]
  set step [place_pin_row $pins south $south_pin_layers $from $to]
  lappend pin_report [format "edge%d: %d pins south, %.3f to %.3f um, %.3f um apart" $boundary [llength $pins] $from $to $step]
}

# Register port, resets, test pins and reg_clk on the west edge
set pins [port_names [list scan_out scan_in test_mode scan_en reg_rdata reg_ack reg_wdata reg_addr \
  reg_we reg_req reg_rst_n $register_clock_port rst_n]]
set from [expr {$bank_y + 4.0}]
set to [expr {$die_height - 4.0}]
set step [place_pin_row $pins west $west_pin_layers $from $to]
lappend pin_report [format "west: %d pins, %.3f to %.3f um, %.3f um apart" [llength $pins] $from $to $step]

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "pin [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced} {
  error "floorplan: $unplaced pins without a place"
}

# POWER GRID
# Rails on M1 and M2 join M5 straps wherever there are rows. M8 and M9
# form the mesh, with stacked vias to those straps and to the banks' M5
# supply pins. The M9 straps are the top's supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The straps are 0.312 um wide, so that the M7 pads of the stacks on them are
# 272 nm wide: at 0.216 um they were 192 nm, an even multiple of M7's 32 nm
# minimum, which M7.W.3 forbids in pads shorter than 641 nm (552 markers,
# top-33).
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.072 -pitch 10.8 -offset 1.0

# M8 pairs stand 10 um apart over the banks, the last one 14 um short of
# their north edge. The stacked vias of a pair at that edge stood among the
# banks' signal pins, where most of top-26's router markers lay (y 120 to
# 127 um). Ten pairs and the narrow straps below reach y 113 um. Each bank
# draws about 21 mW on its M5 pins, and with pairs 20 um apart its pins'
# nodes dropped 38 mV.
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.2 -pitch 10.0 -offset 7.52 \
  -number_of_straps 6 -starts_with GROUND
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.2 -pitch 10.0 -offset 77.52 \
  -number_of_straps 4 -starts_with GROUND

# The IR analysis draws each bank's current from its M5 supply pins at their
# middle, so the seventh pair gives way there to six narrow straps, three of
# each rail, with stacks 0.28, 0.84 and 1.4 um from that point. The pair's
# VSS strap lay on it and its VDD strap 3.4 um off, and the bank's VDD
# current ran that far along the 0.12 um pins (top-37: 24.3 mV on VDD, 13.9
# mV on VSS). Straps under 0.5 um wide need only 0.04 um of M8 spacing and
# still hold six rows of cuts.
foreach box [[lindex [[$bank_master findMTerm VDD] getMPins] 0] getGeometry] {
  if {[[$box getTechLayer] getName] eq "M5"} {
    set pin_middle [expr {$bank_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
}
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.08 -pitch 1.12 \
  -offset [expr {$pin_middle - 1.4 - $core_y}] -number_of_straps 3 -starts_with POWER

# The south margin's M5 straps end under the banks. They reach the lowest VSS
# strap, and get a VDD strap of their own.
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.6 -pitch 20.0 -offset 2.0 \
  -number_of_straps 1 -starts_with POWER

# The band has two pairs, one in its top rows over the tile ports and one
# over its row of bump sites. With one pair at the top, the band's current
# ran down 18 um of M5 strap, and the bump current up 7 um of one M9 strap,
# to reach it (top-31: 43.8 mV at the band's south rows).
set band_pair_y [expr {$die_height - $core_inset_y - 5.5}]
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.2 -pitch 20.0 \
  -offset [expr {$band_pair_y - $core_y}] -number_of_straps 1 -starts_with GROUND
set bump_pair_y [expr {$band_y + 3.8}]
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.2 -pitch 20.0 \
  -offset [expr {$bump_pair_y - $core_y}] -number_of_straps 1 -starts_with GROUND

# M9 every 10 um, 1.9 um wide, as wide as the layer allows. Bump sites stay
# 40 um apart, over every fourth pair.
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.6 -pitch 10.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Stacked vias get the cut pitch that the V6 spacing rule needs: the default
# arrays failed V6.S.1-2-3 28,986 times (top-26). At most six rows of cuts
# keep the stack's M6 pad under the 640 nm limit on its height (M6.W.2: 293
# pads of 1.6 um straps and many of 0.8 um, top-31).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6 -max_columns 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# No halo on the banks' north side: with one there, the band's M5 straps
# stopped a row short, and the band's lowest VDD rail had no via to them
# (10 mV more drop in that row, top-31).
define_pdn_grid -name banks -macro -cells $partition -halo [list $halo $halo $halo 0.0]
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6 -max_columns 6

pdngen
check_supplies {VDD VSS}

# REPORT
set report [open $out/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, %.2f to 1" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "north band %.3f um from y %.3f, south margin %.3f um, west end %.3f um, east end %.3f um" \
  $band $band_y $south_height $west_width $east_width]
set previous_east {}
foreach name $banks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set line [format "%-8s %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {$previous_east ne ""} {
    append line [format ", channel %.3f um" [expr {[microns [$box xMin]] - $previous_east}]]
  }
  set previous_east [microns [$box xMax]]
  puts $report $line
}
puts $report [join $pin_report \n]
puts $report [join $region_report \n]
close $report
puts [exec cat $out/reports/floorplan.txt]

write_db $out/2_floorplan.odb
