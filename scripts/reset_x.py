#!/usr/bin/env python3
import argparse
import json
import pathlib
import subprocess
import sys
import time

BENCH = "tb/ncs_reset_x_tb.sv"
CLOCK_GATE_MODEL = "sim/icg_cell.v"

# Data outputs, which the bench does not judge
LEFT_OUT = [
    ("tileP_rsp_data", "carries the SRAM word, which the macro models hold unknown until it is written"),
    ("edgeK_data", "the boundary buffers have no reset and are unknown until a snapshot fills them"),
    ("reg_rdata", "valid only in the cycle of reg_ack"),
    ("scan_out", "carries flop contents, in test mode only"),
]


class CheckError(Exception):
    pass


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = "".join(open(log).readlines()[-15:])
        raise CheckError(f"{command[0]} failed with code {result.returncode}, see {log}\n{tail}")
    return time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/sims/reset"))
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path("design.json").read_text())
    files = list(design["files"])
    for replacement in arguments.replace:
        original, copy = replacement.split("=", 1)
        if original not in files:
            print(f"FAIL: {original} is not a design file")
            return 1
        files[files.index(original)] = copy
    macros = [macro["model"] for macro in design["macros"] if macro["model"].startswith("sim/")]
    models = [CLOCK_GATE_MODEL] + macros

    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    elaborated = out / "ncs_top_elaborated.v"
    binary = out / "reset_x.vvp"
    log = out / "simulate.log"

    # Icarus 13 cannot index the RTL's two-dimensional packed arrays with a
    # loop variable, so Yosys elaborates the RTL first. An if becomes a
    # multiplexer there, so an unknown condition gives an unknown result
    # rather than the else branch. write_verilog has no form for $bwmux,
    # hence bwmuxmap.
    try:
        for path in files + models + [BENCH]:
            if not pathlib.Path(path).is_file():
                raise CheckError(f"no file {path}")
        for product in (elaborated, binary, log):
            product.unlink(missing_ok=True)
        commands = [f"read_verilog -sv -lib {' '.join(models)}",
                    f"read_slang --top {design['top']} {' '.join(files)}",
                    "bwmuxmap", f"write_verilog -noattr {elaborated}"]
        elaborate_seconds = run(["yosys", "-q", "-p", "; ".join(commands)], out / "elaborate.log", arguments.timeout)
        run(["iverilog", "-g2012", "-s", "ncs_reset_x_tb", "-o", str(binary), BENCH, str(elaborated)] + models,
            out / "compile.log", arguments.timeout)
        simulate_seconds = run(["vvp", "-n", str(binary)], log, arguments.timeout)
    except CheckError as error:
        print(f"FAIL: {error}")
        print("reset X: FAIL")
        return 1

    lines = log.read_text().splitlines()
    print("\n".join(lines))
    print("left out, as data outputs:")
    for name, reason in LEFT_OUT:
        print(f"  {name:16} {reason}")
    print(f"yosys {elaborate_seconds:.0f} s, icarus {simulate_seconds:.0f} s")
    passed = "RESET X PASS" in lines and not any(line.startswith("FAIL") for line in lines)
    print("reset X: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
