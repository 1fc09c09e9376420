#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import budgets as budget_groups

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"SS": "slow", "FF": "fast"}
MODES = ["func", "shift"]
REPORTS = {"all": "report.txt", "slack": "slack.txt", "budgets": "budgets.txt", "clock": "clock.txt"}
BANKS = 8
TOP = "ncs_top"
PARTITION = "ncs_bank"

# The kit's Liberty files warn about timing groups on output pins, which
# OpenSTA drops. Every other warning in a session fails the check.
KNOWN_WARNINGS = re.compile(r"^(Warning 1212:|\[WARNING STA-1212\])")


class CheckError(Exception):
    pass


# OPENROAD: NETLISTS AND ESTIMATED PARASITICS
# Cells without a signal pin (fillers, taps, decaps) have no timing view and
# are left out of the netlist.
WRITE_NETLIST = r"""
if {[catch {
  read_db $database
  set block [ord::get_db_block]
  puts "FLAT block [$block getName]"
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {!$signals} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $netlist

  # Development only: the top's wires as the clock stage estimates them
  if {$estimate ne ""} {
    source $flow_dir/lib/platform.tcl
    source $flow_dir/ncs_top/setup.tcl
    foreach lib [cell_libs $vts slow] { read_liberty $lib }
    set_platform_rc
    set_wire_rc -signal -layers {M4 M5 M6 M7}
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $estimate
  }
} message]} {
  puts "FLAT error [string map {\n { }} $message]"
  exit 1
}
puts "FLAT done"
exit 0
"""

