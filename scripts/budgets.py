#!/usr/bin/env python3
import argparse
import fnmatch
import math
import sys
from pathlib import Path

# STRIP (um)
# Eight banks in a row under the north band, request stations at the four tile
# ports (port p centred over banks 2p and 2p+1), the return arbiter at the
# centre of the band and two port return stations per port. A budget is the
# time spent outside the bank, counted from the mean clock arrival at the
# bank's registers, and the worst over every bank position.
BANKS = 8
PORTS = 4
HALF_BANKS = 4
BANK_WIDTH = 100.0
CHANNEL = 12.0
BAND_REACH_MAX = 15.0    # vertical run from a band register to the bank's north edge
BAND_REACH_MIN = 2.0
HOP_LIMIT = 740.0        # longest hop of one cycle; tile port 0 to bank 7 is about 730 um
COLLECT_LIMIT = 450.0    # either part of the collection hop

# BANK PINS, west to east over the whole north edge
PIN_SPAN = 98.0
# Each port's credit bit stands with its requests.
PIN_GROUPS = [
    ("req0", 166), ("req1", 166), ("req2", 166), ("req3", 166),
    ("response", 148), ("control", 10), ("clk", 1),
]

# WIRES (ps/um, M6 repeated with LVT buffers, slow corner)
WIRE_SLOW = 0.65
WIRE_FAST_SLOW = 0.50    # the fastest such a wire runs at the slow corner
FAST_SCALE = 0.50        # fast corner against slow, from the kit's DFFHQNx1 clock-to-output tables

# TOP REGISTERS AND LOGIC (ps, slow corner)
CLOCK_TO_OUTPUT = 85.0   # a band register driving a repeater chain
SETUP = 15.0
HOLD = 10.0              # at the fast corner
SKEW = 15.0              # between the top's band registers and the bank's mean arrival
CREDIT_LOGIC = 80.0      # credit counter of a tile port
ARBITER_LOGIC = 300.0    # return arbiter: eight banks per port, with the leaving-head rule
COUNTER_LOGIC = 80.0     # enable of a conflict counter
CHAIN_INSIDE = 200.0     # a chain's run inside the bank, between its end register and its pin
COLLECT_LOGIC = 70.0     # port select and the AND-OR of one half, into a port return station

# BANK PATHS (ps, slow corner)
# The bank is built on one budget for each group: the rest of the cycle after
# the time that the bank itself takes from its clock to an output pin, or from
# an input pin to its registers, measured on the routed bank of run bank-16
# against the budgets it was built on, less a margin for the bank's next
# layout. scan_en is false-pathed in the bank, so it keeps the top's own
# estimate. The scan ports keep it too: the top joins one chain to the next
# beside the bank's pins, and the bank's own chain ends move with every layout
# (bank-17 missed its scan_out budget by 6.5 ps when given the rest of the
# cycle).
BANK_PATHS = {
    "request": 324.5,
    "reset": 514.6,
    "return_grant": 375.9,
    "credit": 261.6,
    "conflict": 224.6,
    "return_report": 209.1,
    "response": 272.1,
}
BANK_MARGIN = 10.0

# BUDGETS OF EACH BIT
# The bank is signed off on a budget for each port bit, from its own routed
# layout: make bank-port-times measures every bit's slack against the group
# budgets, and each bit's max budget is its group's plus that slack, less the
# margin. A bit whose path ends at the bank's first register so leaves the
# top more of the cycle than one that ends behind the bank's logic. The bank
# is not built on these: with only the margin left on its short input paths,
# its hold repair could not add delay there, and bank-19's tries failed on
# the congestion of the buffers that it did add.
PORT_TIMES = Path(__file__).resolve().parent.parent / "flow/ncs_bank/port_times.txt"
MEASURED = ("request", "reset", "return_grant", "credit", "conflict", "return_report", "response")
# The min budgets stay the top's own estimate, except the reset's: its last
# stage stands right over the bank and reached the pin 6.3 ps after the clock
# at FF (top-43), against the estimate's 39.9 ps.
EARLY_MEASURED = ("reset",)
HOLD_MARGIN = 25.0
STEP = 10.0              # max budgets are rounded to 10 ps, always in the bank's favour
EARLY_STEP = 5.0         # and min budgets to 5 ps

PERIOD = 943.4
UNCERTAINTY = 30.0

