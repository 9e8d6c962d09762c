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
    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"eco design: {len(design['files'])} sources and {len(design['bench']['files'])} bench files "
          f"under {args.prefix}, {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
