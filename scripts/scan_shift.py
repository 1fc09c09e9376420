#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
SRAM_MODELS = ["sim/fakeram7_128x64.v", "sim/fakeram_256x128.v"]
CLOCK_GATE_MODEL = "sim/icg_cell.v"
CLOCK_GATE_BASE = "ICGx1_ASAP7_75t_R"
PERIOD_NS = 10
MARGIN = 256                        # cycles compared after the longest possible chain
SEED = 1

# Same groups and dates as the flow reads, typical corner
LIBERTY_GROUPS = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
                  ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib")]
THRESHOLDS = ["LVT", "RVT", "SLVT"]

# Masters with no output (fillers, taps, decaps, diodes) leave the netlist,
# because the Liberty files have no model for them.
WRITE_NETLIST = """
read_db $::env(SCAN_DB)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT}} { incr outputs }
    }
    if {$outputs == 0} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
"""

TESTBENCH = """\
`timescale 1ns/1ps
module scan_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  integer            trace;

  {design} dut (
{connections}
  );

  // Inputs change on the falling edge, and scan_out is sampled just before
  // the rising edge, so a chain of length n shows input k at sample k + n.
  initial begin
    $readmemh("{pattern}", pattern);
    trace = $fopen("{trace}", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #({half} - 1);
      $fwrite(trace, "%b\\n", scan_out);
      #1 clock = 1'b1;
      #({half}) clock = 1'b0;
    end
    $fclose(trace);
    $finish;
  end
endmodule
"""


class CheckError(Exception):
    pass


def run(command, log, timeout, environment=None):
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = "".join(open(log).readlines()[-15:])
        raise CheckError(f"{command[0]} failed with code {result.returncode}, see {log}\n{tail}")
    return time.time() - start


# NETLISTS
# The database is copied first, because the flow may replace it meanwhile.
def write_netlist(database, folder, level, timeout):
    if not database.is_file():
        raise CheckError(f"no database {database}")
    copy = folder / f"{level}.odb"
    netlist = folder / f"{level}.v"
    script = folder / "write_netlist.tcl"
    netlist.unlink(missing_ok=True)
    shutil.copyfile(database, copy)
    script.write_text(WRITE_NETLIST)
    environment = dict(os.environ, SCAN_DB=str(copy), SCAN_NETLIST=str(netlist))
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
        folder / f"write_{level}.log", timeout, environment)
    copy.unlink()
    if not netlist.is_file():
        raise CheckError(f"openroad wrote no netlist from {database}")
    return netlist


def cell_models(folder, timeout):
    commands = []
    for threshold in THRESHOLDS:
        for group, date, suffix in LIBERTY_GROUPS:
            liberty = LIBERTY_DIR / f"asap7sc7p5t_{group}_{threshold}_TT_nldm_{date}{suffix}"
            if not liberty.is_file():
                raise CheckError(f"no Liberty file {liberty}")
            commands.append(f"read_liberty -ignore_miss_func {liberty}")
    models = folder / "cells.v"
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], folder / "cells.log", timeout)
    return models


def given_netlist(path):
    if not path.is_file():
        raise CheckError(f"no netlist {path}")
    return path


def module_names(path):
    return set(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(path).read_text(), re.M))


def instance_masters(text):
    masters = {}
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", text, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[master] = masters.get(master, 0) + 1
    return masters


def ports(text, design):
    header = re.search(rf"^module\s+{design}\b.*?;(.*?)^endmodule", text, re.M | re.S)
    if not header:
        raise CheckError(f"no module {design} in the netlist")
    found = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header.group(1), re.M):
        found.append((direction, width.strip(), name))
    return found


def scan_flops(masters):
    return sum(count for master, count in masters.items() if master.startswith("SDF"))


# Every ICG master other than the modelled one gets a wrapper around it
def clock_gate_wrappers(masters, folder):
    lines = []
    for master in sorted(masters):
        if master.startswith("ICG") and master != CLOCK_GATE_BASE:
            lines += [f"module {master} (GCLK, ENA, SE, CLK);",
                      "  output GCLK;",
                      "  input ENA, SE, CLK;",
                      f"  {CLOCK_GATE_BASE} u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));",
                      "endmodule", ""]
    wrappers = folder / "clock_gates.v"
    wrappers.write_text("\n".join(lines))
    return wrappers


