#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

TOP = "queue_manager"
SCAN_OUTPUTS = ["scan_out"]
CLOCKS = ["clk", "axi_clk"]


def liberty_files():
    nldm = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("SIMPLE", "AO", "OA", "INVBUF"):
            files += sorted(glob.glob(f"{nldm}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz"))
        files.append(f"{nldm}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    files += [f"{nldm}/fakeram7_2048x39.lib", f"{nldm}/fakeregfile_128x64.lib"]
    return files


def rtl_files():
    if os.path.exists("design.json"):
        with open("design.json") as handle:
            return json.load(handle)["files"]
    others = sorted(set(glob.glob("rtl/*.sv")) - {"rtl/qm_pkg.sv"})
    return ["rtl/qm_pkg.sv"] + others


def without_ports(text, ports):
    # the scan outputs leave the port list and stay as inner wires
    header = re.search(r"module\s+" + TOP + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: no module {TOP} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"equiv: the netlist lacks one of the ports {ports}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s*(?:\[[^\]]*\])?\s*)" + port + r"\s*;", r"wire\1" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port}")
    return text


def job_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return str(value)
    if isinstance(value, list):
        return "[" + ", ".join(job_value(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{" + ", ".join(f"{key}: {job_value(item)}" for key, item in value.items()) + "}"
    return "'" + value + "'"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--stages", help="the stages folder of the synthesis run, as hints")
    parser.add_argument("--depth", default=os.environ.get("BYPASS_DEPTH", "64"))
    parser.add_argument("--threads", default=os.environ.get("THREADS", "4"))
    parser.add_argument("--wall", default="3600")
    parser.add_argument("--rtl", nargs="+", help="sources in place of those of design.json")
    args = parser.parse_args()

    # eqcheck refuses links on its paths and inputs in its own folder
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = liberty_files()

    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", TOP, "-G", f"BYPASS_DEPTH={args.depth}", "--ignore-assertions",
               "--threads", args.threads, "-o", reference, "--findings", os.path.join(inputs, "findings.txt")]
    for lib in libs:
        command += ["--lib", lib]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    subprocess.run(command + [os.path.abspath(name) for name in args.rtl or rtl_files()], check=True)

    with open(args.netlist) as handle:
        netlist = without_ports(handle.read(), SCAN_OUTPUTS)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)

    hints = []
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    job = {
        "input_paths": [["in/ref.v", "in/ref.v.boxes"], ["in/net.v", "in/ref.v.boxes"]],
        "verilog_design1_top": TOP,
        "verilog_design2_top": TOP,
        "liberty_files": libs,
        "mode": "replace",
        "golden_x": "free",
        "coarse_cells": True,
        "clock": CLOCKS,
        # two clocks, so glitches and crossings are left to timing and the crossing check
        "control_rule": "off",
        # scan is compared in functional mode
        "constants": {"scan_en": 0},
        # both domains start from their resets, held long enough for the synchronizers and the synchronous copies
        "reset": {"rst_n": 0, "axi_rst_n": 0},
        "reset_cycles": 8,
        "hints": hints,
        "threads": int(args.threads),
        "budget_wall_s": int(args.wall),
        "report_json": "report.json",
        "log_file": "eqcheck.log",
    }
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        for key, value in job.items():
            if isinstance(value, list) and value and isinstance(value[0], list):
                handle.write(f"{key}:\n" + "".join(f"  - {job_value(item)}\n" for item in value))
            else:
                handle.write(f"{key}: {job_value(value)}\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    # only 0 passes: 2 is no answer, which can hide a real fault
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
