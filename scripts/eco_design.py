#!/usr/bin/env python3
"""Points the design description of a patched copy of the sources at that copy."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the patched copy")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", type=float, help="clk period of a grade, which the bench runs take too")
    parser.add_argument("--sdc", help="the grade's functional constraints")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    # sources and bench files that the copy holds move to it; the rest stay where they are
    def moved(path):
        copied = os.path.join(args.prefix, path)
        if path.startswith(("rtl/", "tb/")):
            if not os.path.isfile(copied):
                sys.exit(f"eco design: {copied} is missing")
            return copied
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    # a grade runs every bench run at its own period; axi_clk stays clk divided by two
    if args.period_ns is not None:
        for clock in design["clocks"]:
            ratio = 2 if clock["port"] == "axi_clk" else 1
            clock["period_ns"] = clock["target_ns"] = round(ratio * args.period_ns, 6)
        design["bench"]["plusargs"] = [f"{run} +period_ns={args.period_ns:g}" for run in design["bench"]["plusargs"]]
    if args.sdc is not None:
        design["flow"]["sdc"] = [args.sdc]

    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"eco design: {len(design['files'])} sources and {len(design['bench']['files'])} bench files "
          f"under {args.prefix}, {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
