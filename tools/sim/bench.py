#!/usr/bin/env python3
"""Runs every plusargs entry of a design description's bench in Poppy and tables the runs.

usage: bench.py DESIGN_JSON OUT_DIR [--jobs N] [--timeout S] [--x-start] [--define NAME[=VALUE]]
                [--rtl DIR] [--tb DIR] [--only TEXT]

--rtl and --tb take the design's RTL and bench files from DIR, by name, and --only keeps the
runs whose plusargs contain TEXT.

Exits 1 on a run that ends in BENCH FAIL, prints no BENCH PASS, fails to finish, leaves no log
or ends with an exit code other than 0.
"""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_MODELS = [
    "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]

# Registers and memories start at 0, as in the sign-off bench. From X, the unreset access time
# of a lane without a valid slot reaches the cross-lane compare and makes disp_data X (run
# bench-simulators, section Causes), an open item of the RTL.
ZERO_START = ["--x-initial", "0"]

TIMING_CHECK = re.compile(r"^(\S+):(\d+): warning: timing check (\$\w+) failed in (\S+) at tick (\d+)")
ERROR_LINE = re.compile(r"^ERROR")


def fail(message):
    print(f"bench: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def moved(path, folder):
    return os.path.join(folder, os.path.basename(path)) if folder else os.path.join(ROOT, path)


def file_list(design, rtl_dir=None, tb_dir=None):
    bench = design["bench"]
    files = [moved(path, rtl_dir) for path in design["files"]] + [moved(path, tb_dir) for path in bench["files"]]
    sram = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    cells = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    files += [os.path.join(sram, f"{model}.v") for model in SRAM_MODELS]
    files += [os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v")]
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing source {path}")
    return files


# Pin of a kit model's timing check, read from the check's own line
def check_pin(path, line_number, cache={}):
    if path not in cache:
        with open(path, errors="replace") as model:
            cache[path] = model.read().splitlines()
    text = cache[path][line_number - 1] if line_number <= len(cache[path]) else ""
    match = re.search(r"\$\w+\s*\(([^,]+),\s*([^,]+),", text)
    return f"{match.group(1).strip()} / {match.group(2).strip()}" if match else f"line {line_number}"


def judge(log_path, exit_code, timed_out):
    if timed_out:
        return "timeout", "no end within the time limit"
    if not os.path.isfile(log_path):
        return "no log", ""
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    first_error = next((line for line in lines if ERROR_LINE.match(line)), "")
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if "BENCH FAIL" in verdicts:
        return "fail", first_error or "BENCH FAIL"
    if not verdicts:
        return "no verdict", first_error or f"exit code {exit_code}"
    if exit_code != 0:
        return "fail", first_error or f"exit code {exit_code}"
    tail = [line for line in lines[lines.index("BENCH PASS") + 1:] if not TIMING_CHECK.match(line)]
    if any(line.strip() for line in tail):
        return "fail", f"after BENCH PASS: {tail[0]}"
    return "pass", ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--x-start", action="store_true", help="start registers at X")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--rtl")
    parser.add_argument("--tb")
    parser.add_argument("--only")
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    bench = design.get("bench")
    if not bench or not bench.get("plusargs"):
        fail(f"{args.design} has no bench runs")
    period = design["clocks"][0]["period_ns"]
    runs = [plusargs for plusargs in bench["plusargs"] if not args.only or args.only in plusargs]
    if not runs:
        fail(f"no run of {args.design} matches {args.only}")
    os.makedirs(args.out, exist_ok=True)

    files_path = os.path.join(args.out, "files.f")
    with open(files_path, "w") as listing:
        listing.write("\n".join(file_list(design, args.rtl and os.path.abspath(args.rtl),
                                           args.tb and os.path.abspath(args.tb))) + "\n")
    command = ["poppy", "sim", "-f", files_path, "--top", bench["top"], "--timescale", bench.get("timescale", "1ns/1ps")]
    command += [f"-I{os.path.abspath(args.tb) if args.tb else os.path.join(ROOT, path)}" for path in bench.get("inc", [])]
    command += [f"+define+{name}" for name in args.define]
    if not args.x_start:
        command += ZERO_START

    def one_run(plusargs):
        name = run_name(plusargs)
        log_path = os.path.join(args.out, f"{name}.log")
        full = command + plusargs.split() + [f"+period_ns={period}"]
        with open(log_path + ".cmd", "w") as record:
            record.write(f"cd {ROOT} && " + " ".join(full) + "\n")
        start = time.monotonic()
        timed_out = False
        with open(log_path, "w") as log:
            try:
                exit_code = subprocess.run(full, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                           timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                exit_code, timed_out = -1, True
        seconds = time.monotonic() - start
        verdict, detail = judge(log_path, exit_code, timed_out)
        return name, verdict, detail, seconds, log_path

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one_run, runs))

    # Timing-check messages of the kit models, by instance, check and pin
    checks = {}
    for name, _, _, _, log_path in results:
        if not os.path.isfile(log_path):
            continue
        with open(log_path, errors="replace") as log:
            for line in log:
                match = TIMING_CHECK.match(line)
                if not match:
                    continue
                path, line_number, kind, scope, tick = match.groups()
                key = (name, scope, kind, check_pin(path, int(line_number)))
                count, first, last = checks.get(key, (0, None, None))
                tick = int(tick)
                checks[key] = (count + 1, tick if first is None else min(first, tick), tick if last is None else max(last, tick))
    with open(os.path.join(args.out, "timing_checks.tsv"), "w") as table:
        table.write("run\tinstance\tcheck\tpins\tcount\tfirst tick\tlast tick\n")
        for (name, scope, kind, pins), (count, first, last) in sorted(checks.items()):
            table.write(f"{name}\t{scope}\t{kind}\t{pins}\t{count}\t{first}\t{last}\n")

    failed = 0
    with open(os.path.join(args.out, "summary.tsv"), "w") as table:
        table.write("run\tverdict\tseconds\ttiming checks\tfirst failing check\n")
        for name, verdict, detail, seconds, _ in results:
            count = sum(value[0] for key, value in checks.items() if key[0] == name)
            table.write(f"{name}\t{verdict}\t{seconds:.1f}\t{count}\t{detail}\n")
            print(f"{name:32} {verdict:10} {seconds:6.1f} s  {detail}")
            failed += verdict != "pass"
    total = sum(result[3] for result in results)
    print(f"bench: {len(results) - failed} of {len(results)} runs pass in Poppy ({total:.0f} s of runs)")
    if failed:
        fail(f"{failed} runs without BENCH PASS, see {args.out}")
    print("bench: PASS")


if __name__ == "__main__":
    main()