# TESTBENCH
# Both clocks come from one signal, as on the tester, so that a chain can pass
# from clk to reg_clk flops. Every register has a synchronous reset, which
# scan_en overrides, so the resets are simply held inactive.
def testbench(design, design_ports, chains, cycles, folder):
    connections = []
    for direction, width, name in design_ports:
        if name in ("clk", "reg_clk"):
            signal = "clock"
        elif name in ("rst_n", "reg_rst_n", "scan_en", "test_mode"):
            signal = "1'b1"
        elif name in ("scan_in", "scan_out"):
            signal = name
        elif direction == "input":
            signal = "'0"
        else:
            signal = ""
        connections.append(f"    .{name}({signal})")
    bench = folder / "scan_tb.sv"
    bench.write_text(TESTBENCH.format(chains=chains, cycles=cycles, design=design,
                                      connections=",\n".join(connections), half=PERIOD_NS // 2,
                                      pattern=folder.resolve() / "pattern.hex",
                                      trace=folder.resolve() / "scan_out.txt"))
    return bench


def pattern(chains, cycles, folder):
    generator = random.Random(SEED)
    words = [generator.getrandbits(chains) for _ in range(cycles)]
    (folder / "pattern.hex").write_text("".join(f"{word:x}\n" for word in words))
    return [[(word >> chain) & 1 for word in words] for chain in range(chains)]


def simulate(simulator, sources, folder, timeout):
    if simulator == "verilator":
        build = folder / "obj"
        command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1", "--top-module", "scan_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "--Mdir", str(build), "-o", "scan_sim"] + [str(source) for source in sources]
        compile_seconds = run(command, folder / "compile.log", timeout)
        run_seconds = run([str(build / "scan_sim")], folder / "simulate.log", timeout)
    else:
        binary = folder / "scan_sim.vvp"
        command = ["iverilog", "-g2012", "-s", "scan_tb", "-o", str(binary)] + [str(source) for source in sources]
        compile_seconds = run(command, folder / "compile.log", timeout)
        run_seconds = run(["vvp", "-n", str(binary)], folder / "simulate.log", timeout)
    return compile_seconds, run_seconds


# CHAIN LENGTHS
# A chain of n inverting stages gives out[k] = in[k - n] ^ (n & 1). The
# smallest n at which the whole overlap agrees is the chain's length. A match
# with the other polarity is reported, since it means an odd number of
# inverters outside the flops.
def measure(inputs, outputs, longest):
    cycles = len(inputs)
    stream_in = sum(bit << index for index, bit in enumerate(inputs))
    known = [bit in "01" for bit in outputs]
    stream_out = sum((bit == "1") << index for index, bit in enumerate(outputs))
    known_mask = sum(1 << index for index, bit in enumerate(known) if bit)
    for length in range(0, longest + 1):
        overlap = cycles - length
        mask = ((1 << overlap) - 1)
        shifted = (stream_out >> length) & mask
        if ((known_mask >> length) & mask) != mask:
            continue
        for inverted in (length & 1, 1 - (length & 1)):
            expected = stream_in & mask
            if inverted:
                expected ^= mask
            if shifted == expected:
                return length, inverted == (length & 1)
    return None, None


