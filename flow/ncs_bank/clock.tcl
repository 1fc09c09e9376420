source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/reports.tcl
source $::env(FLOW_DIR)/ncs_bank/setup.tcl
set out $::env(BLOCK_BUILD)
file mkdir $out/reports
set_thread_count $::env(THREADS)

# DESIGN
read_platform $vts $macros $corners
read_db $out/3_place.odb
read_constraints $sdc_files
# As in placement: scan_en free, its own paths out
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_platform_rc
# Clock wires are estimated on M5, where the tree is routed, and not at the
# platform's default clock resistance, which is three times higher.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $repair_dont_use

# TREE
# The SRAM clock pins leave the net while the tree is built, so that the tree
# builder puts them on no macro tree of their own. Each is then hung on the
# register leaf nearest to it, through a buffer of its own, since the 25 fF of
# an SRAM clock pin on a leaf net slowed its edge to 92 ps at the fast corner.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# Leaf nets of the free-running register tree: those reached from the clock
# port through clock buffers alone, with a register on them
proc free_leaf_nets {port} {
  set leaves {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[string match SDF* $master]} {
        incr registers
      }
    }
    if {$registers} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend leaves [list $net [$iterm getInst]] }
      }
    }
  }
  return $leaves
}

set sram_buffer [[ord::get_db] findMaster $sram_clock_buffer]
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach leaf [free_leaf_nets $clock_port] {
    lassign $leaf net driver
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  set macro [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$macro]
  set net [odb::dbNet_create $block clknet_sram_$macro]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock: $macro on [[lindex $best 1] getName] through [$buffer getName]"
}
global_connect
detailed_placement

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival once the tree
# exists, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_files
# As in placement: scan_en free, its own paths out
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
check_constraints {scan_en 0}

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# With all its moves, repair stopped short on the clock gate enables, which a
# pass of sizing alone then closed.
repair_timing -setup -setup_margin $setup_margin -sequence sizeup
repair_timing -hold -hold_margin $hold_margin
global_connect

detailed_placement
optimize_mirroring
check_legal
check_supplies {VDD VSS}
check_vt_share SLVT $slvt_limit

# REPORT
estimate_parasitics -placement
report_stage cts $out/reports/4_cts.txt
report_clock_skew > $out/reports/4_cts.skew
dump_layout $out/reports/4_cts.layout
exec python3 $::env(FLOW_DIR)/lib/picture.py $out/reports/4_cts.layout $out/4_cts.png
write_db $out/4_cts.odb
