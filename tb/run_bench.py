#!/usr/bin/env python3
# Testbench runner

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys
import time


def bench_sources(design):
    bench = design["bench"]
    sources = list(design["files"])

    # Add the macro models, and the clock gate model unless the RTL models have one
    models = sorted(glob.glob("rtl/models/*.sv"))
    sources += models
    if not any("module ICGx1_ASAP7_75t_R" in open(name).read() for name in models):
        sources.append("tb/rq_tb_cells.sv")
    sources += bench["files"]
    return sources


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(output, code):
    lines = [line for line in output.splitlines() if line.strip()]
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if code != 0 or not bench_lines or bench_lines[-1] != "BENCH PASS" or "BENCH FAIL" in bench_lines:
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Build the testbench and run each of its runs")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--simulator", help="simulator command; Verilator builds the bench when absent")
    parser.add_argument("--only", default="", help="run only the runs whose name contains this text")
    parser.add_argument("--threads", default="3")
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    timescale = bench.get("timescale", "1ns/1ps")
    includes = [f"-I{folder}" for folder in bench.get("inc", [])]
    defines = [f"+define+{name}" for name in design.get("defines") or []]
    defines += [f"+define+{name}" for name in bench.get("defines") or []]
    os.makedirs(args.build, exist_ok=True)
    files_list = os.path.join(args.build, "files.f")
    with open(files_list, "w") as handle:
        handle.write("\n".join(bench_sources(design)) + "\n")

    # Build once with Verilator
    if not args.simulator:
        binary = os.path.join(args.build, "obj_dir", bench["top"])
        command = ["verilator", "--binary", "--timing", "--timescale", timescale, "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-j", args.threads, "--Mdir", os.path.join(args.build, "obj_dir"), "--top-module", bench["top"],
                   "-o", bench["top"], "-f", files_list] + includes + defines
        print(f"bench: building {bench['top']} with Verilator", flush=True)
        started = time.time()
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(args.build, "build.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0:
            print(result.stdout[-3000:] + result.stderr[-3000:])
            sys.exit(f"bench: build failed, log in {args.build}/build.log")
        print(f"bench: built in {time.time() - started:.1f} s", flush=True)

    # Run each plusargs entry from the project root
    failed = []
    count = 0
    total = 0.0
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        if args.only and args.only not in name:
            continue
        count += 1
        words = shlex.split(plusargs) + [f"+period_ns={period}"]
        if args.simulator:
            command = shlex.split(args.simulator) + ["-f", files_list, "--timescale", timescale, "--top", bench["top"]] + includes + defines + words
        else:
            command = [binary] + words
        started = time.time()
        result = subprocess.run(command, capture_output=True, text=True)
        seconds = time.time() - started
        total += seconds
        log = os.path.join(args.build, name.replace("/", "_") + ".log")
        with open(log, "w") as handle:
            handle.write(result.stdout + result.stderr)
        passed = judge(result.stdout, result.returncode)
        print(f"bench: {name:60s} {'pass' if passed else 'FAIL'} {seconds:6.2f} s", flush=True)
        if not passed:
            failed.append(name)
            for line in result.stdout.splitlines():
                if line.startswith("ERROR"):
                    print(f"    {line}")
    print(f"bench: {total:.1f} s of runs")
    print(f"bench: {count - len(failed)} passed, {len(failed)} failed")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
