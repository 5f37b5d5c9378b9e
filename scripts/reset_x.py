#!/usr/bin/env python3
"""Four-state reset simulation of the RTL or a layout netlist"""

import argparse
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

import sim_netlist


def rtl_sources(design_path, out, patch):
    design = json.load(open(design_path))
    files = list(design["files"])
    if not patch:
        return files

    # Apply the patch to a copy of the RTL, never to the work tree
    copy = os.path.join(out, "source")
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        os.makedirs(os.path.join(copy, os.path.dirname(name)), exist_ok=True)
        shutil.copy(name, os.path.join(copy, name))
    result = subprocess.run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(patch)], capture_output=True,
                            text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        sys.exit(f"reset_x: {patch} does not apply: {result.stderr.strip()}")
    return [os.path.join(copy, name) for name in files]


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design description, to simulate the RTL")
    source.add_argument("--netlist", help="layout netlist to simulate")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--models", default="rtl/models", help="folder of the memories' models")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    log_path = os.path.join(args.out, "reset_x.log")
    if os.path.exists(log_path):
        os.remove(log_path)

    # Collect the sources of the design
    models = sorted(glob.glob(os.path.join(args.models, "*.sv")))
    if not models:
        sys.exit(f"reset_x: no memory models in {args.models}")
    options = []
    if args.design:
        files = models + rtl_sources(args.design, args.out, args.patch)
        if not any("module ICGx1_ASAP7_75t_R" in open(name).read() for name in models):
            files.insert(0, "tb/rq_tb_cells.sv")
        print(f"reset_x: RTL of {args.design}{', patched with ' + args.patch if args.patch else ''}")
    else:
        if args.patch:
            sys.exit("reset_x: a patch applies to the RTL only")
        if not os.path.exists(args.netlist):
            sys.exit(f"reset_x: no netlist {args.netlist}")
        used, dropped = sim_netlist.strip_netlist(args.netlist, os.path.join(args.out, "netlist.v"), "_delayed")
        sim_netlist.write_cells(sim_netlist.kit_folder(), used, os.path.join(args.out, "cells.v"), 0.05)
        files = [os.path.join(args.out, "cells.v")] + models
        files += ["tb/gate/rq_gate_macros.sv", os.path.join(args.out, "netlist.v")]
        options = ["-nospecify"]
        print(f"reset_x: netlist {args.netlist}, {len(used)} cell types, {dropped} fill and tap cells left out")
    files.append("tb/reset/rq_reset_x_tb.sv")
    with open(os.path.join(args.out, "files.f"), "w") as writer:
        writer.write("\n".join(files) + "\n")

    # Compile and run
    command = shlex.split(args.simulator) + ["-f", os.path.join(args.out, "files.f"), "--top", "rq_reset_x_tb",
                                             "--timescale", "1ns/1ps", "-I", "tb/gate"] + options
    if shutil.which(command[0]) is None:
        sys.exit(f"reset_x: no simulator '{command[0]}' on the path")
    print(f"reset_x: {' '.join(command)}")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("reset") or "reset x:" in line:
                print(line, end="", flush=True)
        status = process.wait()

    # Pass only on a clean exit with the bench's own verdict
    text = open(log_path).read()
    if status != 0 or not re.search(r"^reset x: PASS", text, re.M):
        print(f"reset_x: FAIL, simulator exit {status}, log {log_path}")
        if not re.search(r"^reset: \d+ cycles checked", text, re.M):
            print("".join(text.splitlines(keepends=True)[-15:]), end="")
        sys.exit(1)
    print("reset_x: PASS")


if __name__ == "__main__":
    main()