# OPENSTA: ONE SESSION FOR EACH MODE AND CORNER
SESSION = r"""
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc number {value} {
  if {[finite $value]} { return [format %.2f $value] }
  return -
}

proc constant {object} {
  if {[catch {sta::pin_sim_logic_value $object} level]} {
    set level [sta::pin_sim_logic_value [sta::get_port_pin $object]]
  }
  return [expr {$level in {0 1}}]
}

proc leaf_pins {net} {
  set pins {}
  if {$net in {"" NULL}} { return $pins }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical]} { lappend pins $pin }
  }
  return $pins
}

proc midway {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![finite $late] || ![finite $early]} { return "" }
  return [expr {($late + $early) / 2.0}]
}

if {[catch {
  # LIBRARIES
  source $flow_dir/lib/platform.tcl
  source $flow_dir/ncs_top/setup.tcl
  foreach lib [concat [cell_libs $vts $corner] [macro_libs $partition_macros]] {
    read_liberty $lib
  }

  # NETLISTS
  read_verilog $bank_netlist
  read_verilog $top_netlist
  link_design ncs_top
  for {set index 0} {$index < $banks} {incr index} {
    set bank [get_cells -quiet u_bank$index]
    if {![llength $bank] || [get_property $bank ref_name] ne $partition} {
      error "u_bank$index is not an instance of $partition"
    }
  }

  # PARASITICS
  # The top's file goes first. Reading a net replaces whatever network it
  # has, while each bank's file adds its side of the boundary nets to the
  # top's networks.
  read_spef $top_spef
  for {set index 0} {$index < $banks} {incr index} {
    read_spef -path u_bank$index $bank_spef
  }

  # CONSTRAINTS
  # The parasitics are read before the constraints, so that the port loads
  # count and the registers' mean arrival is taken on the extracted tree.
  set clock_tree_built 1
  source constraints/ncs_top_$mode.sdc
  set_propagated_clock [all_clocks]
  # The top's constraints derate no macro, but the banks' SRAMs are here now.
  ncs_derates $partition_macros
  set period [get_property [get_clocks clk] period]
  puts "FLAT clock $period $ncs_setup_uncertainty $ncs_hold_uncertainty"

  # ANNOTATION
  # A driver without parasitics is harmless only when nothing loads it or it
  # is a constant.
  report_parasitic_annotation -report_unannotated > $session_dir/unannotated.txt
  set stream [open $session_dir/unannotated.txt]
  set text [read $stream]
  close $stream
  # A boundary net that misses its bank side or its top side shows here.
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no count of partially annotated drivers"
  }
  set harmless 0
  set lines [split $text \n]
  foreach line $lines {
    if {![string match " *" $line]} continue
    set name [string trim $line]
    set object [get_pins -quiet $name]
    if {[llength $object]} {
      set net [get_nets -quiet -of_objects $object]
    } elseif {[llength [get_ports -quiet $name]]} {
      set object [sta::get_port_pin [get_ports $name]]
      set net [get_nets -quiet $name]
    } else {
      puts "FLAT unannotated $name unknown"
      continue
    }
    set loads 0
    foreach pin [leaf_pins $net] {
      if {[get_property $pin direction] in {input inout}} { incr loads }
    }
    if {$net ni {"" NULL}} {
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads == 0 || [constant $object]} {
      incr harmless
    } else {
      puts "FLAT unannotated $name $loads"
    }
  }
  puts "FLAT annotation $harmless $partial"

  # WORST PATHS
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pin} -digits 1 > $session_dir/setup.paths
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pin} -digits 1 > $session_dir/hold.paths
  foreach {check side} {setup max hold min} {
    puts "FLAT slack $check [number [worst_slack -$side]] [number [total_negative_slack -$side]]\
      [sta::endpoint_violation_count $side]"
  }

  # CLOCK ARRIVAL
  # Each register's latency is taken midway between its early and late
  # arrival, as the bank's budgets count it. Clock gates and SRAMs are no
  # registers of the tree.
  set on_clock {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    dict set on_clock [get_full_name $pin] 1
  }
  set other_clocks {}
  foreach clock [all_clocks] {
    if {[get_name $clock] eq "clk"} continue
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      dict set other_clocks [get_full_name $pin] 1
    }
  }
  set latencies {}
  set unclocked {}
  set mean_arrival {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || $cell in $partition_macros} continue
    set name [get_full_name $pin]
    set owner top
    regexp {^(u_bank[0-9]+)/} $name -> owner
    if {[dict exists $other_clocks $name] && ![dict exists $on_clock $name]} continue
    set latency [midway $pin]
    if {![dict exists $on_clock $name] || $latency eq ""} {
      dict incr unclocked $owner
      continue
    }
    dict lappend latencies $owner $latency
  }
  dict for {owner values} $latencies {
    set sum [tcl::mathop::+ {*}$values]
    set count [llength $values]
    puts [format "FLAT registers %s %d %d %.2f %.2f %.2f" $owner $count \
      [expr {[dict exists $unclocked $owner] ? [dict get $unclocked $owner] : 0}] \
      [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]]
    dict set mean_arrival $owner [expr {$sum / $count}]
  }
  dict for {owner count} $unclocked {
    if {![dict exists $latencies $owner]} { puts "FLAT registers $owner 0 $count - - -" }
  }

  # A bank's clock pin is seen at the cells right behind it.
  for {set index 0} {$index < $banks} {incr index} {
    set times {}
    foreach pin [leaf_pins [get_nets u_bank$index/clk]] {
      if {[get_property $pin direction] ne "input"} continue
      set latency [midway $pin]
      if {$latency ne ""} { lappend times $latency }
    }
    if {[llength $times]} {
      puts [format "FLAT clock_pin u_bank%d %d %.2f %.2f" $index [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    } else {
      puts "FLAT clock_pin u_bank$index 0 - -"
    }
  }

  # TIME OUTSIDE THE BANKS
  # An input is seen at the bank's cells behind the pin, and an output at its
  # driver inside the bank, so the short wire inside the bank counts as
  # outside. Both are counted from the mean arrival at that bank's
  # registers, as input and output delays of the bank's own constraints.
  for {set index 0} {$index < $banks} {incr index} {
    set bank u_bank$index
    if {![dict exists $mean_arrival $bank]} { error "$bank has no clocked register" }
    set mean [dict get $mean_arrival $bank]
    foreach boundary [get_pins $bank/*] {
      set port [string range [get_full_name $boundary] [string length $bank/] end]
      if {$port eq "clk"} continue
      set direction [get_property $boundary direction]
      set net [get_nets -quiet $bank/$port]
      if {![llength $net]} { error "no net behind $bank/$port" }
      set loads {}
      set drivers {}
      foreach pin [leaf_pins $net] {
        switch [get_property $pin direction] {
          input { lappend loads $pin }
          output { lappend drivers $pin }
        }
      }
      set late -
      set early -
      if {$direction eq "input"} {
        if {![llength $loads]} {
          puts "FLAT port $bank $port input unused - -"
          continue
        }
        foreach pin $loads {
          foreach edge {rise fall} {
            set arrival [get_property $pin arrival_max_$edge]
            if {[finite $arrival]} {
              set time [expr {$arrival - $mean}]
              if {$late eq "-" || $time > $late} { set late $time }
            }
            set arrival [get_property $pin arrival_min_$edge]
            if {[finite $arrival]} {
              set time [expr {$arrival - $mean}]
              if {$early eq "-" || $time < $early} { set early $time }
            }
          }
        }
        set probe [lindex $loads 0]
      } elseif {$direction eq "output"} {
        if {[llength $drivers] != 1} { error "$bank/$port has [llength $drivers] drivers inside the bank" }
        set probe [lindex $drivers 0]
        foreach edge {rise fall} {
          set arrival [get_property $probe arrival_max_$edge]
          set slack [get_property $probe slack_max_$edge]
          if {[finite $arrival] && [finite $slack]} {
            set time [expr {$period + $mean - $ncs_setup_uncertainty - ($arrival + $slack)}]
            if {$late eq "-" || $time > $late} { set late $time }
          }
          set arrival [get_property $probe arrival_min_$edge]
          set slack [get_property $probe slack_min_$edge]
          if {[finite $arrival] && [finite $slack]} {
            set time [expr {$mean + $ncs_hold_uncertainty - ($arrival - $slack)}]
            if {$early eq "-" || $time < $early} { set early $time }
          }
        }
      } else {
        error "$bank/$port is $direction"
      }
      if {$late eq "-" && $early eq "-"} {
        set state [expr {[constant $probe] ? "constant" : "untimed"}]
      } else {
        set state timed
      }
      puts "FLAT port $bank $port $direction $state [number $late] [number $early]"
    }
  }
} message]} {
  puts "FLAT error [string map {\n { }} $message]"
  exit 1
}
puts "FLAT done"
exit 0
"""


