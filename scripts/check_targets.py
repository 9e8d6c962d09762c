#!/usr/bin/env python3
"""Holds a built design to the specification's targets that the sign-off command does not measure."""

import argparse
import functools
import os
import re
import sys

START_UTILIZATION = 56.0
# rounding the outline to whole rows and sites moves the figure by less than 0.01 point, so a
# wider gap means that the outline no longer comes from this netlist
UTILIZATION_TOLERANCE = 0.1
SLVT_SHARE = 32.0
PLANNED_CELLS = 50000
# the specification gives no tolerance for "about 50,000"
CELL_TOLERANCE = 10.0
RESPONSE_CYCLES = 4
ANSWER_CYCLES = 7

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
CELL_LEFS = {"LVT": "asap7sc7p5t_28_L_1x_220121a.lef", "RVT": "asap7sc7p5t_28_R_1x_220121a.lef",
             "SLVT": "asap7sc7p5t_28_SL_1x_220121a.lef"}
MACRO_LEFS = ["fakeram7_2048x39.lef", "fakeregfile_128x64.lef"]
DESIGN = "queue_manager"


class Unreadable(Exception):
    pass


def read_views(folder):
    """Area, class and flavour of every cell and macro, and the size of each site."""
    masters = {}
    sites = {}
    for flavour, name in list(CELL_LEFS.items()) + [(None, name) for name in MACRO_LEFS]:
        path = os.path.join(folder, name)
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error.strerror}")
        site = re.search(r"^SITE (\S+)\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)
        if site:
            sites[site.group(1)] = (float(site.group(2)), float(site.group(3)))
        found = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
        if not found:
            raise Unreadable(f"LEF {path} defines no cell")
        for master, body in found:
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z]+(?: [A-Z]+)?)\s*;", body)
            if not size or not kind:
                raise Unreadable(f"LEF {path}: {master} has no size or class")
            pins = dict(re.findall(r"^\s*PIN (\S+)\n\s*DIRECTION (\w+)", body, re.M))
            masters[master] = {"area": float(size.group(1)) * float(size.group(2)), "class": kind.group(1),
                               "flavour": flavour, "pins": pins}
    return {"masters": masters, "sites": sites}


@functools.lru_cache(maxsize=None)
def read_def(path):
    """Die, rows, and the name, master and placement of every component."""
    try:
        with open(path) as lines:
            return parse_def(path, lines)
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error.strerror}")
    except ValueError as error:
        raise Unreadable(f"DEF {path}: {error}")


def parse_def(path, lines):
    scale = die = None
    rows = []
    components = []
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = tuple(int(value) for value in re.findall(r"-?\d+", line))
        elif line.startswith("ROW "):
            match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", line)
            if not match:
                raise Unreadable(f"DEF {path}: row not understood: {line.strip()}")
            rows.append((match.group(1), *map(int, match.groups()[1:])))
        elif line.startswith("COMPONENTS"):
            declared = int(line.split()[1])
            statement = ""
            for line in lines:
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    raise Unreadable(f"DEF {path}: component not understood: {' '.join(words)}")
                where = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                placement = (int(where.group(1)), int(where.group(2)), where.group(3)) if where else None
                components.append((words[1], words[2], placement))
            else:
                raise Unreadable(f"DEF {path}: COMPONENTS has no end")
            if len(components) != declared:
                raise Unreadable(f"DEF {path}: {len(components)} components where {declared} are declared")
            break
    if scale is None or die is None or len(die) != 4 or not rows or not components:
        raise Unreadable(f"DEF {path}: no units, die area, rows or components")
    return {"scale": scale, "die": die, "rows": rows, "components": components}


