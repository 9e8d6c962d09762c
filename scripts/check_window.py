#!/usr/bin/env python3
"""Fails when the measured window for axi_clk is narrower than the one that the integration notes give the top."""

import argparse
import re
import sys

CAPTION = "Window for ``axi_clk`` at the pins"


class Unreadable(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def promised(notes_path, release):
    """Lead and lag in ps from the notes' list-table of windows, by release."""
    text = read(notes_path)
    start = text.find(f".. list-table:: {CAPTION}")
    if start < 0:
        raise Unreadable(f"{notes_path} has no table '{CAPTION}'")
    table = []
    for line in text[start:].splitlines()[1:]:
        if line.strip() and not line.startswith(" "):
            break
        row = re.match(r"^   \* - (.*)$", line)
        cell = re.match(r"^     - (.*)$", line)
        if row:
            table.append([row.group(1).strip()])
        elif cell and table:
            table[-1].append(cell.group(1).strip())
    if not table or table[0][:3] != ["release", "lead, ps", "lag, ps"]:
        raise Unreadable(f"the table '{CAPTION}' in {notes_path} has no header release, lead, ps, lag, ps")
    for row in table[1:]:
        if len(row) != 3:
            raise Unreadable(f"the table '{CAPTION}' has a row of {len(row)} cells: {row}")
        if row[0] == release:
            try:
                return float(row[1]), float(row[2])
            except ValueError:
                raise Unreadable(f"the row of release {release} in '{CAPTION}' is not two numbers: {row[1:]}")
    raise Unreadable(f"the table '{CAPTION}' in {notes_path} has no row for release {release}")


def measured(summary_path):
    text = read(summary_path)
    found = re.findall(r"^at every corner above, axi_clk may lead clk at the pins by\s+(\S+) and lag it by (\S+)\s*$",
                       text, re.M)
    if len(found) != 1:
        raise Unreadable(f"{summary_path} holds {len(found)} window lines, not 1")
    corners = re.search(r"^figure\s+(.*)$", text, re.M)
    if not corners or corners.group(1).split() != ["SS", "TT", "FF"]:
        raise Unreadable(f"{summary_path} does not hold the three corners SS, TT and FF")
    try:
        return float(found[0][0]), float(found[0][1])
    except ValueError:
        raise Unreadable(f"{summary_path}: the window is not measured at every corner ({found[0][0]}, {found[0][1]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="summary.txt of make clocks")
    parser.add_argument("--notes", required=True, help="the integration notes")
    parser.add_argument("--release", required=True)
    args = parser.parse_args()
    try:
        lead, lag = promised(args.notes, args.release)
        pin_lead, pin_lag = measured(args.summary)
    except Unreadable as error:
        print(f"FAIL  axi_clk window: can't be checked, {error}")
        sys.exit(1)
    ok = pin_lead >= lead and pin_lag >= lag
    print(f"{'PASS' if ok else 'FAIL'}  axi_clk window of release {args.release}: lead {pin_lead:.1f} ps and lag "
          f"{pin_lag:.1f} ps measured; the integration notes give the top {lead:.0f} and {lag:.0f}")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