# INPUTS
def corner_paths(values, default, label):
    """Paths by corner, from PATH (every corner) or CORNER=PATH entries."""
    paths = {corner: default for corner in CORNERS}
    for value in values or []:
        corner, separator, path = value.partition("=")
        if separator and corner in CORNERS:
            paths[corner] = path
        elif separator:
            raise CheckError(f"{label}: {corner} is no corner ({', '.join(CORNERS)})")
        else:
            paths = {corner: value for corner in CORNERS}
    return {corner: Path(path) for corner, path in paths.items()}


def fingerprint(path):
    status = path.stat()
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return status.st_size, status.st_mtime_ns, digest.hexdigest()[:12]


def require_tools(names):
    missing = [name for name in names if not any(
        (Path(folder) / name).is_file() and os.access(Path(folder) / name, os.X_OK)
        for folder in os.environ.get("PATH", "").split(os.pathsep))]
    if missing:
        raise CheckError(f"missing tool: {', '.join(missing)}")
    if not os.environ.get("FLOW_HOME"):
        raise CheckError("FLOW_HOME is not set")


def read_budgets(path):
    """Budget entries in ps: (names, direction, least, most)."""
    with open(path, "rb") as stream:
        entries = tomllib.load(stream).get("timing", {}).get("port", [])
    budgets = []
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        for direction in ("input", "output"):
            pair = entry.get(f"{direction}_ns")
            if pair is None:
                continue
            if len(pair) != 2:
                raise CheckError(f"{path}: {names} {direction}_ns is not a pair")
            budgets.append((names, direction, pair[0] * 1000.0, pair[1] * 1000.0))
    if not budgets:
        raise CheckError(f"{path}: no port budget")
    return budgets


