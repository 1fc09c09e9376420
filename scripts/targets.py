#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

from check_floorplan import UTILIZATION_TOLERANCE, Failure

# SPECIFICATION
UTILIZATION = 54.0              # %, standard cells and macros over the partition's core
CHANNEL = 12.0                  # um, widest channel between partitions
SLVT_SHARE = 28.0               # % of the cells
PARTITION = "ncs_bank"
BANKS = 8
TILE_PORTS = 4
BOUNDARIES = 3
EDGE_COUNTS = {"north": 1200, "south": 390, "west": 104}
BANK_PINS = 823
LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "west": {"M4", "M6"}, "bank": {"M3", "M5"}}

CENTRE_TOLERANCE = 1.0          # um, clk against the middle of the north edge
EDGE_TOLERANCE = 1e-3           # um, a pin against its die edge
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# OpenROAD writes the facts of a database, one per line, for Python to judge.
# A line that is not understood stops the run.
DUMP = r"""
set block [ord::get_db_block]
set out [open $::env(FACTS) w]
proc box {b} {
  return [lmap v [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] { ord::dbu_to_microns $v }]
}
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $out "layer [$layer getName] [ord::dbu_to_microns [$layer getPitch]]"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "inst [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus] [box [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    puts $out "loose [$bterm getName]"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      puts $out "port [$bterm getName] [$bterm getIoType] [[$shape getTechLayer] getName] [box $shape]"
    }
  }
}
puts $out "end"
close $out
"""


def dump(odb, facts):
    if not Path(odb).is_file():
        raise Failure(f"no database {odb}")
    if shutil.which("openroad") is None:
        raise Failure("openroad is not on PATH")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_db {odb}\n" + DUMP)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script.name],
                            env={**os.environ, "FACTS": str(facts)}, capture_output=True, text=True)
    Path(script.name).unlink()
    if result.returncode != 0 or not Path(facts).is_file():
        output = (result.stdout + result.stderr).splitlines()
        errors = [line for line in output if "ERROR" in line or line.startswith("Error")]
        raise Failure(f"openroad could not dump {odb}: {' '.join(errors[:2] or output[-3:])}")


def parse(facts):
    design = {"layers": {}, "insts": [], "ports": [], "loose": []}
    ended = False
    for number, line in enumerate(Path(facts).read_text().splitlines(), 1):
        words = line.split()
        try:
            kind = words[0]
            if kind in ("die", "core"):
                if len(words) != 5:
                    raise ValueError("four coordinates expected")
                design[kind] = tuple(map(float, words[1:5]))
            elif kind == "layer":
                design["layers"][words[1]] = float(words[2])
            elif kind == "inst":
                if len(words) != 9:
                    raise ValueError("eight fields expected")
                design["insts"].append({"name": words[1], "master": words[2], "type": words[3],
                                        "status": words[4], "box": tuple(map(float, words[5:9]))})
            elif kind == "port":
                if len(words) != 8:
                    raise ValueError("seven fields expected")
                design["ports"].append({"name": words[1], "direction": words[2], "layer": words[3],
                                        "box": tuple(map(float, words[4:8]))})
            elif kind == "loose":
                design["loose"].append(words[1])
            elif kind == "end":
                ended = True
            else:
                raise ValueError(kind)
        except (IndexError, ValueError) as error:
            raise Failure(f"{facts}:{number}: line not understood ({error}): {line}")
    if not ended or "die" not in design or "core" not in design:
        raise Failure(f"{facts}: the dump is incomplete")
    return design