def check_level(level, design, netlists, models, chains, flops, longest, arguments, folder):
    folder.mkdir(parents=True, exist_ok=True)
    cycles = longest + MARGIN
    inputs = pattern(chains, cycles, folder)
    design_ports = ports(pathlib.Path(netlists[0]).read_text(), design)
    bench = testbench(design, design_ports, chains, cycles, folder)
    sources = [bench] + netlists + models
    trace_file = folder / "scan_out.txt"
    trace_file.unlink(missing_ok=True)
    compile_seconds, run_seconds = simulate(arguments.simulator, sources, folder, arguments.timeout)

    if not trace_file.is_file():
        raise CheckError(f"{level}: the simulation wrote no samples")
    trace = trace_file.read_text().split()
    if len(trace) != cycles:
        raise CheckError(f"{level}: the simulation wrote {len(trace)} of {cycles} samples")
    problems = []
    lengths = []
    for chain in range(chains):
        outputs = [sample[chains - 1 - chain] for sample in trace]
        length, polarity = measure(inputs[chain], outputs, longest)
        lengths.append(length)
        if length is None:
            problems.append(f"chain {chain}: the pattern does not come out within {longest} cycles")
        elif not polarity:
            problems.append(f"chain {chain}: the pattern comes out after {length} cycles with the wrong polarity")
        elif length < 1:
            problems.append(f"chain {chain}: scan_out follows scan_in with no flop between")
    measured = sum(length for length in lengths if length is not None)
    if not problems and measured != flops:
        problems.append(f"chains hold {measured} flops, the netlist has {flops} scan flops")
    return lengths, measured, problems, compile_seconds, run_seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-db", type=pathlib.Path, default=pathlib.Path("build/ncs_bank/6_final.odb"))
    parser.add_argument("--top-db", type=pathlib.Path, default=pathlib.Path("build/ncs_top/6_final.odb"))
    parser.add_argument("--bank-netlist", type=pathlib.Path, help="use this netlist instead of the bank database's")
    parser.add_argument("--top-netlist", type=pathlib.Path, help="use this netlist instead of the top database's")
    parser.add_argument("--levels", default="bank,top")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/sims/scan"))
    arguments = parser.parse_args()

    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    summary = []
    failed = False

    # MODELS AND THE BANK NETLIST
    # The top needs the bank's netlist too, so it is written for either level.
    try:
        if arguments.bank_netlist:
            bank_netlist = given_netlist(arguments.bank_netlist)
        else:
            bank_netlist = write_netlist(arguments.bank_db, out, "ncs_bank", arguments.timeout)
        bank_masters = instance_masters(bank_netlist.read_text())
        cells = cell_models(out, arguments.timeout)
        models = [cells, pathlib.Path(CLOCK_GATE_MODEL)] + [pathlib.Path(model) for model in SRAM_MODELS]
    except CheckError as error:
        summary.append(f"FAIL: {error}")
        bank_netlist = None

    # LEVELS
    for level in arguments.levels.split(","):
        if bank_netlist is None:
            break
        start = time.time()
        try:
            if level == "bank":
                design, chains, masters = "ncs_bank", 4, bank_masters
                netlists = [bank_netlist]
            elif level == "top":
                if arguments.top_netlist:
                    top_netlist = given_netlist(arguments.top_netlist)
                else:
                    top_netlist = write_netlist(arguments.top_db, out, "ncs_top", arguments.timeout)
                design, chains, masters = "ncs_top", 8, instance_masters(top_netlist.read_text())
                netlists = [top_netlist, bank_netlist]
            else:
                raise CheckError(f"no level {level}")

            used = dict(masters)
            if level == "top":
                for master, count in bank_masters.items():
                    used[master] = used.get(master, 0) + count
            folder = out / level
            folder.mkdir(parents=True, exist_ok=True)
            wrappers = clock_gate_wrappers(used, folder)
            known = set().union(*(module_names(model) for model in models + [wrappers]))
            missing = sorted(set(used) - known - {"ncs_bank"})
            if missing:
                raise CheckError("no model for " + ", ".join(missing))

            own = scan_flops(masters)
            banks = masters.get("ncs_bank", 0)
            bank_flops = scan_flops(bank_masters) if banks else 0
            flops = own + banks * bank_flops

            # A top chain runs through one bank, so none is longer than one
            # bank's flops and all of the top's own. A longer chain is
            # reported as not found.
            longest = own + bank_flops
            detail = f"{flops} scan flops" if not banks else \
                f"{flops} scan flops ({own} of its own, {banks} banks of {bank_flops})"
            plain = sum(count for master, count in masters.items() if re.match(r"(DFF|DHL|DLL|ASYNC)", master))
            if plain:
                detail += f", {plain} flops or latches without scan"

            lengths, measured, problems, compile_seconds, run_seconds = check_level(
                level, design, netlists, models + [wrappers], chains, flops, longest, arguments, folder)
            verdict = "FAIL" if problems else "PASS"
            failed |= bool(problems)
            summary.append(f"{design}: {verdict}, {detail}, {measured} measured in {chains} chains")
            summary.append("  lengths: " + " ".join("none" if length is None else str(length) for length in lengths))
            summary.append(f"  {arguments.simulator}: compile {compile_seconds:.0f} s, "
                           f"shift {longest + MARGIN} cycles in {run_seconds:.0f} s, "
                           f"{time.time() - start:.0f} s in all")
            summary += [f"  {problem}" for problem in problems]
        except CheckError as error:
            summary.append(f"{level}: FAIL: {error}")
            failed = True

    failed |= bank_netlist is None
    summary.append("scan shift: " + ("FAIL" if failed else "PASS"))
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