# TOOL RUNS
def run_tool(command, log, timeout):
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, stdin=subprocess.DEVNULL, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{log}: timed out after {timeout} s")
    text = Path(log).read_text(errors="replace")
    lines = text.splitlines()
    errors = [line for line in lines if line.startswith("FLAT error")]
    if errors:
        raise CheckError(f"{log}: {errors[0][len('FLAT error '):]}")
    if result.returncode != 0:
        raise CheckError(f"{log}: exit code {result.returncode}")
    if "FLAT done" not in lines:
        raise CheckError(f"{log}: the session stopped before its end")
    warnings = [line for line in lines
                if re.match(r"^(Warning|Error|\[WARNING|\[ERROR)", line) and not KNOWN_WARNINGS.match(line)]
    if warnings:
        raise CheckError(f"{log}: {len(warnings)} unexpected warnings or errors, the first: {warnings[0]}")
    return lines, time.monotonic() - start


def write_netlist(database, netlist, estimate, work, timeout):
    script = work / f"{netlist.stem}_write.tcl"
    settings = [f"set database {{{database.resolve()}}}", f"set netlist {{{netlist.resolve()}}}",
                f"set estimate {{{estimate.resolve() if estimate else ''}}}", "set flow_dir flow"]
    script.write_text("\n".join(settings) + "\n" + WRITE_NETLIST)
    lines, _ = run_tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                        work / f"{netlist.stem}_write.log", timeout)
    blocks = [line.split()[2] for line in lines if line.startswith("FLAT block ")]
    return blocks[0] if blocks else None


def check_netlists(bank_netlist, top_netlist):
    modules = re.findall(r"^module\s+(\S+)", bank_netlist.read_text(), re.M)
    if modules != [PARTITION]:
        raise CheckError(f"{bank_netlist}: modules {modules}, not {PARTITION} alone")
    top_text = top_netlist.read_text()
    modules = re.findall(r"^module\s+(\S+)", top_text, re.M)
    if modules != [TOP]:
        raise CheckError(f"{top_netlist}: modules {modules}, not {TOP} alone")
    instances = sorted(re.findall(rf"^\s*{PARTITION}\s+(\S+)\s*\(", top_text, re.M))
    expected = sorted(f"u_bank{index}" for index in range(BANKS))
    if instances != expected:
        raise CheckError(f"{top_netlist}: {PARTITION} instances {instances}, not {expected}")


def run_session(mode, corner, settings, work, timeout, threads):
    folder = work / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    lines = [
        f"set mode {mode}",
        f"set corner {CORNERS[corner]}",
        f"set banks {BANKS}",
        "set flow_dir flow",
        f"set session_dir {{{folder.resolve()}}}",
        f"set top_spef {{{settings['top_spef'][corner].resolve()}}}",
        f"set bank_spef {{{settings['bank_spef'][corner].resolve()}}}",
        f"set top_netlist {{{settings['top_netlist'].resolve()}}}",
        f"set bank_netlist {{{settings['bank_netlist'].resolve()}}}",
    ]
    script = folder / "session.tcl"
    script.write_text("\n".join(lines) + "\n" + SESSION)
    output, seconds = run_tool(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)],
                               folder / "sta.log", timeout)
    result = parse_session(output, folder / "sta.log")
    result["seconds"] = seconds
    for report in ("setup.paths", "hold.paths"):
        if not (folder / report).is_file() or (folder / report).stat().st_size == 0:
            raise CheckError(f"{folder / report} is missing or empty")
    return result


# SESSION RESULTS
def value(text):
    return None if text == "-" else float(text)


