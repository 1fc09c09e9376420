#!/usr/bin/env python3
"""Run the landing checks, four groups side by side, and count them."""

import argparse
import pathlib
import subprocess
import sys
import threading
import time

FUNCTION = "lock,design,bench,mutants,coverage"

GROUPS = [
    [
        ("top function", ["signoff", "run", "signoff/ncs_top.toml", "--only", FUNCTION,
                          "--out", "build/signoff/ci_top_function", "-j", "4"]),
        ("four-state reset simulation", ["make", "reset-sim"]),
        ("metal spacing self-test", ["python3", "scripts/metal_spacing.py", "--self-test"]),
    ],
    [
        ("bank function", ["signoff", "run", "signoff/ncs_bank.toml", "--only", FUNCTION,
                           "--out", "build/signoff/ci_bank_function", "-j", "4"]),
    ],
    [
        ("bank flow to placement", ["make", "bank-gpl"]),
        ("bank early sign-off", ["signoff", "run", "signoff/ncs_bank.toml", "--early", "build/ncs_bank/3_place.odb",
                                 "--out", "build/signoff/ci_bank_early"]),
        ("bank floorplan and scan targets", ["python3", "scripts/check_floorplan.py", "build/ncs_bank/3_place.odb"]),
    ],
    [
        ("top synthesis", ["make", "top-synth"]),
        ("top early sign-off", ["signoff", "run", "signoff/ncs_top.toml", "--early", "build/ncs_top/1_synth.v",
                                "--out", "build/signoff/ci_top_early"]),
    ],
]

results = []
lock = threading.Lock()


def run_group(steps, threads, logs):
    for index, (name, command) in enumerate(steps):
        if command[0] == "make":
            command = command + [f"THREADS={threads}"]
        log = logs / (name.replace(" ", "_") + ".log")
        start = time.time()
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        ok = result.returncode == 0
        with lock:
            results.append((name, ok, seconds, log))
            print(f"{'PASS' if ok else 'FAIL'} {name} ({seconds:.0f} s)", flush=True)

        # Later steps of a group read what this one built
        if not ok:
            for skipped, _ in steps[index + 1:]:
                with lock:
                    results.append((skipped, False, 0.0, None))
                    print(f"FAIL {skipped} (not run, because '{name}' failed)", flush=True)
            return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    logs = pathlib.Path("build/ci")
    logs.mkdir(parents=True, exist_ok=True)
    workers = [threading.Thread(target=run_group, args=(group, arguments.threads, logs)) for group in GROUPS]
    for worker in workers:
        worker.start()
    for worker in workers:
        worker.join()

    expected = sum(len(group) for group in GROUPS)
    if len(results) != expected:
        print(f"only {len(results)} of {expected} steps reported")
        return 1

    for name, ok, seconds, log in results:
        if log is None:
            continue
        lines = log.read_text(errors="replace").strip().splitlines()
        print(f"--- {name}: {'pass' if ok else 'FAIL'}")
        for line in lines[-8:]:
            print(f"    {line}")

    passed = sum(1 for result in results if result[1])
    failed = len(results) - passed
    print(f"checks: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