def core_of(design, views):
    """The rows' extent, in microns."""
    sites = views["sites"]
    unknown = sorted({site for site, *_ in design["rows"] if site not in sites})
    if unknown:
        raise Unreadable(f"no LEF view of the site {unknown[0]}")
    scale = design["scale"]
    x0 = min(x for _, x, _, _, _ in design["rows"]) / scale
    y0 = min(y for _, _, y, _, _ in design["rows"]) / scale
    x1 = max(x / scale + count * step / scale for _, x, _, count, step in design["rows"])
    y1 = max(y / scale + sites[site][1] for site, _, y, _, _ in design["rows"])
    return round(x0, 4), round(y0, 4), round(x1, 4), round(y1, 4)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spares(path):
    """{instance: (master, group)} of a spare list."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"spare list {path}: {error.strerror}")
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or "group" not in lines[0].split("\t"):
        raise Unreadable(f"spare list {path} has no header of instance, cell and group")
    group = lines[0].split("\t").index("group")
    spares = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) <= group:
            raise Unreadable(f"spare list {path}: row not understood: {line}")
        spares[fields[0]] = (fields[1], fields[group])
    return spares


def area_um2(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def census(design, views, spares=frozenset()):
    """Counts and areas by kind: macros, logic (tie cells included), spare cells, physical-only cells."""
    masters = views["masters"]
    unknown = sorted({master for _, master, _ in design["components"] if master not in masters})
    if unknown:
        raise Unreadable(f"no LEF view of {len(unknown)} masters: {', '.join(unknown[:4])}")
    count = {"macro": 0, "logic": 0, "spare": 0, "physical": 0, "slvt": 0, "unplaced": 0}
    area = {"macro": 0.0, "logic": 0.0, "spare": 0.0, "physical": 0.0}
    for name, master, placement in design["components"]:
        view = masters[master]
        placed = placement is not None
        if view["class"] == "BLOCK":
            kind = "macro"
        elif view["class"] in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"):
            kind = "physical"
        elif spares and unescape(name) in spares:
            kind = "spare"
        else:
            kind = "logic"
            count["slvt"] += view["flavour"] == "SLVT"
        count[kind] += 1
        area[kind] += view["area"]
        count["unplaced"] += not placed
    return count, area


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, figure, limit):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {figure}; limit {limit}")
        self.failed += not ok

    def unreadable(self, name, reason):
        print(f"FAIL  {name}: can't be checked, {reason}")
        self.failed += 1


def check_start(report, args, views):
    design = read_def(args.floorplan)
    count, area = census(design, views)
    core = area_um2(core_of(design, views))
    utilization = 100 * (area["logic"] + area["macro"]) / core
    report.check("starting utilization", abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f} % ({area['logic']:.1f} um2 in {count['logic']:,} cells and "
                 f"{area['macro']:.1f} um2 in {count['macro']} macros, over {core:.1f} um2 of core)",
                 f"{START_UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE} %")


def check_routed(report, args, views):
    start = read_def(args.floorplan)
    design = read_def(args.final)
    count, area = census(design, views)
    outline = core_of(design, views)
    utilization = 100 * (area["logic"] + area["macro"]) / area_um2(outline)
    same = outline == core_of(start, views) and \
        [value / design["scale"] for value in design["die"]] == [value / start["scale"] for value in start["die"]]
    report.check("routed utilization", same and count["unplaced"] == 0,
                 f"{utilization:.2f} % ({area['logic']:.1f} um2 in {count['logic']:,} cells, buffers"
                 f"{', clock tree and spare cells' if args.spares else ' and clock tree'} included, and "
                 f"{area['macro']:.1f} um2 in {count['macro']} macros; fill, decap and tap cells left out), "
                 f"{'the' if same else 'not the'} floorplan's die and core, {count['unplaced']} cells unplaced",
                 "the floorplan's die and core, every cell placed")


def check_slvt(report, args, views):
    spares = read_spares(args.spares) if args.spares else {}
    count, _ = census(read_def(args.final), views, spares)
    if count["logic"] == 0:
        raise Unreadable(f"DEF {args.final} has no logic cells")
    share = 100 * count["slvt"] / count["logic"]
    report.check("SLVT share", share <= SLVT_SHARE,
                 f"{share:.1f} % ({count['slvt']:,} of {count['logic']:,} logic cells; "
                 f"{'spare, ' if spares else ''}fill, decap and tap cells left out)", f"at most {SLVT_SHARE:.0f} %")


def check_spares(report, args, design):
    spares = read_spares(args.spares)
    masters = {unescape(name): master for name, master, _ in design["components"]}
    missing = sorted(name for name in spares if name not in masters)
    other = sorted(name for name in spares if name in masters and masters[name] != spares[name][0])
    figure = (f"{len(spares)} in {len({group for _, group in spares.values()})} groups, counted apart from the "
              f"function's cells")
    if missing:
        figure += f", {len(missing)} missing from the final DEF ({', '.join(missing[:3])})"
    if other:
        figure += f", {len(other)} with another master there ({', '.join(other[:3])})"
    report.check("spare cells", not missing and not other, figure, "every listed cell in the final DEF with its master")
    return spares


def check_cells(report, args, views):
    design = read_def(args.final)
    spares = check_spares(report, args, design) if args.spares else {}
    count, _ = census(design, views, spares)
    deviation = 100 * (count["logic"] - PLANNED_CELLS) / PLANNED_CELLS
    report.check("placed cells", abs(deviation) <= CELL_TOLERANCE and count["unplaced"] == 0,
                 f"{count['logic']:,} logic cells, {deviation:+.1f} % against {PLANNED_CELLS:,} (macros, "
                 f"{'spare, ' if spares else ''}fill and tap cells left out), {count['unplaced']} cells unplaced",
                 f"{PLANNED_CELLS:,} +/- {CELL_TOLERANCE:.0f} %, since the specification gives no tolerance")


def check_latency(report, args, views):
    try:
        text = open(args.latency_log).read()
    except OSError as error:
        raise Unreadable(f"bench log {args.latency_log}: {error.strerror}")
    match = re.search(r"^latency: response at most (\d+) cycles, answer at most (\d+) cycles$", text, re.M)
    if not match:
        raise Unreadable(f"bench log {args.latency_log} has no latency line")
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise Unreadable(f"bench log {args.latency_log} is not of a run that passed")
    response, answer = int(match.group(1)), int(match.group(2))
    report.check("enqueue latency", response <= RESPONSE_CYCLES, f"address in at most {response} cycles",
                 f"{RESPONSE_CYCLES} cycles")
    report.check("dequeue latency", answer <= ANSWER_CYCLES, f"descriptor in at most {answer} cycles",
                 f"{ANSWER_CYCLES} cycles")


CHECKS = {"start": check_start, "routed": check_routed, "slvt": check_slvt, "cells": check_cells,
          "latency": check_latency}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checks", nargs="*", metavar="CHECK", help=f"some of {', '.join(CHECKS)}; default all")
    parser.add_argument("--build", default="build", help="the build folder, for the default inputs")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage")
    parser.add_argument("--final", help="DEF of the routed design")
    parser.add_argument("--latency-log", help="log of the bench's latency run")
    parser.add_argument("--lef-dir", default=PLATFORM_LEF, help="the kit's LEF folder")
    parser.add_argument("--spares", help="spare list of the final DEF, whose cells are counted apart")
    args = parser.parse_args()
    for name in args.checks:
        if name not in CHECKS:
            parser.error(f"no check {name}; the checks are {', '.join(CHECKS)}")
    args.floorplan = args.floorplan or os.path.join(args.build, "floorplan", f"{DESIGN}.def")
    args.final = args.final or os.path.join(args.build, "final", f"{DESIGN}.def")
    args.latency_log = args.latency_log or os.path.join(args.build, "signoff", "bench", "run.test=latency.log")

    report = Report()
    try:
        views = read_views(args.lef_dir)
    except Unreadable as error:
        report.unreadable("cell views", error)
        views = None
    for name in args.checks or CHECKS:
        try:
            if views is None and name != "latency":
                raise Unreadable("no cell views")
            CHECKS[name](report, args, views)
        except Unreadable as error:
            report.unreadable(name, error)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
