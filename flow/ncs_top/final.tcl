source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/reports.tcl
source $::env(FLOW_DIR)/ncs_top/reports.tcl
source $::env(FLOW_DIR)/ncs_top/setup.tcl
set out $::env(BLOCK_BUILD)
set views $::env(VIEW_DIR)
set reports $out/reports
set_thread_count $::env(THREADS)

# DESIGN
read_platform $vts {} $corners
read_lef $views/$partition.lef
foreach corner $corners {
  read_liberty -corner $corner $views/${partition}_$corner_tag($corner).lib
}
read_db $out/$::env(FINAL_SOURCE).odb

# FILL
filler_placement $filler_cells
global_connect
check_legal
check_supplies {VDD VSS}

# PORT NET NAMES
# A net that keeps a port's name without being on that port is joined to the
# port in any netlist written from the database, so it is renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set named [$block findNet $port]
  if {$named ne "NULL" && [$named getId] != [[$bterm getNet] getId]} {
    set name "[regsub -all {[][]} $port _]stray"
    $named rename $name
    puts "final: net $port is not on its port, renamed $name"
  }
}

# FINAL DATABASE
write_db $out/6_final.odb
write_def $out/6_final.def

# REPORT
# Extraction drops the router's patches, so it comes after the database and
# the DEF are written. The one set of extraction rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_constraints $sdc_files
foreach key [array names ::clock_arrival::chosen clk,*] {
  puts "constraints: port delays from [lindex [split $key ,] 1]"
}
set_propagated_clock [all_clocks]
report_stage final $reports/6_final.txt
report_path_table $reports/6_final.table 200
report_cell_kinds $reports/6_final.kinds [synthesized_cells $out/1_synth.v]
report_clock_skew > $reports/6_final.skew
