source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/reports.tcl
source $::env(FLOW_DIR)/ncs_bank/setup.tcl
set out $::env(BLOCK_BUILD)
file mkdir $out/reports
set_thread_count $::env(THREADS)

# DESIGN
read_platform $vts $macros $corners
read_db $out/2_floorplan.odb
read_constraints $sdc_files

# The flow leaves scan_en free, so that the scan inputs are timed at the
# functional clock and take hold repair too. The paths from scan_en itself,
# to the scan and clock gate enables, are timed in no mode at sign-off, where
# it is a constant, so the flow leaves them out.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_platform_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $repair_dont_use

check_constraints {scan_en 0}
check_macros $halo
check_supplies {VDD VSS}

# GLOBAL PLACEMENT
remove_buffers
buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_strip
eliminate_dead_logic
check_constraints {scan_en 0}

# PORT BUFFERS
# Timing-driven placement pulls the port buffers to their loads, and the
# outside driver of the budget is then left with the wire from the pin (68 um
# and 70 ps on req3_valid). Each port buffer is moved under its pin and the
# placement legalized, so that the bank drives its own long wires.
set block [ord::get_db_block]
set top_row [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu $row_height]}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![regexp {^(input|output)\d+$} [$buffer getName]]} continue
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
    $buffer setLocation $x $top_row
  }
}
detailed_placement

# REPAIR
estimate_parasitics -placement
repair_design

# Each req*_valid feeds the clock gates of its queue's six entries, whose
# clocks come about 150 ps before the registers' mean arrival. Timing repair
# leaves these port buffers at BUFx3, with 73 ps edges at the gates' enables,
# so they are sized up here.
foreach port $enable_ports {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    replace_cell [[$iterm getInst] getName] $enable_port_buffer
  }
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_legal
check_supplies {VDD VSS}
check_vt_share SLVT $slvt_limit

# REPORT
estimate_parasitics -placement
report_stage place $out/reports/3_place.txt
set drops [estimate_ir_drop {VDD VSS} $supply_voltage slow $macro_power $out/reports]
set summary [open $out/reports/3_place.txt a]
dict for {net drop} $drops {
  puts $summary [format "static drop %s %.2f%% at the slow corner, default activity" $net $drop]
}
close $summary
dump_layout $out/reports/3_place.layout
exec python3 $::env(FLOW_DIR)/lib/picture.py $out/reports/3_place.layout $out/3_place.png
write_db $out/3_place.odb
