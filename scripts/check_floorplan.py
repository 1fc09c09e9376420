#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

ALLOWED_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
UTILIZATION_TOLERANCE = 5.0      # points; taps and placement buffers come on top of the floorplan's figure
MACROS = {"fakeram_256x128": 2, "fakeram7_128x64": 2}
EDGE_TOLERANCE = 0.3             # um, macro against a core edge
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN = re.compile(r"^SDF")

# OpenROAD dumps the facts of the database, one per line. A line that is not
# understood, a missing database or a missing tool fails the check.
DUMP = r"""
set block [ord::get_db_block]
set out [open $::env(FACTS) w]
proc box {b} {
  return [lmap v [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] { ord::dbu_to_microns $v }]
}
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
foreach row [$block getRows] {
  puts $out "row [$row getName] [box [$row getBBox]]"
}
foreach grid [$block getTrackGrids] {
  puts $out "track [[$grid getTechLayer] getName]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    puts $out "macro $name [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]"
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        puts $out "macropin $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
      }
    }
    continue
  }
  puts $out "cell $name [$master getName] [$inst getPlacementStatus] [box [$inst getBBox]]"
  if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
    set nets {- -}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      lset nets [expr {[$iterm isOutputSignal] ? 1 : 0}] [$net getName]
    }
    puts $out "buffer $name [join $nets]"
  }
  if {[string match SDF* [$master getName]]} {
    set nets {}
    foreach pin {SI QN} {
      set net [[$inst findITerm $pin] getNet]
      lappend nets [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    puts $out "scan $name [join $nets]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set net [expr {$net eq "NULL" ? "-" : [$net getName]}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      puts $out "port [$bterm getName] [$bterm getIoType] $net [[$shape getTechLayer] getName] [box $shape]"
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      puts $out "supply [$net getName] [[$shape getTechLayer] getName]"
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    puts $out "wire [$net getName]"
  }
}
puts $out "end"
close $out
"""


class Failure(Exception):
    pass


def settings(path):
    """The flow settings this check needs, from the block's setup.tcl."""
    text = Path(path).read_text()
    values = {}
    for name in ["utilization", "halo", "max_routing_layer", "min_routing_layer", "scan_chains"]:
        match = re.search(rf"^set {name} (\S+)", text, re.M)
        if not match:
            raise Failure(f"{path}: no setting {name}")
        values[name] = match.group(1)
    for name in ["routing_layers", "pin_layers"]:
        match = re.search(rf"^set {name} \{{([^}}]*)\}}", text, re.M)
        if not match:
            raise Failure(f"{path}: no setting {name}")
        values[name] = match.group(1).split()
    match = re.search(r"^set pin_groups \{(.*?)^\}", text, re.M | re.S)
    if not match:
        raise Failure(f"{path}: no setting pin_groups")
    groups = re.findall(r"(\w+)\s+\{([^}]*)\}", match.group(1))
    values["pin_groups"] = [(group, names.split()) for group, names in groups]
    return values


def dump(odb, facts):
    if not Path(odb).is_file():
        raise Failure(f"no database {odb}")
    if shutil.which("openroad") is None:
        raise Failure("openroad is not on PATH")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_db {odb}\n" + DUMP)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                            env={**os.environ, "FACTS": str(facts)},
                            capture_output=True, text=True)
    Path(script.name).unlink()
    if result.returncode != 0 or not Path(facts).is_file():
        raise Failure(f"openroad could not dump {odb}: {result.stdout[-500:]} {result.stderr[-500:]}")