def parse_session(lines, log):
    result = {"slack": {}, "registers": {}, "clock_pin": {}, "ports": {}, "unannotated": []}
    for line in lines:
        if not line.startswith("FLAT "):
            continue
        words = line.split()
        kind = words[1]
        try:
            if kind == "clock" and len(words) == 5:
                result["period"], result["setup_uncertainty"], result["hold_uncertainty"] = map(float, words[2:])
            elif kind == "slack" and len(words) == 6:
                result["slack"][words[2]] = (value(words[3]), value(words[4]), int(words[5]))
            elif kind == "registers" and len(words) == 8:
                result["registers"][words[2]] = (int(words[3]), int(words[4]), *map(value, words[5:8]))
            elif kind == "clock_pin" and len(words) == 6:
                result["clock_pin"][words[2]] = (int(words[3]), value(words[4]), value(words[5]))
            elif kind == "port" and len(words) == 8:
                if words[5] not in ("timed", "constant", "untimed", "unused"):
                    raise ValueError(words[5])
                result["ports"][(words[2], words[3])] = (words[4], words[5], value(words[6]), value(words[7]))
            elif kind == "unannotated" and len(words) == 4:
                result["unannotated"].append((words[2], words[3]))
            elif kind == "annotation" and len(words) == 4:
                result["harmless_unannotated"], result["partial"] = int(words[2]), int(words[3])
            elif kind in ("done", "block") and len(words) <= 3:
                pass
            else:
                raise ValueError("unknown line")
        except ValueError as problem:
            raise CheckError(f"{log}: line not understood ({problem}): {line}")
    for key in ("period", "harmless_unannotated", "partial"):
        if key not in result:
            raise CheckError(f"{log}: no '{key}' in the session's output")
    for check in ("setup", "hold"):
        if check not in result["slack"]:
            raise CheckError(f"{log}: no {check} slack in the session's output")
    return result


# CHECKS
def slack_table(results, report):
    failures = []
    report.append("SLACK (ps), every mode and corner, setup and hold")
    report.append(f"{'mode':6s} {'corner':6s} {'check':6s} {'worst':>9s} {'total':>10s} {'endpoints':>9s}")
    for (mode, corner), result in sorted(results.items()):
        for check in ("setup", "hold"):
            worst, total, count = result["slack"][check]
            if worst is None:
                failures.append(f"{mode} {corner} {check}: no constrained path")
                shown = "none"
            else:
                shown = f"{worst:9.1f}"
                if worst < 0:
                    failures.append(f"{mode} {corner} {check} slack {worst:.1f} ps")
            report.append(f"{mode:6s} {corner:6s} {check:6s} {shown:>9s} {total or 0.0:10.1f} {count:9d}")
    return failures


def name_matches(pattern, name):
    """Only * is special, as in the sign-off configuration, since port names hold brackets."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def budget_of(port, direction, budgets):
    """The port's group and the tightest budget over every entry that names it."""
    found = [entry for entry in budgets if entry[1] == direction
             and any(name_matches(name, port) for name in entry[0])]
    if not found:
        return None
    group = budget_groups.group_of(port)
    label = ", ".join(budget_groups.PORT_NAMES[group]) if group else ", ".join(found[0][0])
    return label, max(entry[2] for entry in found), min(entry[3] for entry in found)


