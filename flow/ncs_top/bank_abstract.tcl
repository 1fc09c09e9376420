source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/ncs_top/setup.tcl
set views $::env(VIEW_DIR)
set view $::env(VIEW)
set_thread_count $::env(THREADS)

read_db $::env(BANK_DB)
set block [ord::get_db_block]
if {[$block getName] ne $partition} {
  error "abstract: [$block getName] is not $partition"
}

# PHYSICAL VIEW
# A placed block has no signal wires yet, so its routing layers are claimed
# here over the whole outline, and the top never routes through them.
if {$view eq "lef"} {
  set outline [$block getDieArea]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/$partition.lef
  exit
}

# TIMING VIEW
# One corner per session, so that each view gets its own corner's delays.
foreach lib [concat [cell_libs $vts $view] [macro_libs $partition_macros]] {
  read_liberty $lib
}
read_sdc $::env(FLOW_DIR)/ncs_top/bank_abstract.sdc
set_platform_rc

# Parasitics extracted from the routed block, else estimated from its placement
set spef [file rootname $::env(BANK_DB)].spef
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { incr placed }
}
if {[file exists $spef]} {
  read_spef $spef
} elseif {$placed > 0} {
  estimate_parasitics -placement
}
if {$::env(BANK_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

# The model takes the source latency into every arc: none is wanted here.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${partition}_$corner_tag($view) -cell_name $partition \
  $views/${partition}_$corner_tag($view).lib
