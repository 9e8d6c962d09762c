#!/usr/bin/env python3
"""Flow's last slack against the sign-off's, endpoint by endpoint, as RST tables."""
import argparse
import csv
import os
import sys

SIDES = {"setup": ("max", "SS"), "hold": ("min", "FF")}


def signoff_slacks(path, delay):
    slacks = {}
    with open(path) as table:
        for row in csv.reader(table, delimiter="\t"):
            if row and row[0] == "slack" and row[1] == delay:
                if len(row) < 6:
                    raise SystemExit(f"{path}: short slack line {row}")
                endpoint = row[5]
                slack = float(row[4]) * 1000.0
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        raise SystemExit(f"{path}: no {delay} slack lines")
    return slacks


def flow_slacks(path, side):
    slacks = {}
    with open(path) as table:
        rows = csv.DictReader(table, delimiter="\t")
        for row in rows:
            if row["side"] == side:
                slack = float(row["slack_ps"])
                slacks[row["endpoint"]] = min(slack, slacks.get(row["endpoint"], slack))
    if not slacks:
        raise SystemExit(f"{path}: no {side} lines")
    return slacks


def table(mode, side, flow, signoff, count):
    worst_flow = sorted(flow, key=flow.get)[:count]
    worst_signoff = sorted(signoff, key=signoff.get)[:count]
    rows = []
    for endpoint in dict.fromkeys(worst_signoff + worst_flow):
        if endpoint not in signoff:
            raise SystemExit(f"{mode} {side}: {endpoint} has no sign-off slack")
        ours = flow.get(endpoint)
        if ours is None and signoff[endpoint] <= max(flow.values()):
            raise SystemExit(f"{mode} {side}: {endpoint} is missing from the flow's list")
        rows.append((endpoint, ours, signoff[endpoint]))
    rows.sort(key=lambda row: row[2])
    lines = [f"{mode}, {side} at {SIDES[side][1]}", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - endpoint", "     - flow (ps)", "     - sign-off (ps)", "     - difference (ps)"]
    for endpoint, ours, theirs in rows:
        flow_text = "beyond the flow's list" if ours is None else f"{ours:.1f}"
        difference = "" if ours is None else f"{ours - theirs:+.1f}"
        lines += [f"   * - ``{endpoint}``", f"     - {flow_text}", f"     - {theirs:.1f}", f"     - {difference}"]
    worst = max((abs(ours - theirs) for _, ours, theirs in rows if ours is not None), default=None)
    return "\n".join(lines) + "\n", worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    out = []
    for mode in args.modes:
        for side, (delay, corner) in SIDES.items():
            flow = flow_slacks(os.path.join(args.build, "timing", mode, f"{corner}.tsv"), side)
            signoff = signoff_slacks(os.path.join(args.build, "signoff", "timing", mode, corner, "sta.tsv"), delay)
            text, worst = table(mode, side, flow, signoff, args.count)
            out.append(text)
            print(f"{mode} {side}: worst difference {worst:.1f} ps", file=sys.stderr)
    print("\n".join(out))


if __name__ == "__main__":
    main()