def budget_tables(results, budgets, report):
    failures = []
    violations = set()
    groups = {}
    states = {}
    for (mode, corner), result in sorted(results.items()):
        # The budgets are the functional mode's. A shift-mode path runs at
        # 10 ns from the tester's 4 ns port delays, and its slack stands for it.
        if mode != "func":
            continue
        ports = {}
        for bank, port in result["ports"]:
            ports.setdefault(bank, set()).add(port)
        expected = {f"u_bank{index}" for index in range(BANKS)}
        if set(ports) != expected or len({frozenset(names) for names in ports.values()}) != 1:
            raise CheckError(f"{mode} {corner}: the banks' ports were not all measured")
        for (bank, port), (direction, state, late, early) in result["ports"].items():
            budget = budget_of(port, direction, budgets)
            if budget is None:
                raise CheckError(f"{bank}/{port} ({direction}) has no budget in the budget file")
            label, least, most = budget
            key = (bank, label)
            group = groups.setdefault(key, {"direction": direction, "late": None, "early": None,
                                            "ports": set()})
            group["ports"].add(port)
            states.setdefault(key, {}).setdefault(state, set()).add(f"{mode} {corner}")
            place = f"{port} {mode} {corner}"
            # A group's bits can have budgets of their own: the row shows the
            # bit that comes nearest its budget, with that budget.
            if late is not None and (group["late"] is None or late - most > group["late"][0] - group["late"][2]):
                group["late"] = (late, place, most)
            if early is not None and (group["early"] is None or least - early > group["early"][2] - group["early"][0]):
                group["early"] = (early, place, least)
            if late is not None and late > most:
                violations.add((bank, port, "late"))
            if early is not None and early < least:
                violations.add((bank, port, "early"))

    report.append("BANK PORT BUDGETS (ps, from the mean clock arrival at the bank's registers)")
    report.append("An input's late and early figures are its latest and earliest arrival. An output's are the")
    report.append("output delays (-max, -min) that would give the bank the flat design's own limits at its pin.")
    report.append("Late must not exceed the budget's -max and early must not fall below its -min, in the")
    report.append("functional mode at both corners. Each row shows the bit of its group that comes nearest")
    report.append("its own budget.")
    for bank in sorted({key[0] for key in groups}, key=lambda name: int(name[6:])):
        report.append("")
        report.append(bank)
        report.append(f"  {'ports':34s} {'side':6s} {'late':>8s} {'-max':>7s} {'early':>8s} {'-min':>7s}"
                      f" {'bits':>4s} {'over':>4s}  {'status':8s} {'worst late':26s} worst early")
        for (owner, label), group in sorted(groups.items()):
            if owner != bank:
                continue
            late = group["late"]
            early = group["early"]
            state = states[(owner, label)]
            over = len({port for name, port, _ in violations if name == bank and port in group["ports"]})
            note = ""
            if late is None and early is None:
                if set(state) <= {"constant", "unused"}:
                    status = "constant" if "constant" in state else "unused"
                else:
                    status = "UNTIMED"
                    failures.append(f"{bank} {label}: not timed in any mode ({', '.join(sorted(state))})")
            else:
                status = "OVER" if over else "ok"
                if "untimed" in state:
                    note = f"some bits untimed in {', '.join(sorted({run.split()[0] for run in state['untimed']}))}"
            late_text = f"{late[0]:8.1f} {late[2]:7.1f}" if late else f"{'-':>8s} {'-':>7s}"
            early_text = f"{early[0]:8.1f} {early[2]:7.1f}" if early else f"{'-':>8s} {'-':>7s}"
            report.append(
                f"  {label:34s} {group['direction']:6s} {late_text}"
                f" {early_text} {len(group['ports']):4d} {over:4d}  {status:8s}"
                f" {late[1] if late else '-':26s} {early[1] if early else '-':26s} {note}".rstrip())
    report.append("")
    counted = {(bank, port) for bank, port, _ in violations}
    report.append(f"budget violations: {len(counted)} port bits over a limit, in "
                  f"{len({bank for bank, _ in counted})} of {BANKS} banks")
    if violations:
        failures.append(f"{len(counted)} bank port bits over their budgets")
    return failures


