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

# CLOCK GATES
# The gates of the queue entries take their enables from req*_valid through
# one AND gate, and those paths limit the bank: the gate's clock comes about
# 150 ps before the registers' mean arrival, from which the input budget
# counts. The RVT gate of the RTL needs 67 to 72 ps of setup on its enable at
# the slow corner, the SLVT gate about 20 ps less, so every gate is swapped.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock: $gates clock gates are $clock_gate_cell"

# TREE
# The SRAM clock pins leave the net while the tree is built, so that the tree
# builder puts them on no macro tree of their own.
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

# SRAM CLOCKS
# Each SRAM clock pin is hung on the register leaf nearest to it, through a
# buffer of its own, since the 25 fF of the pin on a leaf net slowed its edge
# to 92 ps at the fast corner.
set sram_buffer [[ord::get_db] findMaster $sram_clock_buffer]
set sram_buffers {}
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
  lappend sram_buffers $buffer $pin
}
global_connect
detailed_placement

# PROPAGATED CLOCKS
# Port budgets count from the registers' mean clock arrival once the tree
# exists, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_files
# As in placement: scan_en free, its own paths out
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK LEAD
# On its leaf an SRAM comes about 80 ps after the registers that write it at
# the fast corner, and its 50 ps of hold then takes four or five buffers on
# every data and address pin. Each SRAM buffer is moved up its leaf's branch
# of the register tree to the last net that clocks the SRAM sram_clock_lead
# ahead of the registers' mean arrival at the slow corner. The SRAM inputs
# have over 240 ps of setup slack on the leaf, and the read data gains what
# they lose.
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set target [expr {[mean_clock_arrival clk slow] - $sram_clock_lead}]
foreach {buffer pin} $sram_buffers {
  set input [$buffer findITerm A]
  set delay [expr {[get_property [sta_pin $pin] arrival_max_rise] -
    [get_property [sta_pin $input] arrival_max_rise]}]
  set net [$input getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set arrival [get_property [sta_pin $driver] arrival_max_rise]
    if {$arrival + $delay <= $target} break
    set upper [[[$driver getInst] findITerm A] getNet]
    if {[llength [$upper getBTerms]]} break
    set net $upper
  }
  $input disconnect
  $input connect $net
  puts "clock: [[$pin getInst] getName] on [$net getName] through [$buffer getName]"
}
estimate_parasitics -placement
foreach {buffer pin} $sram_buffers {
  set clock_pin [sta_pin $pin]
  puts [format "clock: %s at %.1f ps slow, %.1f ps fast, target %.1f" [get_full_name $clock_pin] \
    [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise] $target]
}

# SCAN CHAINS
# Stitched again, now by leaf net within each branch
stitch_scan_chains $scan_chains $scan_strip
buffer_scan_ports $scan_chains $scan_port_buffer
global_connect
detailed_placement
check_constraints {scan_en 0}

# TIMING REPAIR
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
