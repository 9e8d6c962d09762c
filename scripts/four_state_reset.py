#!/usr/bin/env python3
"""Runs the design from an unknown state through both resets in four-state simulation, on the RTL and on netlists."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import ChainError, read_models, read_netlist, wrappers


def netlist_files(path, cells, models, out):
    """The netlist with the kit's cell models, wrappers for the flavours that these lack, and the project's models."""
    out.mkdir(parents=True, exist_ok=True)
    known, _ = read_models(cells + models)
    _, _, instances, _ = read_netlist(path)
    (out / "cells.v").write_text(wrappers({master for master, _, _ in instances}, known))
    return [*cells, *models, out / "cells.v", path]


def run(name, sources, args, lines):
    out = Path(args.out).resolve() / name
    out.mkdir(parents=True, exist_ok=True)
    files = [Path(source).resolve() for source in [*sources, args.testbench]]
    (out / "files.f").write_text("\n".join(map(str, files)) + "\n")
    command = [word.replace("{top}", "reset_x_tb").replace("{files}", str(out / "files.f"))
               for word in shlex.split(args.simulator)]
    command += [f"+cycles={args.cycles}", f"+reset_cycles={args.reset_cycles}"]
    start = time.time()
    result = subprocess.run(command, cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "simulation.log").write_text(result.stdout)
    seconds = time.time() - start

    said = re.findall(r"^reset_x: (.*)$", result.stdout, re.M)
    notes = ("in reset,", "both resets", "core outputs", "AXI outputs", "core ports", "checked at", "PASS", "FAIL")
    summary = [line for line in said if line.startswith(notes[2:6])]
    errors = [line for line in said if not line.startswith(notes)]
    passed = result.returncode == 0 and "PASS" in said and not errors
    lines.append(f"{name}: {'PASS' if passed else 'FAIL'} in {seconds:.0f} s (exit {result.returncode})")
    lines.append("  " + " ".join(command))
    lines += ["  " + line for line in summary]
    lines += ["  " + line for line in errors[:20]]
    if len(errors) > 20:
        lines.append(f"  and {len(errors) - 20} more")
    if not said:
        lines += ["  " + line for line in result.stdout.strip().splitlines()[-10:]]
    lines.append(f"  log {out / 'simulation.log'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL sources in order; none leaves the RTL out")
    parser.add_argument("--netlist", action="append", default=[], metavar="NAME=PATH", help="a netlist to simulate")
    parser.add_argument("--cells", nargs="*", default=[], help="the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="the project's macro and cell models")
    parser.add_argument("--testbench", default="tb/reset_x/reset_x_tb.sv")
    parser.add_argument("--simulator", required=True,
                        help="simulator command; {top} and {files} are replaced by the top and a file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=3000, help="clk cycles after the release, initialisation included")
    parser.add_argument("--reset-cycles", type=int, default=8)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    results = {}
    start = time.time()

    views = [("rtl", None)] if args.rtl else []
    views += [tuple(entry.partition("=")[::2]) for entry in args.netlist]
    if not views:
        lines.append("nothing to simulate: give --rtl or --netlist")
        results["none"] = False

    for name, netlist in views:
        try:
            if netlist is None:
                sources = [*args.rtl, *args.models]
            elif not Path(netlist).is_file():
                raise ChainError(f"netlist {netlist} not found")
            elif not args.cells:
                raise ChainError("no cell models given for the netlist")
            else:
                sources = netlist_files(netlist, args.cells, args.models, out.resolve() / name)
            missing = [source for source in [*sources, args.testbench] if not Path(source).is_file()]
            if missing:
                raise ChainError(f"missing {' '.join(map(str, missing))}")
        except (ChainError, OSError) as error:
            lines.append(f"{name}: FAIL, {error}")
            results[name] = False
            continue
        first = len(lines)
        results[name] = run(name, sources, args, lines)
        print(lines[first], flush=True)

    failed = [name for name, passed in results.items() if not passed]
    lines.append(f"run time {time.time() - start:.0f} s")
    lines.append(f"four-state reset: {'FAIL (' + ' '.join(failed) + ')' if failed else 'PASS'} "
                 f"on {' '.join(results)}")
    (out / "four_state.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