def parse(facts):
    design = {"rows": [], "tracks": set(), "macros": {}, "macro_pins": defaultdict(list), "cells": [],
              "scan": {}, "buffers": {}, "ports": [], "supply_layers": set(), "wires": 0}
    ended = False
    for number, line in enumerate(Path(facts).read_text().splitlines(), 1):
        words = line.split()
        try:
            kind = words[0]
            if kind == "die" or kind == "core":
                design[kind] = tuple(map(float, words[1:5]))
            elif kind == "row":
                design["rows"].append(tuple(map(float, words[2:6])))
            elif kind == "track":
                design["tracks"].add(words[1])
            elif kind == "macro":
                design["macros"][words[1]] = {"master": words[2], "orient": words[3], "status": words[4],
                                              "box": tuple(map(float, words[5:9]))}
            elif kind == "macropin":
                design["macro_pins"][words[1]].append(float(words[2]))
            elif kind == "cell":
                design["cells"].append((words[1], words[2], words[3], tuple(map(float, words[4:8]))))
            elif kind == "scan":
                design["scan"][words[1]] = (words[2], words[3])
            elif kind == "buffer":
                design["buffers"][words[1]] = (words[2], words[3])
            elif kind == "port":
                design["ports"].append({"name": words[1], "direction": words[2], "net": words[3],
                                        "layer": words[4], "box": tuple(map(float, words[5:9]))})
            elif kind == "supply":
                design["supply_layers"].add(words[2])
            elif kind == "wire":
                design["wires"] += 1
            elif kind == "end":
                ended = True
            else:
                raise ValueError(kind)
        except (IndexError, ValueError) as error:
            raise Failure(f"{facts}:{number}: line not understood ({error}): {line}")
    if not ended or "die" not in design or "core" not in design:
        raise Failure(f"{facts}: the dump is incomplete")
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(design, setup, chains_required):
    errors = []
    notes = []
    core = design["core"]
    die = design["die"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # LAYERS
    allowed = set(setup["routing_layers"]) | {"M1"}
    if setup["max_routing_layer"] != ALLOWED_LAYERS[-1] or not allowed <= set(ALLOWED_LAYERS):
        errors.append(f"routing layers {setup['min_routing_layer']} to {setup['max_routing_layer']}, "
                      f"{' '.join(setup['routing_layers'])}: the bank may use {ALLOWED_LAYERS[0]} to {ALLOWED_LAYERS[-1]} only")
    for layers, what in [(design["tracks"], "tracks"), (design["supply_layers"], "supply wires"),
                         ({port["layer"] for port in design["ports"]}, "pins")]:
        above = sorted(set(layers) - set(ALLOWED_LAYERS))
        if above:
            errors.append(f"{what} on {' '.join(above)}")

    # MACROS
    counts = Counter(macro["master"] for macro in design["macros"].values())
    if counts != Counter(MACROS):
        errors.append(f"macros {dict(counts)}, expected {MACROS}")
    halo = float(setup["halo"])
    centre = (core[0] + core[2]) / 2
    macro_area = 0.0
    for name, macro in sorted(design["macros"].items()):
        x0, y0, x1, y1 = macro["box"]
        macro_area += (x1 - x0) * (y1 - y0)
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            errors.append(f"macro {name} is {macro['status']}, not fixed")
        west = (x0 + x1) / 2 < centre
        if west and abs(x0 - core[0]) > EDGE_TOLERANCE or not west and abs(x1 - core[2]) > EDGE_TOLERANCE:
            errors.append(f"macro {name} does not stand against the {'west' if west else 'east'} edge")
        if macro["master"] == "fakeram_256x128" and abs(y0 - core[1]) > EDGE_TOLERANCE:
            errors.append(f"line macro {name} does not stand on the south edge")
        if macro["master"] == "fakeram7_128x64":
            below = [other for other in design["macros"].values()
                     if other["master"] == "fakeram_256x128" and abs(other["box"][0] - x0) < EDGE_TOLERANCE
                     and y0 >= other["box"][3]]
            if not below:
                errors.append(f"context macro {name} does not stand above a line macro")
        pins = design["macro_pins"].get(name, [])
        if not pins:
            errors.append(f"macro {name} has no signal pins in the dump")
        else:
            pin_x = sum(pins) / len(pins)
            facing_east = pin_x > (x0 + x1) / 2
            if facing_east != west:
                errors.append(f"macro {name} ({macro['orient']}) has its pins facing away from the centre")
        keep_out = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
        rows = [row for row in design["rows"] if overlaps(row, keep_out)]
        if rows:
            errors.append(f"{len(rows)} rows lie within the {halo} um halo of macro {name}")
        cells = [cell[0] for cell in design["cells"] if overlaps(cell[3], keep_out)]
        if cells:
            errors.append(f"{len(cells)} cells lie within the halo of macro {name}, {cells[0]} first")

    # UTILIZATION
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, _, box in design["cells"])
    utilization = 100 * (cell_area + macro_area) / core_area
    target = 100 * float(setup["utilization"])
    notes.append(f"utilization {utilization:.1f}% (cells, taps and macros over the core), target {target:.0f}%")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        errors.append(f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} points of {target:.0f}%")
    unplaced = [cell[0] for cell in design["cells"] if cell[2] not in ("PLACED", "FIRM", "LOCKED")]
    if unplaced:
        errors.append(f"{len(unplaced)} cells are not placed, {unplaced[0]} first")

    # PINS
    ports = {port["name"]: port for port in design["ports"]}
    for port in design["ports"]:
        if abs(port["box"][3] - die[3]) > 1e-3:
            errors.append(f"pin {port['name']} is not on the north edge")
        if port["layer"] not in setup["pin_layers"]:
            errors.append(f"pin {port['name']} is on {port['layer']}, not on {' or '.join(setup['pin_layers'])}")
    if "clk" not in ports or abs((ports["clk"]["box"][0] + ports["clk"]["box"][2]) / 2 - (die[0] + die[2]) / 2) > 1.0:
        errors.append("clk is not at the centre of the north edge")
    spans = []
    for group, names in setup["pin_groups"]:
        members = [port for port in design["ports"]
                   if any(port["name"] == name or re.fullmatch(re.escape(name) + r"\[\d+\]", port["name"])
                          for name in names)]
        if not members:
            errors.append(f"pin group {group} matches no pin")
            continue
        spans.append((group, min(port["box"][0] for port in members), max(port["box"][2] for port in members)))
    for (first, _, end), (second, start, _) in zip(spans, spans[1:]):
        if start < end:
            errors.append(f"pin group {second} does not follow {first} from west to east")
    notes.append(f"{len(ports)} pins on the north edge")

    # SCAN
    sequential = [cell for cell in design["cells"] if SEQUENTIAL.match(cell[1])]
    plain = [cell[0] for cell in sequential if not SCAN.match(cell[1])]
    if not sequential:
        errors.append("no flops")
    if plain:
        errors.append(f"{len(plain)} flops are not scan flops, {plain[0]} first")
    scan = design["scan"]
    loops = [name for name, (scan_in, scan_out) in scan.items() if scan_in == scan_out]
    chains = int(setup["scan_chains"])
    if len(loops) == len(scan) and not chains_required:
        notes.append(f"{len(scan)} scan flops, chains not stitched yet")
    else:
        # A chain may pass buffers and inverters that repair put on it
        loads = defaultdict(list)
        for name, (scan_in, _) in scan.items():
            loads[scan_in].append(name)
        repeaters = defaultdict(list)
        for name, (source, target) in design["buffers"].items():
            repeaters[source].append(target)

        def reach(net):
            nets, pending = {net}, [net]
            while pending:
                for target in repeaters.get(pending.pop(), []):
                    if target not in nets:
                        nets.add(target)
                        pending.append(target)
            return nets

        seen = set()
        lengths = []
        for chain in range(chains):
            start = ports.get(f"scan_in[{chain}]")
            end = ports.get(f"scan_out[{chain}]")
            if not start or not end:
                errors.append(f"no port scan_in[{chain}] or scan_out[{chain}]")
                continue
            net = start["net"]
            length = 0
            while True:
                nets = reach(net)
                followers = [flop for each in nets for flop in loads.get(each, [])]
                if end["net"] in nets and not followers:
                    lengths.append(length)
                    break
                if len(followers) != 1 or followers[0] in seen:
                    errors.append(f"chain {chain} breaks after {length} flops at net {net}")
                    break
                flop = followers[0]
                seen.add(flop)
                length += 1
                net = scan[flop][1]
        if len(seen) != len(scan):
            errors.append(f"{len(scan) - len(seen)} scan flops are on no chain")
        notes.append(f"{len(lengths)} chains of {', '.join(map(str, lengths))} flops")
        if len(lengths) != chains:
            errors.append(f"{len(lengths)} whole chains, expected {chains}")
    return errors, notes


def main():
    parser = argparse.ArgumentParser(description="Checks a placed bank against its floorplan and scan targets")
    parser.add_argument("odb", nargs="?", default="build/ncs_bank/3_place.odb")
    parser.add_argument("--settings", default="flow/ncs_bank/setup.tcl")
    parser.add_argument("--facts", help="keep the dump in this file")
    parser.add_argument("--unstitched", action="store_true", help="accept chains that are not stitched yet")
    args = parser.parse_args()

    try:
        setup = settings(args.settings)
        with tempfile.TemporaryDirectory() as folder:
            facts = Path(args.facts) if args.facts else Path(folder) / "facts.txt"
            dump(args.odb, facts)
            design = parse(facts)
        errors, notes = check(design, setup, not args.unstitched)
    except (Failure, OSError) as error:
        print(f"check_floorplan: cannot run: {error}")
        return 2
    for note in notes:
        print(f"check_floorplan: {note}")
    for error in errors:
        print(f"check_floorplan: FAIL {error}")
    print(f"check_floorplan: {'FAIL' if errors else 'PASS'} {args.odb} with {args.settings}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
