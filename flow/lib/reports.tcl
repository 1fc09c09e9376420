proc vt_mix {} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set line "cells $total:"
  dict for {vt count} $counts {
    append line [format " %sVT %d (%.1f%%)" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  }
  return $line
}

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

proc report_stage {name file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set area [cell_area]

  set summary [open $file w]
  puts $summary "stage $name"
  # As the flow times it, with scan_en free, and in the functional mode
  foreach mode {flow func} {
    if {$mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }
    foreach {check side} {setup max hold min} {
      puts $summary [format "%-4s %-5s wns %7s tns %9s ps" $mode $check \
        [sta::format_time [sta::worst_slack_cmd $side] 1] [sta::format_time [sta::total_negative_slack_cmd $side] 1]]
    }
  }
  puts $summary [format "cell area %.1f um2, utilization %.1f%%" $area [expr {100 * ($area + $macro_area) / $core_area}]]
  puts $summary [vt_mix]
  close $summary

  set paths [file rootname $file].paths
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 -format end > $paths
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 1 -format full_clock_expanded >> $paths
  report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 1 -format full_clock_expanded >> $paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [file rootname $file].electrical
  unset_case_analysis [get_ports scan_en]

  puts [exec cat $file]
}

# Outline, macros, pins and cells with their module, for flow/lib/picture.py
proc dump_layout {file} {
  set block [ord::get_db_block]
  set dump [open $file w]
  set box [$block getDieArea]
  puts $dump "die [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set corners [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $dbu }]
    if {[$master isBlock]} {
      puts $dump "macro [$inst getName] [$inst getOrient] $corners"
      continue
    }
    set name [$inst getName]
    set cell [$master getName]
    if {[string match TAPCELL* $cell]} {
      set group tap
    } elseif {[string match ICG* $cell]} {
      set group clock_gate
    } elseif {[regexp {^(input|output)\d+$} $name]} {
      set group port_buffer
    } elseif {[regexp {^([^/]+)/} $name -> module]} {
      set group $module
    } else {
      set group top
    }
    if {[string match SDF* $cell]} { append group .flop }
    puts $dump "cell $group $corners"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        puts $dump "pin [[$shape getTechLayer] getName] [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]]"
      }
    }
  }
  close $dump
}

# Static drop at a corner's power, fed on the top straps, with the macros at
# the power that the specification gives them. Returns {net percent ...}.
proc estimate_ir_drop {nets voltage corner macro_power folder} {
  foreach {master power} $macro_power {
    foreach inst [get_cells -quiet -filter "ref_name==$master"] {
      set_pdnsim_inst_power -inst [get_full_name $inst] -power $power -corner $corner
    }
  }
  set drops {}
  foreach net $nets {
    set supply [expr {[[[ord::get_db_block] findNet $net] getSigType] eq "POWER" ? $voltage : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $supply
    analyze_power_grid -net $net -corner $corner -source_type STRAPS -voltage_file $folder/$net.voltage.csv
    set table [open $folder/$net.voltage.csv]
    gets $table
    set worst 0.0
    while {[gets $table line] >= 0} {
      set drop [expr {abs([lindex [split $line ,] end] - $supply)}]
      if {$drop > $worst} { set worst $drop }
    }
    close $table
    lappend drops $net [expr {100 * $worst / $voltage}]
  }
  return $drops
}

# Markers in a detailed router's DRC report, one "violation type" line each
proc route_markers {file} {
  set report [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $count
}