def load(odb, folder, name):
    facts = Path(folder) / f"{name}.facts"
    if facts.exists():
        facts.unlink()
    dump(odb, facts)
    return parse(facts)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def edge_of(port, die):
    """The die edge that a pin touches, or None."""
    x0, y0, x1, y1 = port["box"]
    for edge, inside, outside in [("north", y1, die[3]), ("south", y0, die[1]),
                                  ("west", x0, die[0]), ("east", x1, die[2])]:
        if abs(inside - outside) <= EDGE_TOLERANCE:
            return edge
    return None


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def bus(name):
    """Bus name and bit of a port name, bit None for a scalar."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# PORT ASSIGNMENT
# Every top port belongs to one interface, with its edge.
def interface_of(name):
    base, _ = bus(name)
    match = re.fullmatch(r"tile(\d)_(req_valid|req_ready|req_data|rsp_valid|rsp_data)", base)
    if match:
        return f"tile{match.group(1)}", "north"
    match = re.fullmatch(r"tile(\d)_edge_free", base)
    if match:
        return f"edge_free{match.group(1)}", "north"
    if base == "clk":
        return "clock", "north"
    match = re.fullmatch(r"edge(\d)_(ready|data|ack)", base)
    if match:
        return f"edge{match.group(1)}", "south"
    if base in ("reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "reg_clk", "reg_rst_n"):
        return "register", "west"
    if base in ("rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
        return "test", "west"
    return None, None


class Row:
    def __init__(self, target, limit):
        self.target = target
        self.limit = limit
        self.measured = "not measured"
        self.misses = []
        self.ran = False

    def judge(self, measured, misses=()):
        self.measured = measured
        self.misses = list(misses)
        self.ran = True

    @property
    def passed(self):
        return self.ran and not self.misses


def make_rows():
    share = f"at most {SLVT_SHARE:g}%"
    utilization = f"{UTILIZATION:g}% within {UTILIZATION_TOLERANCE:g} points"
    return {
        "utilization_floorplan": Row("partition utilization, floorplan", utilization),
        "utilization_final": Row("partition utilization, final", utilization),
        "channels": Row("channels between partitions", f"at most {CHANNEL:g} um"),
        "slvt_bank": Row("SLVT share, bank", share),
        "slvt_top": Row("SLVT share, top's own cells", share),
        "slvt_store": Row("SLVT share, store", share),
        "tile": Row("tile port pins", "north, over banks 2p and 2p+1"),
        "edge_free": Row("tileK_edge_free pins", "north"),
        "clock": Row("clk pin", f"north, middle within {CENTRE_TOLERANCE:g} um"),
        "edge": Row("edge handoff pins", "south, under their boundary"),
        "west": Row("register and test pins", "west"),
        "count": Row("top pins north/south/west", "/".join(str(count) for count in EDGE_COUNTS.values())),
        "bank_pins": Row("bank pins", f"north, {BANK_PINS}"),
    }


# UTILIZATION
# As the floorplan sizes the partition: cells and taps plus macros, over the
# core. Fill is left out.
def utilization(design):
    cells = sum(area(inst["box"]) for inst in design["insts"] if inst["type"] not in ("BLOCK", "CORE_SPACER"))
    macros = sum(area(inst["box"]) for inst in design["insts"] if inst["type"] == "BLOCK")
    return 100 * (cells + macros) / area(design["core"])


def judge_utilization(row, bank):
    figure = utilization(bank)
    misses = []
    if abs(figure - UTILIZATION) > UTILIZATION_TOLERANCE:
        misses.append(f"utilization {figure:.1f}% is not within {UTILIZATION_TOLERANCE:g} points of {UTILIZATION:g}%")
    row.judge(f"{figure:.1f}%", misses)


def check_floorplan_utilization(rows, bank):
    judge_utilization(rows["utilization_floorplan"], bank)


def check_final_utilization(rows, bank):
    judge_utilization(rows["utilization_final"], bank)


# CHANNELS
def partitions(design):
    banks = {}
    for inst in design["insts"]:
        if inst["master"] == PARTITION:
            match = re.fullmatch(r"u_bank(\d+)", inst["name"])
            if not match:
                raise Failure(f"partition instance {inst['name']} is not named u_bankN")
            banks[int(match.group(1))] = inst
    if sorted(banks) != list(range(BANKS)):
        raise Failure(f"partitions {sorted(banks)} in the top, expected u_bank0 to u_bank{BANKS - 1}")
    return banks


def check_channels(rows, top):
    banks = partitions(top)
    misses = []
    heights = {round(inst["box"][1], 3) for inst in banks.values()}
    if len(heights) != 1:
        misses.append(f"partitions stand at {len(heights)} heights, not in one row")
    ordered = sorted(banks.items(), key=lambda item: item[1]["box"][0])
    if [index for index, _ in ordered] != sorted(banks):
        misses.append("partitions are not in order from u_bank0 in the west to u_bank7 in the east")
    widths = []
    for (west, west_bank), (east, east_bank) in zip(ordered, ordered[1:]):
        width = east_bank["box"][0] - west_bank["box"][2]
        widths.append(width)
        if width > CHANNEL + EDGE_TOLERANCE:
            misses.append(f"channel from u_bank{west} to u_bank{east} is {width:.3f} um")
        if width <= 0:
            misses.append(f"u_bank{west} and u_bank{east} touch or overlap")
    rows["channels"].judge(f"{min(widths):.3f} to {max(widths):.3f} um", misses)


# SLVT SHARE
# Cells are counted as the flow's Vt report counts them: core cells with a
# Vt suffix, so taps, ties and fill are left out.
def vt_counts(design):
    counts = Counter()
    for inst in design["insts"]:
        match = VT.search(inst["master"])
        if inst["type"] == "CORE" and match:
            counts[match.group(1)] += 1
    return counts["SL"], sum(counts.values())


def judge_share(row, slvt, total):
    share = 100 * slvt / max(total, 1)
    misses = [f"{share:.1f}% of the cells are SLVT, over {SLVT_SHARE:g}%"] if share > SLVT_SHARE else []
    if total == 0:
        misses.append("no cells counted")
    row.judge(f"{share:.1f}% ({slvt} of {total})", misses)


def check_bank_share(rows, bank):
    judge_share(rows["slvt_bank"], *vt_counts(bank))


def check_top_share(rows, top):
    judge_share(rows["slvt_top"], *vt_counts(top))


def check_store_share(rows, bank, top):
    bank_slvt, bank_total = vt_counts(bank)
    top_slvt, top_total = vt_counts(top)
    count = len(partitions(top))
    judge_share(rows["slvt_store"], count * bank_slvt + top_slvt, count * bank_total + top_total)


# PIN SIDES
def judge_sides(row, groups, interfaces, edge, die, span=None):
    misses = []
    count = 0
    off = set()
    for interface in interfaces:
        ports = groups.get(interface, [])
        if not ports:
            misses.append(f"no pins of {interface}")
        low, high = span(interface) if span else (None, None)
        for port in ports:
            count += 1
            found = edge_of(port, die)
            x0, _, x1, _ = port["box"]
            if found != edge:
                misses.append(f"{port['name']} is on the {found or 'no'} edge, not {edge}")
                off.add(port["name"])
            elif low is not None and (x0 < low - EDGE_TOLERANCE or x1 > high + EDGE_TOLERANCE):
                misses.append(f"{port['name']} at x {(x0 + x1) / 2:.3f} um is outside {low:.3f} to {high:.3f} um")
                off.add(port["name"])
            if port["layer"] not in LAYERS[edge]:
                misses.append(f"{port['name']} is on {port['layer']}, not {' or '.join(sorted(LAYERS[edge]))}")
                off.add(port["name"])
    row.judge(f"{count - len(off)} of {count} in place", misses)


def check_top_pins(rows, top):
    die = top["die"]
    banks = partitions(top)
    middle = lambda index: (banks[index]["box"][0] + banks[index]["box"][2]) / 2
    groups = {}
    unknown = []
    for port in top["ports"]:
        interface, _ = interface_of(port["name"])
        if interface is None:
            unknown.append(port["name"])
        else:
            groups.setdefault(interface, []).append(port)

    # Tile port p over banks 2p and 2p+1, boundary k between the middles of
    # banks 2k+1 and 2k+2
    judge_sides(rows["tile"], groups, [f"tile{port}" for port in range(TILE_PORTS)], "north", die,
                lambda name: (banks[2 * int(name[4:])]["box"][0], banks[2 * int(name[4:]) + 1]["box"][2]))
    judge_sides(rows["edge_free"], groups, [f"edge_free{k}" for k in range(BOUNDARIES)], "north", die)
    judge_sides(rows["edge"], groups, [f"edge{k}" for k in range(BOUNDARIES)], "south", die,
                lambda name: (middle(2 * int(name[4:]) + 1), middle(2 * int(name[4:]) + 2)))
    judge_sides(rows["west"], groups, ["register", "test"], "west", die)

    # Clock at the middle of the north edge
    clock = groups.get("clock", [])
    misses = []
    measured = "no pin"
    if len(clock) != 1:
        misses.append(f"{len(clock)} clk pins")
    else:
        x, _ = centre(clock[0]["box"])
        offset = x - (die[0] + die[2]) / 2
        edge = edge_of(clock[0], die)
        measured = f"{edge or 'no'} edge, {offset:+.3f} um off the middle"
        if edge != "north" or abs(offset) > CENTRE_TOLERANCE:
            misses.append(f"clk at x {x:.3f} um on the {edge or 'no'} edge")
        if clock[0]["layer"] not in LAYERS["north"]:
            misses.append(f"clk is on {clock[0]['layer']}")
    rows["clock"].judge(measured, misses)

    # Pins of each edge, against the plan's counts
    counts = Counter(edge_of(port, die) or "none" for port in top["ports"])
    misses = [f"{name} is in no interface of the plan" for name in unknown]
    misses += [f"{name} has no pin" for name in top["loose"]]
    for edge, count in EDGE_COUNTS.items():
        if counts[edge] != count:
            misses.append(f"{counts[edge]} pins on the {edge} edge, the plan has {count}")
    for edge in set(counts) - set(EDGE_COUNTS):
        misses.append(f"{counts[edge]} pins on the {edge} edge")
    rows["count"].judge("/".join(str(counts[edge]) for edge in EDGE_COUNTS), misses)


def check_bank_pins(rows, bank):
    misses = []
    off = set()
    for port in bank["ports"]:
        edge = edge_of(port, bank["die"])
        if edge != "north":
            misses.append(f"{port['name']} is on the {edge or 'no'} edge")
            off.add(port["name"])
        if port["layer"] not in LAYERS["bank"]:
            misses.append(f"{port['name']} is on {port['layer']}, not {' or '.join(sorted(LAYERS['bank']))}")
            off.add(port["name"])
    misses += [f"{name} has no pin" for name in bank["loose"]]
    off.update(bank["loose"])
    names = {port["name"] for port in bank["ports"]} | set(bank["loose"])
    if len(names) != BANK_PINS:
        misses.append(f"{len(names)} pins, the plan has {BANK_PINS}")
    rows["bank_pins"].judge(f"{len(names) - len(off)} of {len(names)} in place", misses)


# REPORT
def print_table(rows, problems):
    header = ("target", "limit", "measured", "result")
    lines = [(row.target, row.limit, row.measured, "pass" if row.passed else "FAIL") for row in rows.values()]
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(4)]
    for line in [header] + lines:
        print("  ".join(f"{cell:{width}s}" for cell, width in zip(line, widths)).rstrip())
    for row in rows.values():
        for miss in row.misses[:10]:
            print(f"targets: FAIL {row.target}: {miss}")
        if len(row.misses) > 10:
            print(f"targets: FAIL {row.target}: {len(row.misses) - 10} more")
    for problem in problems:
        print(f"targets: cannot run: {problem}")


def main():
    parser = argparse.ArgumentParser(description="Checks the specification's targets that sign-off does not measure")
    parser.add_argument("--bank", default="build/ncs_bank/6_final.odb")
    parser.add_argument("--bank-floorplan", default="build/ncs_bank/2_floorplan.odb")
    parser.add_argument("--top", default="build/ncs_top/6_final.odb")
    parser.add_argument("--facts", help="keep the dumps in this folder")
    args = parser.parse_args()

    # DUMPS
    problems = []
    designs = {}
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(args.facts or scratch)
        folder.mkdir(parents=True, exist_ok=True)
        for name, odb in [("bank_floorplan", args.bank_floorplan), ("bank", args.bank), ("top", args.top)]:
            try:
                designs[name] = load(odb, folder, name)
            except (Failure, OSError) as error:
                problems.append(str(error))

    # CHECKS
    # A row whose database is missing stays unmeasured, and fails.
    rows = make_rows()
    checks = [
        (check_floorplan_utilization, ["bank_floorplan"]),
        (check_final_utilization, ["bank"]),
        (check_channels, ["top"]),
        (check_bank_share, ["bank"]),
        (check_top_share, ["top"]),
        (check_store_share, ["bank", "top"]),
        (check_top_pins, ["top"]),
        (check_bank_pins, ["bank"]),
    ]
    for check, needs in checks:
        if all(need in designs for need in needs):
            try:
                check(rows, *[designs[need] for need in needs])
            except Failure as error:
                problems.append(str(error))

    print_table(rows, problems)
    failed = [row for row in rows.values() if not row.passed]
    print(f"targets: {'FAIL' if failed else 'PASS'}, {len(rows) - len(failed)} of {len(rows)} targets met "
          f"(bank {args.bank}, bank floorplan {args.bank_floorplan}, top {args.top})")
    if problems:
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
