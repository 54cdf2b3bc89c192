#!/usr/bin/env python3
"""Builds a design description's bench in Verilator with the sign-off bench's settings and runs it.

usage: bench_verilator.py DESIGN_JSON OUT_DIR [--rtl DIR] [--tb DIR] [--only TEXT] [--jobs N]

--rtl and --tb take the design's RTL and bench files from DIR, by name, and --only keeps the
runs whose plusargs contain TEXT. Exits 1 unless every run prints BENCH PASS, no BENCH FAIL, and exits with 0.
"""
import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OPTIONS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
]
SRAM_MODELS = [
    "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]


def fail(message):
    print(f"bench_verilator: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--rtl")
    parser.add_argument("--tb")
    parser.add_argument("--only")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    runs = [plusargs for plusargs in bench["plusargs"] if not args.only or args.only in plusargs]
    if not runs:
        fail(f"no run of {args.design} matches {args.only}")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    def moved(path, folder):
        return os.path.join(os.path.abspath(folder), os.path.basename(path)) if folder else os.path.join(ROOT, path)

    files = [moved(path, args.rtl) for path in design["files"]] + [moved(path, args.tb) for path in bench["files"]]
    files += [os.path.join(kit, "sg13g2_sram", "verilog", f"{model}.v") for model in SRAM_MODELS]
    files += [os.path.join(kit, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing source {path}")
    with open(os.path.join(out, "files.f"), "w") as listing:
        listing.write("\n".join(files) + "\n")

    # build
    command = ["verilator", "--binary", "-j", str(args.jobs), "--Mdir", os.path.join(out, "obj"), "-o", "bench",
               "--top-module", bench["top"], "--MAKEFLAGS", "OPT_FAST=-O1", "--MAKEFLAGS", "OPT_GLOBAL=-O1"]
    command += OPTIONS + [f"-I{os.path.abspath(args.tb) if args.tb else os.path.join(ROOT, path)}"
                          for path in bench.get("inc", [])]
    command += ["-f", os.path.join(out, "files.f")]
    with open(os.path.join(out, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode != 0:
            fail(f"the build failed, see {out}/build.log")

    def one_run(plusargs):
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        log_path = os.path.join(out, f"{name}.log")
        start = time.monotonic()
        with open(log_path, "w") as log:
            exit_code = subprocess.run([os.path.join(out, "obj", "bench"), "+verilator+seed+1"] + plusargs.split()
                                       + [f"+period_ns={period}"], stdout=log, stderr=subprocess.STDOUT,
                                       cwd=ROOT).returncode
        with open(log_path, errors="replace") as log:
            lines = log.read().splitlines()
        first_error = next((line for line in lines if line.startswith("ERROR")), "")
        if "BENCH FAIL" in lines or exit_code != 0:
            verdict = "fail"
        elif "BENCH PASS" not in lines:
            verdict = "no verdict"
        else:
            verdict = "pass"
        return name, verdict, first_error, time.monotonic() - start

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one_run, runs))
    failed = 0
    with open(os.path.join(out, "summary.tsv"), "w") as table:
        table.write("run\tverdict\tseconds\tfirst failing check\n")
        for name, verdict, detail, seconds in results:
            table.write(f"{name}\t{verdict}\t{seconds:.1f}\t{detail}\n")
            print(f"{name:32} {verdict:10} {seconds:6.1f} s  {detail}")
            failed += verdict != "pass"
    print(f"bench_verilator: {len(results) - failed} of {len(results)} runs pass in Verilator")
    if failed:
        fail(f"{failed} runs without BENCH PASS, see {out}")
    print("bench_verilator: PASS")


if __name__ == "__main__":
    main()
