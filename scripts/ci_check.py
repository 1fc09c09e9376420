#!/usr/bin/env python3
"""Run the landing checks one after another and count them."""

import argparse
import pathlib
import subprocess
import sys
import time

STEPS = [
    ("top function", ["signoff", "run", "signoff/ncs_top.toml", "--only", "lock,design,bench",
                      "--out", "build/signoff/ci_top_function"]),
    ("bank function", ["signoff", "run", "signoff/ncs_bank.toml", "--only", "lock,design,bench",
                       "--out", "build/signoff/ci_bank_function"]),
    ("bank flow to global placement", ["make", "bank-gpl"]),
    ("bank early sign-off", ["signoff", "run", "signoff/ncs_bank.toml", "--early", "build/ncs_bank/3_place.odb",
                             "--out", "build/signoff/ci_bank_early"]),
    ("top synthesis", ["make", "top-synth"]),
    ("top early sign-off", ["signoff", "run", "signoff/ncs_top.toml", "--early", "build/ncs_top/1_synth.v",
                            "--out", "build/signoff/ci_top_early"]),
    ("bank floorplan and scan targets", ["python3", "scripts/check_floorplan.py", "build/ncs_bank/3_place.odb"]),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="names of steps to run")
    arguments = parser.parse_args()

    logs = pathlib.Path("build/ci")
    logs.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    for name, command in STEPS:
        if arguments.only and name not in arguments.only:
            continue
        if command[0] == "make":
            command = command + [f"THREADS={arguments.threads}"]
        log = logs / (name.replace(" ", "_") + ".log")
        start = time.time()
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        tail = log.read_text(errors="replace").strip().splitlines()[-12:]
        # signoff exits 0 on PARTIAL and OPEN; a FAIL or ERROR verdict exits non-zero
        ok = result.returncode == 0
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name} ({seconds:.0f} s)")
        for line in tail:
            print(f"    {line}")
        sys.stdout.flush()

    print(f"checks: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
