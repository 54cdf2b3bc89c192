#!/usr/bin/env python3
# usage: load_rates.py SRC_DIR OUT_DIR [--design JSON] [--plusargs ARGS] [--define NAME[=VALUE]]

import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
MONITOR = os.path.join(HERE, "load_monitor.sv")

# Same Verilator settings as the sign-off bench, so that the run matches its activity run
VERILATOR_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
]
THREADS = 4


def fail(message):
    print(f"load_rates: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
    with open(log_path) as log:
        return result.returncode, log.read()


def file_list(src_dir, design):
    bench = design["bench"]
    paths = design["files"] + bench["files"] + bench.get("inc", [])
    common = os.path.commonpath([os.path.dirname(path) for path in paths])
    def moved(path):
        return os.path.join(src_dir, os.path.relpath(path, common))

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    models = [os.path.join(sram, f"{macro}.v") for macro in design.get("macros", [])]
    models += [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
               os.path.join(cells, "sg13g2_stdcell.v"),
               os.path.join(cells, "sg13g2_udp.v")]

    files = [moved(path) for path in design["files"] + bench["files"]] + models + [MONITOR]
    includes = [moved(path) for path in bench.get("inc", [])]
    for path in files + includes:
        if not os.path.exists(path):
            fail(f"missing input {path}")
    return files, includes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("src_dir")
    parser.add_argument("out_dir")
    parser.add_argument("--design", default=os.path.join(ROOT, "eco", "design131.json"))
    parser.add_argument("--plusargs")
    parser.add_argument("--define", action="append", default=[])
    args = parser.parse_args()

    src_dir = os.path.abspath(args.src_dir)
    out_dir = os.path.abspath(args.out_dir)
    work = os.path.join(out_dir, "monitor")
    os.makedirs(work, exist_ok=True)

    with open(args.design) as handle:
        design = json.load(handle)
    files, includes = file_list(src_dir, design)
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Release 3.1 clocks the seek table's sets through their own gates
    defines = list(args.define)
    rtl_text = "".join(open(path).read() for path in files if path.startswith(os.path.join(src_dir, "")))
    if "u_shadow_gate" in rtl_text and not any(define.startswith("LOAD_TABLE_GATES") for define in defines):
        defines.append("LOAD_TABLE_GATES")

    top = design["bench"]["top"]
    options = VERILATOR_OPTIONS + [f"-I{path}" for path in includes] + [f"+define+{define}" for define in defines]
    options += ["--top-module", top, "-f", os.path.join(work, "files.f")]

    # monitor widths
    # Width warnings are switched back on here so that a group vector narrower or wider than
    # its registers is caught. Only lines that name the monitor count.
    status, text = run(["verilator", "--lint-only"] + options + ["-Wwarn-WIDTH"], os.path.join(work, "lint.log"))
    monitor_lines = [line for line in text.splitlines()
                     if line.startswith("%") and "load_monitor.sv" in line]
    if status != 0 or monitor_lines:
        for line in monitor_lines[:10]:
            print(line, file=sys.stderr)
        fail(f"the monitor does not elaborate cleanly (see {work}/lint.log)")

    # build
    status, _ = run(["verilator", "--binary", "-j", str(THREADS), "--Mdir", os.path.join(work, "obj"),
                     "-o", "bench", "--MAKEFLAGS", "OPT_FAST=-O1", "--MAKEFLAGS", "OPT_GLOBAL=-O1"] + options,
                    os.path.join(work, "build.log"))
    if status != 0:
        fail(f"build failed (see {work}/build.log)")

    # run
    plusargs = (args.plusargs or design["bench"]["plusargs"][0]).split()
    status, text = run([os.path.join(work, "obj", "bench"), "+verilator+seed+1"] + plusargs,
                       os.path.join(work, "run.log"), cwd=work)
    if status != 0:
        fail(f"simulation exited with {status} (see {work}/run.log)")
    if "BENCH PASS" not in text:
        fail(f"the testbench did not pass (see {work}/run.log)")
    failures = [line for line in text.splitlines() if line.startswith("LOAD FAIL")]
    if failures:
        for line in failures[:10]:
            print(line, file=sys.stderr)
        fail(f"{len(failures)} monitor checks failed (see {work}/run.log)")

    groups = []
    gates = []
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LOAD"]:
            name, clock, width, cycles, changes, loads = words[1], words[2], *map(int, words[3:7])
            condition = " ".join(words[7:])
            groups.append((name, clock, width, cycles, changes, loads, condition))
        elif words[:1] == ["GATE"]:
            gates.append((words[1], int(words[2]), int(words[3])))
    if not groups:
        fail(f"the monitor printed no counts (see {work}/run.log)")

    with open(os.path.join(out_dir, "load_rates.tsv"), "w") as handle:
        handle.write("group\tclock\tbits\tcycles\tchange_cycles\tload_rate\tcondition\tcondition_cycles\tcondition_rate\n")
        for name, clock, width, cycles, changes, loads, condition in groups:
            has_condition = condition != "-"
            handle.write("\t".join([name, clock, str(width), str(cycles), str(changes),
                                    f"{changes / max(cycles - 1, 1):.6g}",
                                    condition if has_condition else "",
                                    str(loads) if has_condition else "",
                                    f"{loads / cycles:.6g}" if has_condition else ""]) + "\n")

    with open(os.path.join(out_dir, "gate_enables_rtl.tsv"), "w") as handle:
        handle.write("gate\tcycles\tenabled_cycles\tenable_rate\n")
        for name, cycles, enabled in gates:
            handle.write(f"{name}\t{cycles}\t{enabled}\t{enabled / cycles:.6g}\n")

    with open(os.path.join(out_dir, "load_rates_source.txt"), "w") as handle:
        handle.write(f"RTL {src_dir}, {' '.join(plusargs)}\n")

    print(f"load_rates: {len(groups)} groups and {len(gates)} gates measured on {src_dir} "
          f"({' '.join(plusargs)}), tables in {out_dir}")


if __name__ == "__main__":
    main()