# Port names of each group, as the sign-off configuration lists them
PORT_NAMES = {
    "request": ["req*_valid", "req*_data*"],
    "reset": ["rst_n"],
    "return_grant": ["ret_grant"],
    "scan_enable": ["scan_en"],
    "scan_in": ["scan_in*"],
    "credit": ["credit*"],
    "conflict": ["conflict"],
    "return_report": ["ret_valid*", "ret_port0*", "ret_port1*"],
    "response": ["rsp_*"],
    "scan_out": ["scan_out*"],
}
DRIVER = "BUFx2_ASAP7_75t_R"
LOAD_FF = 5


def pitch():
    return BANK_WIDTH + CHANNEL


def pin_span(bank, group):
    """West and east end of a pin group on the bank's north edge, in strip coordinates."""
    total = sum(count for _, count in PIN_GROUPS)
    x = bank * pitch() + (BANK_WIDTH - PIN_SPAN) / 2
    for name, count in PIN_GROUPS:
        width = PIN_SPAN * count / total
        if name == group:
            return x, x + width
        x += width
    raise KeyError(group)


def reach(x, bank, group):
    """Shortest and longest Manhattan run from a band point at x to a pin group of the bank."""
    low, high = pin_span(bank, group)
    nearest = 0.0 if low <= x <= high else min(abs(x - low), abs(x - high))
    farthest = max(abs(x - low), abs(x - high))
    return nearest + BAND_REACH_MIN, farthest + BAND_REACH_MAX


def runs(sources):
    """Shortest and longest run over every bank, to each (point, pin group) that sources gives for it."""
    found = [reach(x, bank, group) for bank in range(BANKS) for x, group in sources(bank)]
    shortest = min(run[0] for run in found)
    longest = max(run[1] for run in found)
    if longest > HOP_LIMIT:
        sys.exit(f"budgets: a run of {longest:.0f} um is longer than a hop of {HOP_LIMIT:.0f} um")
    return shortest, longest


def input_budget(shortest, longest):
    """Latest and earliest arrival at an input that the top's own wire and register take."""
    late = CLOCK_TO_OUTPUT + WIRE_SLOW * longest + SKEW
    early = FAST_SCALE * (CLOCK_TO_OUTPUT + WIRE_FAST_SLOW * shortest) - SKEW
    return late, max(early, 0.0)


def output_budget(shortest, longest, logic):
    """Time the top takes after an output, and the hold that its shortest path leaves.

    The -min delay is the earliest the top's path can end minus the capturing
    register's hold, so a short wire gives a negative value and the bank must
    hold its output that long after the clock.
    """
    late = WIRE_SLOW * longest + logic + SETUP + SKEW
    early = FAST_SCALE * WIRE_FAST_SLOW * shortest - HOLD - SKEW
    return late, early


def station_x(port, half):
    """Port return station of one half: at the port when the whole half is
    within a collection hop of it, otherwise at the strip centre, between the
    half and the port."""
    centre = (BANKS * pitch() - CHANNEL) / 2
    port_x = (2 * port + 1) * pitch() - CHANNEL / 2
    banks = range(half * HALF_BANKS, (half + 1) * HALF_BANKS)
    far = max(max(abs(port_x - pin_span(bank, "response")[0]), abs(port_x - pin_span(bank, "response")[1]))
              for bank in banks)
    return port_x if far <= COLLECT_LIMIT else centre


