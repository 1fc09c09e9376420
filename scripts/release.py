#!/usr/bin/env python3
"""Build and sign off both levels for a release, then write the hand-off views."""

import argparse
import os
import pathlib
import shlex
import subprocess
import sys
import time


def steps(build, threads):
    make = ["make", "--no-print-directory", f"BUILD={build}", f"THREADS={threads}"]
    signoff = ["signoff", "run"]
    # name, command, kind, the steps whose products it reads
    return [
        ("bank flow", make + ["bank-gds"], "make", []),
        ("bank views", make + ["bank-views"], "make", ["bank flow"]),
        ("bank sign-off", signoff + ["signoff/ncs_bank.toml", "--out", f"{build}/signoff/release_bank"],
         "signoff", ["bank flow"]),
        ("top flow", make + ["top-final", "top-gds"], "make", ["bank views"]),
        ("top sign-off", signoff + ["signoff/ncs_top.toml", "--out", f"{build}/signoff/release_top"],
         "signoff", ["top flow"]),
        ("flat timing", make + ["flat-timing"], "make", ["top flow"]),
        ("scan simulation", make + ["scan-sim"], "make", ["top flow"]),
        ("reset simulation", make + ["reset-sim"], "make", ["top flow"]),
        ("targets", make + ["targets"], "make", ["top flow"]),
        ("metal spacing", make + ["metal-spacing"], "make", ["top flow"]),
        ("hand-off views", make + ["handoff"], "make", ["bank views", "top flow"]),
    ]


def run_step(command, kind, log):
    with open(log, "w") as output:
        output.write("$ " + shlex.join(command) + "\n")
        output.flush()
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
        except FileNotFoundError as error:
            output.write(f"{error}\n")
            return False, f"{command[0]} is not installed"
    if result.returncode != 0:
        return False, f"exit {result.returncode}"

    # Only SIGNOFF PASS counts: OPEN and PARTIAL exit with 0 as well.
    if kind == "signoff":
        lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
        verdict = lines[-1] if lines else "no verdict"
        # The verdict line goes on with the level's name and its counts.
        return verdict.split()[:2] == ["SIGNOFF", "PASS"], verdict
    return True, "exit 0"


def checkout_state():
    commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if commit.returncode != 0 or status.returncode != 0:
        return "unknown", ["git cannot read the checkout"]
    return commit.stdout.strip(), status.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--dry-run", action="store_true", help="list the steps and run none")
    arguments = parser.parse_args()
    sequence = steps(arguments.build, arguments.threads)

    if arguments.dry_run:
        print(" 0. clean checkout: git status --porcelain lists nothing")
        for number, (name, command, kind, needs) in enumerate(sequence, 1):
            after = f"  (needs {', '.join(needs)})" if needs else ""
            print(f"{number:2d}. {name}: {shlex.join(command)}{after}")
        return 0

    # The sign-off configurations name their files under build/
    if os.path.realpath(arguments.build) != os.path.realpath("build"):
        print(f"release: BUILD is {arguments.build}, but the sign-off configurations read build/")
        return 1

    # A release is built from committed files only. A changed checkout is
    # reported as a failed step, and the other steps still run.
    commit, changes = checkout_state()
    detail = f"commit {commit}"
    if changes:
        detail += f", {len(changes)} changed: " + "; ".join(line.strip() for line in changes[:5])
    results = [("clean checkout", not changes, detail, None)]
    print(f"{'FAIL' if changes else 'PASS'} clean checkout ({detail})", flush=True)

    logs = pathlib.Path(arguments.build) / "release"
    logs.mkdir(parents=True, exist_ok=True)
    passed = set()
    for number, (name, command, kind, needs) in enumerate(sequence, 1):
        missing = [need for need in needs if need not in passed]
        if missing:
            results.append((name, False, f"not run, because {', '.join(missing)} failed", None))
            print(f"FAIL {name} (not run, because {', '.join(missing)} failed)", flush=True)
            continue
        log = logs / f"{number:02d}_{name.replace(' ', '_').replace('-', '')}.log"
        start = time.time()
        ok, detail = run_step(command, kind, log)
        minutes = (time.time() - start) / 60
        results.append((name, ok, f"{detail}, {minutes:.1f} min", log))
        if ok:
            passed.add(name)
        print(f"{'PASS' if ok else 'FAIL'} {name} ({detail}, {minutes:.1f} min, log {log})", flush=True)

    # SUMMARY
    width = max(len(name) for name, *_ in results)
    lines = [f"release of commit {commit}", ""]
    for name, ok, detail, log in results:
        lines.append(f"{'PASS' if ok else 'FAIL'}  {name:<{width}}  {detail}" + (f"  {log}" if log else ""))
    failed = [name for name, ok, *_ in results if not ok]
    lines += ["", f"steps: {len(results) - len(failed)} passed, {len(failed)} failed"]
    summary = "\n".join(lines) + "\n"
    (logs / "summary.txt").write_text(summary)
    print("\n" + summary, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
