#!/usr/bin/env python3
"""Runs the bench on the mutated copies listed in tests/cases/bench_cases.txt.

usage: bench_cases.py OUT_DIR --simulator CMD --source NAME=DIR ...

A case passes when every simulator that must catch the copy fails the matching runs with an
ERROR line that contains the case's text, and every simulator that must not still passes them.
"""
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--simulator", required=True, help="the team simulator's bench runner")
    parser.add_argument("--source", action="append", default=[], help="NAME=DIR with rtl/ and tb/")
    parser.add_argument("--jobs", type=int, default=4, help="threads of each simulation")
    parser.add_argument("--parallel", type=int, default=4, help="cases at once")
    args = parser.parse_args()
    sources = dict(item.split("=", 1) for item in args.source)
    runners = {
        "poppy": args.simulator.split(),
        "verilator": [sys.executable, os.path.join(ROOT, "scripts", "bench_verilator.py")],
    }

    cases = []
    with open(os.path.join(CASES, "bench_cases.txt")) as table:
        for line in table:
            if line.strip() and not line.startswith("#"):
                words = line.split()
                cases.append((words[0], words[1], words[2], words[3], words[4], words[5], " ".join(words[6:])))
    if not cases:
        print("bench_cases: FAIL: no cases")
        sys.exit(1)

    def one_case(case):
        patch, source, design, runs, catch, keep, text = case
        failed = []
        lines = []
        name = patch.removesuffix(".patch")
        work = os.path.join(os.path.abspath(args.out), name)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        if source not in sources:
            return [f"{name}: no folder for the sources {source}"], lines
        for part in ("rtl", "tb"):
            shutil.copytree(os.path.join(ROOT, sources[source], part), os.path.join(work, "src", part))
        with open(os.path.join(CASES, patch)) as handle:
            applied = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", os.path.join(work, "src")],
                                     stdin=handle, capture_output=True, text=True)
        if applied.returncode != 0:
            return [f"{name}: the patch does not apply: {applied.stdout.strip()}"], lines
        expected = {simulator: "fail" for simulator in catch.split(",")}
        expected.update({simulator: "pass" for simulator in keep.split(",") if simulator != "-"})
        for simulator, outcome in expected.items():
            out = os.path.join(work, simulator)
            command = runners[simulator] + [os.path.join(ROOT, design), out, "--only", runs, "--jobs", str(args.jobs),
                                            "--rtl", os.path.join(work, "src", "rtl"),
                                            "--tb", os.path.join(work, "src", "tb")]
            with open(os.path.join(work, f"{simulator}.log"), "w") as log:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
            errors = []
            if os.path.isdir(out):
                for log_name in sorted(os.listdir(out)):
                    if log_name.endswith(".log") and log_name.startswith("test="):
                        with open(os.path.join(out, log_name), errors="replace") as log:
                            errors += [line.strip() for line in log if line.startswith("ERROR")]
            caught = [line for line in errors if text in line]
            if outcome == "fail" and (status == 0 or not caught):
                failed.append(f"{name}: {simulator} did not fail the runs {runs} on '{text}'")
            elif outcome == "pass" and status != 0:
                failed.append(f"{name}: {simulator} failed the runs {runs}, which it must pass")
            first = caught[0] if caught else (errors[0] if errors else "no ERROR line")
            lines.append(f"{name:36} {simulator:10} {'failed' if status else 'passed':7} {first}")
        return failed, lines

    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        for case_failed, lines in pool.map(one_case, cases):
            failed += case_failed
            for line in lines:
                print(line)
    if failed:
        for line in failed:
            print(f"bench_cases: FAIL: {line}")
        sys.exit(1)
    print(f"bench_cases: PASS, {len(cases)} mutated copies")


if __name__ == "__main__":
    main()