def budgets():
    station = lambda port: (2 * port + 1) * pitch() - CHANNEL / 2
    centre = (BANKS * pitch() - CHANNEL) / 2
    above = lambda bank: (bank * pitch() + BANK_WIDTH / 2)
    half = lambda bank: bank // HALF_BANKS

    request = runs(lambda bank: [(station(port), f"req{port}") for port in range(PORTS)])
    credit = runs(lambda bank: [(station(port), f"req{port}") for port in range(PORTS)])
    arbiter = runs(lambda bank: [(centre, "response")])
    response = runs(lambda bank: [(station_x(port, half(bank)), "response") for port in range(PORTS)])
    reset = runs(lambda bank: [(above(bank), "control")])
    within_hop = (BAND_REACH_MIN, HOP_LIMIT)
    if response[1] > COLLECT_LIMIT + BAND_REACH_MAX:
        sys.exit(f"budgets: a collection run of {response[1]:.0f} um is longer than {COLLECT_LIMIT:.0f} um")

    # The chains of one bank run on through the top, from scan_out[c] to
    # scan_in[c+1] beside the bank's own pins, so the far end of each scan
    # port is this bank again.
    chain = (BAND_REACH_MIN, BAND_REACH_MAX)
    late, early = input_budget(*chain)
    chain_in = (late + CHAIN_INSIDE, early)
    chain_out = output_budget(*chain, CHAIN_INSIDE)

    rows = [
        ("request", "input", "req*_valid, req*_data: broadcast hop from the request stations",
         request, input_budget(*request)),
        ("reset", "input", "rst_n: last reset stage, in the band above the bank",
         reset, input_budget(*reset)),
        ("return_grant", "input", "ret_grant: registered grant of the return arbiter",
         arbiter, input_budget(*arbiter)),
        ("scan_enable", "input", "scan_en: from the top's port through the band, within one hop",
         within_hop, input_budget(*within_hop)),
        ("scan_in", "input", "scan_in: a chain of this bank, or the top's port",
         chain, chain_in),
        ("credit", "output", "credit: to the credit counters of the tile ports",
         credit, output_budget(*credit, CREDIT_LOGIC)),
        ("conflict", "output", "conflict: to a conflict counter within one hop",
         within_hop, output_budget(*within_hop, COUNTER_LOGIC)),
        ("return_report", "output", "ret_valid, ret_port0, ret_port1: to the return arbiter",
         arbiter, output_budget(*arbiter, ARBITER_LOGIC)),
        ("response", "output", "rsp_*: collection hop to the port return stations of the bank's half",
         response, output_budget(*response, COLLECT_LOGIC)),
        ("scan_out", "output", "scan_out: the next chain of this bank, or the top's port",
         chain, chain_out),
    ]

    # The top's estimate sets the -min side. The -max side is the rest of the
    # cycle after the bank's measured path, where one was measured.
    budgeted = []
    for group, direction, meaning, span, (estimate, early) in rows:
        if group in BANK_PATHS:
            late = PERIOD - UNCERTAINTY - BANK_PATHS[group] - BANK_MARGIN
        else:
            late = estimate
        budgeted.append((group, direction, meaning, span, (late, early), estimate))
    return budgeted


def group_of(port):
    for group, patterns in PORT_NAMES.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return group
    return None


def build_budgets():
    """{port group: (direction, late, early)} of the budgets that the bank is built on."""
    return {group: (direction, late, early) for group, direction, _, _, (late, early), _ in budgets()}


def read_measured(logs):
    """{port: (side, setup, hold)} from make bank-port-times' logs, each slack the worst over the corners."""
    found = {}
    for log in logs:
        done = False
        for line in Path(log).read_text().splitlines():
            fields = line.split()
            if not fields or fields[0] != "port_bit":
                continue
            if fields[1] == "done":
                done = True
                continue
            if len(fields) != 6:
                sys.exit(f"budgets: {log}: cannot read {line}")
            port, side, setup, hold = fields[2:]
            slacks = [None if value == "-" else float(value) for value in (setup, hold)]
            if port in found:
                slacks = [value if old is None else old if value is None else min(old, value)
                          for old, value in zip(found[port][1:], slacks)]
            found[port] = (side, *slacks)
        if not done:
            sys.exit(f"budgets: {log} has no closing line")
    if not found:
        sys.exit("budgets: no port was measured")
    return found


def write_port_times(found):
    built = build_budgets()
    lines = [
        "# Generated by make bank-port-times (python3 scripts/budgets.py --measured); do not edit.",
        "# port side budget_max budget_min setup_slack hold_slack (ps): the group budget that the",
        "# bank was timed against and the worst slack through the port over SS and FF",
    ]
    for port in sorted(found, key=port_order):
        side, setup, hold = found[port]
        group = group_of(port)
        if group is None:
            sys.exit(f"budgets: port {port} is in no group")
        _, late, early = built[group]
        slacks = " ".join("-" if value is None else f"{value:.1f}" for value in (setup, hold))
        lines.append(f"{port} {side} {late:.1f} {early:.1f} {slacks}")
    PORT_TIMES.write_text("\n".join(lines) + "\n")