def clock_table(results, report):
    failures = []
    report.append("CLOCK ARRIVAL OF clk (ps, functional mode, each register midway between early and late)")
    report.append("A bank's insertion is its registers' mean less the arrival at its clk pin, and 'to top' is")
    report.append("its registers' mean less the mean of the top's own registers.")
    for (mode, corner), result in sorted(results.items()):
        if mode != "func":
            continue
        registers = result["registers"]
        report.append("")
        report.append(f"{corner}")
        report.append(f"  {'level':8s} {'registers':>9s} {'min':>8s} {'mean':>8s} {'max':>8s} {'spread':>7s}"
                      f" {'clk pin':>8s} {'insertion':>9s} {'to top':>7s}")
        if "top" not in registers or registers["top"][0] == 0:
            failures.append(f"{corner}: no clocked register at the top")
            continue
        top_mean = registers["top"][3]
        everything = []
        for owner in ["top"] + [f"u_bank{index}" for index in range(BANKS)]:
            if owner not in registers or registers[owner][0] == 0:
                failures.append(f"{corner}: no clocked register in {owner}")
                continue
            count, unclocked, low, mean, high = registers[owner]
            if unclocked:
                failures.append(f"{corner}: {unclocked} registers of {owner} see no clk")
            everything += [low, high]
            pin = result["clock_pin"].get(owner)
            if owner != "top" and (pin is None or pin[0] == 0):
                failures.append(f"{corner}: no clock arrival at {owner}/clk")
                pin = None
            pin_text = f"{pin[1]:8.1f}" if pin else f"{'':8s}"
            insertion = f"{mean - pin[1]:9.1f}" if pin else f"{'':9s}"
            offset = f"{mean - top_mean:7.1f}" if owner != "top" else ""
            report.append(f"  {owner:8s} {count:9d} {low:8.1f} {mean:8.1f} {high:8.1f} {high - low:7.1f}"
                          f" {pin_text} {insertion} {offset}".rstrip())
        if everything:
            report.append(f"  all registers of clk: {min(everything):.1f} to {max(everything):.1f}, "
                          f"spread {max(everything) - min(everything):.1f}")
    return failures


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its eight banks")
    parser.add_argument("--top-db", default="build/ncs_top/6_final.odb")
    parser.add_argument("--top-spef", action="append", metavar="[CORNER=]PATH",
                        help="the top's parasitics, for every corner or for one (default build/ncs_top/6_final.spef)")
    parser.add_argument("--bank-db", default="build/ncs_bank/6_final.odb")
    parser.add_argument("--bank-spef", action="append", metavar="[CORNER=]PATH",
                        help="the bank's parasitics (default build/ncs_bank/6_final.spef)")
    parser.add_argument("--budgets", default="signoff/ncs_bank_budgets.toml")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--sessions", type=int, default=2, choices=[1, 2])
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("--no-top-spef", action="store_true",
                        help="development only: estimate the top's wires from placement, never a sign-off figure")
    args = parser.parse_args()

    os.chdir(ROOT)
    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    for stale in REPORTS.values():
        (work / stale).unlink(missing_ok=True)
    report = []
    sections = {}
    failures = []
    start = time.monotonic()
    try:
        require_tools(["openroad", "sta"])
        if args.no_top_spef and args.top_spef:
            raise CheckError("--no-top-spef and --top-spef exclude each other")
        top_db = Path(args.top_db)
        bank_db = Path(args.bank_db)
        bank_spef = corner_paths(args.bank_spef, "build/ncs_bank/6_final.spef", "--bank-spef")
        if args.no_top_spef:
            estimate = work / "ncs_top_estimated.spef"
            top_spef = {corner: estimate for corner in CORNERS}
        else:
            estimate = None
            top_spef = corner_paths(args.top_spef, "build/ncs_top/6_final.spef", "--top-spef")
        budgets_file = Path(args.budgets)

        # Other runs may replace these files, so each is taken down now and
        # compared again at the end.
        inputs = [top_db, bank_db, budgets_file, *bank_spef.values()]
        if not args.no_top_spef:
            inputs += top_spef.values()
        inputs = list(dict.fromkeys(inputs))
        missing = [str(path) for path in inputs if not path.is_file()]
        if missing:
            raise CheckError(f"missing input: {', '.join(missing)}")
        fingerprints = {path: fingerprint(path) for path in inputs}
        budgets = read_budgets(budgets_file)

        # NETLISTS
        top_netlist = work / f"{TOP}.v"
        bank_netlist = work / f"{PARTITION}.v"
        for stale in [top_netlist, bank_netlist, work / "ncs_top_estimated.spef",
                      *work.glob("*_*/sta.log"), *work.glob("*_*/*.paths")]:
            stale.unlink(missing_ok=True)
        block = write_netlist(bank_db, bank_netlist, None, work, args.timeout)
        if block != PARTITION:
            raise CheckError(f"{bank_db} holds {block}, not {PARTITION}")
        block = write_netlist(top_db, top_netlist, estimate, work, args.timeout)
        if block != TOP:
            raise CheckError(f"{top_db} holds {block}, not {TOP}")
        check_netlists(bank_netlist, top_netlist)
        if estimate and not estimate.is_file():
            raise CheckError(f"{estimate} was not written")

        # SESSIONS
        settings = {"top_spef": top_spef, "bank_spef": bank_spef,
                    "top_netlist": top_netlist, "bank_netlist": bank_netlist}
        runs = [(mode, corner) for corner in CORNERS for mode in MODES]
        with ThreadPoolExecutor(max_workers=args.sessions) as pool:
            futures = {run: pool.submit(run_session, *run, settings, work, args.timeout, args.threads)
                       for run in runs}
            results = {}
            problems = []
            for run, future in futures.items():
                try:
                    results[run] = future.result()
                except CheckError as problem:
                    problems.append(str(problem))
            if problems:
                raise CheckError("; ".join(problems))

        # REPORTS
        report.append("FLAT TIMING OF ncs_top WITH ITS EIGHT BANKS")
        for path in inputs:
            size, mtime, digest = fingerprints[path]
            stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(mtime / 1e9))
            report.append(f"  {str(path):40s} {stamp}  {size:>11d} bytes  sha256 {digest}")
        if args.no_top_spef:
            report.append("  top parasitics: NOT EXTRACTED, estimated from placement (not a sign-off figure)")
        report.append("")
        for (mode, corner), result in sorted(results.items()):
            unannotated = result["unannotated"]
            for name, loads in unannotated[:5]:
                report.append(f"unannotated driver in {mode} {corner}: {name} ({loads} loads)")
            if unannotated:
                failures.append(f"{mode} {corner}: {len(unannotated)} loaded drivers without parasitics")
            if result["partial"]:
                failures.append(f"{mode} {corner}: {result['partial']} drivers miss loads in their parasitics")
        for name, table in (("slack", lambda lines: slack_table(results, lines)),
                            ("budgets", lambda lines: budget_tables(results, budgets, lines)),
                            ("clock", lambda lines: clock_table(results, lines))):
            lines = []
            failures += table(lines)
            sections[name] = lines
            report += lines + [""]
        times = ", ".join(f"{mode} {corner} {result['seconds']:.0f} s" for (mode, corner), result in
                          sorted(results.items()))
        report.append(f"sessions: {times}, whole run {time.monotonic() - start:.0f} s")

        changed = [str(path) for path in inputs if not path.is_file() or fingerprint(path) != fingerprints[path]]
        if changed:
            raise CheckError(f"inputs changed during the run: {', '.join(changed)}")
    except CheckError as problem:
        failures.append(f"could not run: {problem}")
    except (OSError, KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as problem:
        failures.append(f"could not run: {type(problem).__name__}: {problem}")

    (work / REPORTS["all"]).write_text("\n".join(report + [f"FAIL: {failure}" for failure in failures]) + "\n")
    for name, lines in sections.items():
        (work / REPORTS[name]).write_text("\n".join(lines) + "\n")
    for line in report:
        print(line)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FLAT TIMING FAIL{' (top not extracted)' if args.no_top_spef else ''}")
        return 1
    if args.no_top_spef:
        print("FLAT TIMING NOT EXTRACTED: the top's wires are estimated, so nothing here is a sign-off figure")
        return 3
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