def read_port_times():
    built = build_budgets()
    times = {}
    for line in PORT_TIMES.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"budgets: {PORT_TIMES}: cannot read {line}")
        port, side, late, early, setup, hold = fields
        group = group_of(port)
        if group is None:
            sys.exit(f"budgets: port {port} is in no group")
        if (built[group][0], f"{built[group][1]:.1f}", f"{built[group][2]:.1f}") != (side, late, early):
            sys.exit(f"budgets: {port} was timed against other budgets than the bank's own; "
                     "run make bank-port-times again")
        times[port] = (side, float(late), float(early),
                       None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    if not times:
        sys.exit(f"budgets: {PORT_TIMES} lists no port")
    return times


def bit_budgets():
    """[(group, direction, meaning, span, estimate, {(late, early): [ports]})] in ps."""
    times = read_port_times()
    grouped = {}
    for port in times:
        grouped.setdefault(group_of(port), []).append(port)
    result = []
    for group, direction, meaning, span, (built_late, built_early), estimate in budgets():
        bins = {}
        for port in sorted(grouped.get(group, []), key=port_order):
            side, late, early, setup, hold = times[port]
            if group in MEASURED and setup is not None:
                late = math.floor((late + setup - BANK_MARGIN) / STEP) * STEP
            if group in EARLY_MEASURED and hold is not None:
                early = min(early, math.ceil((early - hold + HOLD_MARGIN) / EARLY_STEP) * EARLY_STEP)
            bins.setdefault((late, early), []).append(port)
        if not bins:
            sys.exit(f"budgets: no port of the group {group} was measured")
        result.append((group, direction, meaning, span, (built_late, built_early), bins))
    return result


def port_order(port):
    name, _, index = port.partition("[")
    return name, int(index.rstrip("]") or -1)


def main():
    parser = argparse.ArgumentParser(description="Port budgets of the bank partition")
    parser.add_argument("--out", default="constraints/ncs_bank_budgets.tcl")
    parser.add_argument("--bits-out", default="constraints/bank_budgets_by_bit.tcl")
    parser.add_argument("--toml", action="store_true", help="print the [[timing.port]] entries of each bit instead")
    parser.add_argument("--measured", nargs="+", metavar="LOG",
                        help="write the port times from make bank-port-times' logs")
    args = parser.parse_args()

    if args.measured:
        write_port_times(read_measured(args.measured))
        print(f"budgets: {PORT_TIMES} written")
        return
    rows = budgets()
    bits = bit_budgets()
    if args.toml:
        print("# Generated by python3 scripts/budgets.py --toml; do not edit.")
        for group, direction, meaning, _, _, bins in bits:
            print(f"\n# {meaning}")
            for (late, early), ports in sorted(bins.items()):
                names = ", ".join(f'"{name}"' for name in ports)
                print(f"[[timing.port]]\nname = [{names}]")
                print(f"{direction}_ns = [{early / 1000:.4f}, {late / 1000:.4f}]")
                print(f'driver = "{DRIVER}"\nload_ff = {LOAD_FF}\n')
        print(f'[[timing.port]]\nname = "*"\ndriver = "{DRIVER}"\nload_ff = {LOAD_FF}')
        return

    lines = [
        "# Generated by scripts/budgets.py: change the generator and run it again, never this file.",
        "# Delays in ps from the mean clock arrival at the bank's registers, for all eight bank positions.",
        "",
    ]
    for group, direction, meaning, (shortest, longest), (late, early), _ in rows:
        lines.append(f"# {meaning}; runs of {shortest:.0f} to {longest:.0f} um")
        lines.append(f"set bank_budget({group}.{direction}.max) {late:.1f}")
        lines.append(f"set bank_budget({group}.{direction}.min) {early:.1f}")
        lines.append("")
    Path(args.out).write_text("\n".join(lines))

    lines = [
        "# Generated by scripts/budgets.py: change the generator and run it again, never this file.",
        "# Delays in ps from the mean clock arrival at the bank's registers: max, min and the port",
        "# bits of each budget, for all eight bank positions.",
        "",
    ]
    for group, direction, meaning, _, _, bins in bits:
        lines.append(f"# {meaning}")
        lines.append(f"set bank_bit_budget({group}.{direction}) {{")
        for (late, early), ports in sorted(bins.items()):
            lines.append(f"  {late:.1f} {early:.1f} {{")
            for start in range(0, len(ports), 8):
                lines.append("    " + " ".join(ports[start:start + 8]))
            lines.append("  }")
        lines.append("}")
        lines.append("")
    Path(args.bits_out).write_text("\n".join(lines))

    print(f"{'group':14s} {'side':6s} {'built max':>9s} {'bits':>4s} {'sets':>4s} {'bit max ps':>13s} {'bit min ps':>13s}")
    for (group, direction, _, _, (late, early), _), (_, _, _, _, _, bins) in zip(rows, bits):
        lates = [value for value, _ in bins]
        earlies = [value for _, value in bins]
        count = sum(len(ports) for ports in bins.values())
        print(f"{group:14s} {direction:6s} {late:9.1f} {count:4d} {len(bins):4d} {min(lates):6.1f} {max(lates):6.1f}"
              f" {min(earlies):6.1f} {max(earlies):6.1f}")


if __name__ == "__main__":
    main()
