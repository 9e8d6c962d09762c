#!/usr/bin/env python3
"""Holds the floorplan and the placed design to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.56
ASPECT = 1.4
CHAINS = 16
HALO = 1.0
CHANNEL = (12.0, 16.0)
EDGES = [("enq_", "west"), ("deq_", "east"), ("free_", "south"), ("axi_", "north"), ("scan_", "north"),
         ("clk", "north"), ("rst_n", "north")]
RAM = "fakeram7_2048x39"
RECORD = "fakeregfile_128x64"


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin_body)]
                pins[pin] = (direction.group(1) if direction else "INOUT", rects)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body).group(1)
            masters[name] = {"size": (width, height), "class": kind, "pins": pins}
    return masters


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x0, y0 = float(x) / scale, float(y) / scale
        rows.append((x0, y0, x0 + int(count) * float(step) / scale, y0 + 0.27))

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()] if match else []

    components = {}
    for entry in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(?:.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\w+))?", entry, re.S)
        name, master, x, y, orient = match.groups()
        place = (float(x) / scale, float(y) / scale, orient) if x is not None else None
        components[name.replace("\\", "")] = (master, place)
    pins = {}
    for entry in section("PINS"):
        name = re.match(r"- (\S+)", entry).group(1)
        if re.search(r"USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", entry)
        pins[name] = (layer.group(1) if layer else None,
                      (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None)
    blockages = []
    for entry in section("BLOCKAGES"):
        rect = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        if rect and "PLACEMENT" in entry:
            blockages.append(("SOFT" in entry, tuple(float(v) / scale for v in rect.groups())))
    nets = {}
    for entry in section("NETS"):
        name = re.match(r"- (\S+)", entry).group(1)
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def listed(items):
    return f": {', '.join(map(str, items[:3]))}" if items else ""


def overlap(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def macro_boxes(design, masters):
    boxes = {}
    for name, (master, place) in design["components"].items():
        if masters.get(master, {}).get("class") == "BLOCK":
            width, height = masters[master]["size"]
            x, y, orient = place if place else (None, None, None)
            boxes[name] = (master, orient, None if x is None else (x, y, x + width, y + height))
    return boxes


def pin_band(masters, master, orient, box, prefix):
    """Lowest and highest y of a macro's pins that start with prefix, as placed."""
    height = masters[master]["size"][1]
    ys = [rect[1 + side] for pin, (_, rects) in masters[master]["pins"].items() if pin.startswith(prefix)
          for rect in rects[:1] for side in (0, 2)]
    if orient in ("FS", "S"):
        ys = [height - y for y in ys]
    return box[1] + min(ys), box[1] + max(ys)


def indices(name):
    return [int(index) for index in re.findall(r"\[(\d+)\]", name)]


def check_outline(report, design, masters):
    rows = design["rows"]
    if not rows:
        report.check(False, "outline: the floorplan has no rows")
        return None
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    width, height = core[2] - core[0], core[3] - core[1]
    die_width, die_height = design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]
    report.check(abs(die_width / die_height - ASPECT) <= 0.005,
                 f"outline: die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.4f} "
                 f"(target {ASPECT})")
    area = 0.0
    cells = 0
    unknown = sorted({master for master, _ in design["components"].values() if master not in masters})
    report.check(not unknown, f"outline: every cell has a LEF view{listed(unknown)}")
    for master, _ in design["components"].values():
        kind = masters.get(master, {}).get("class", "CORE WELLTAP")
        if kind == "CORE WELLTAP":
            continue
        area += masters[master]["size"][0] * masters[master]["size"][1]
        cells += kind != "BLOCK"
    utilization = area / (width * height)
    report.check(cells > 0 and abs(utilization - UTILIZATION) <= 0.01,
                 f"outline: starting utilization {100 * utilization:.1f} % of {cells} cells and the macros "
                 f"(target {100 * UTILIZATION:.0f} %)")
    return core


def check_macros(report, design, masters, core):
    boxes = macro_boxes(design, masters)
    count = {RAM: 0, RECORD: 0}
    for master, _, _ in boxes.values():
        count[master] = count.get(master, 0) + 1
    report.check(count[RAM] == 8 and count[RECORD] == 11,
                 f"macros: {count[RAM]} next-pointer and {count[RECORD]} record macros (8 and 11)")
    unplaced = [name for name, (_, _, box) in boxes.items() if box is None]
    report.check(not unplaced, f"macros: all placed{listed(unplaced)}")
    placed = {name: value for name, value in boxes.items() if value[2] is not None}
    names = sorted(placed)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(placed[a][2], placed[b][2])]
    report.check(not clashes, f"macros: no overlaps{listed(clashes)}")

    # the pin edge of every macro faces free core area, not another macro
    facing = []
    for name, (master, orient, box) in placed.items():
        if orient not in ("N", "FS", "FN", "S"):
            facing.append(f"{name} turned {orient}")
            continue
        east = orient in ("FN", "S")
        front = (box[2], box[1], box[2] + 5.0, box[3]) if east else (box[0] - 5.0, box[1], box[0], box[3])
        blocked = [other for other, (_, _, other_box) in placed.items() if other != name and overlap(front, other_box)]
        if blocked or core is None or front[0] < core[0] or front[2] > core[2]:
            facing.append(f"{name} ({orient}) faces {blocked[0] if blocked else 'the core edge'}")
    report.check(not facing, f"macros: pins face logic{listed(facing)}")

    # banks in one row, west to east, the two macros of a bank facing each other across a channel
    rams = {tuple(indices(name)[:2]): (name, orient, box) for name, (master, orient, box) in placed.items()
            if master == RAM}
    pairs = []
    for bank in range(4):
        west, east = rams.get((bank, 0)), rams.get((bank, 1))
        if west is None or east is None:
            pairs.append(f"bank {bank} incomplete")
            continue
        channel = east[2][0] - west[2][2]
        if west[1] not in ("FN", "S") or east[1] not in ("N", "FS") or not CHANNEL[0] <= channel <= CHANNEL[1] \
                or west[2][1] != east[2][1]:
            pairs.append(f"bank {bank}: {west[1]}/{east[1]}, channel {channel:.1f} um")
    report.check(not pairs, f"macros: each bank's macros face each other across a 14 um channel{listed(pairs)}")
    order = [rams[(bank, 0)][2][0] for bank in range(4) if (bank, 0) in rams]
    report.check(order == sorted(order) and len({box[1] for _, _, box in rams.values()}) == 1,
                 "macros: banks 0 to 3 from west to east in one row")

    # records: tails and count at the west, heads and the dequeue counts between banks 1 and 2,
    # head read data level with the banks' address pins
    if len(order) == 4:
        west_edge, centre = order[0], (rams[(1, 1)][2][2], rams[(2, 0)][2][0])
        misplaced = []
        for name, (master, orient, box) in placed.items():
            if master != RECORD:
                continue
            if "tail" in name or "enq_count" in name:
                if box[2] > west_edge + 1e-3:
                    misplaced.append(name)
            elif not (centre[0] - 1e-3 <= box[0] and box[2] <= centre[1] + 1e-3):
                misplaced.append(name)
        report.check(not misplaced, f"macros: records beside their pipelines{listed(misplaced)}")
        address = pin_band(masters, RAM, rams[(3, 0)][1], rams[(3, 0)][2], "addr_in")
        far = [name for name, (master, orient, box) in placed.items() if "head" in name and master == RECORD
               and abs(sum(pin_band(masters, RECORD, orient, box, "rdata_out")) / 2 - sum(address) / 2) > 20.0]
        report.check(not far, f"macros: head read data within 20 um of the banks' address pins "
                     f"({address[0]:.0f} to {address[1]:.0f} um){listed(far)}")
    return placed


def check_keepouts(report, design, placed):
    close = [name for name, (_, _, box) in placed.items()
             if any(overlap(row, (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO))
                    for row in design["rows"])]
    report.check(not close, f"keep-outs: no row within {HALO} um of a macro{listed(close)}")
    bare = []
    for name, (_, orient, box) in placed.items():
        edge = box[2] if orient in ("FN", "S") else box[0]
        if not any(soft and min(abs(rect[0] - edge), abs(rect[2] - edge)) <= HALO + 0.2
                   and rect[1] <= box[1] + 0.01 and rect[3] >= box[3] - 0.01 for soft, rect in design["blockages"]):
            bare.append(name)
    report.check(not bare, f"keep-outs: room for hold cells in front of every pin edge{listed(bare)}")


def check_pins(report, design):
    die = design["die"]
    wrong = []
    for name, (layer, place) in design["pins"].items():
        expected = next((edge for prefix, edge in EDGES if name.startswith(prefix)), None)
        if place is None or layer is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = place
        side = "west" if x - die[0] < 1 else "east" if die[2] - x < 1 else "south" if y - die[1] < 1 \
            else "north" if die[3] - y < 1 else "inside"
        if side != expected or int(layer[1:]) > 7:
            wrong.append(f"{name} {side} on {layer}")
    report.check(design["pins"] and not wrong, f"pins: {len(design['pins'])} ports on their edges{listed(wrong)}")


def check_chains(report, design, masters):
    components = design["components"]
    on_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            on_net[(inst, pin)] = net

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if pin in ("clk", "axi_clk", "scan_en") or pin.startswith("scan_in"):
                    return ("port", pin)
                continue
            master = components[inst][0]
            if masters[master]["pins"].get(pin, ("INPUT",))[0] == "OUTPUT":
                return ("cell", inst)
        return ("none", None)

    def root(net):
        for _ in range(64):
            kind, source = driver(net)
            if kind != "cell":
                return source
            master = components[source][0]
            if re.match(r"(BUF|INV|HB|CKINV)", master):
                net = on_net.get((source, "A"))
            elif master.startswith("ICG"):
                net = on_net.get((source, "CLK"))
            else:
                return source
        return None

    def reached(net):
        """Pins fed by a net, through buffers and inverters that repair put on it."""
        found = []
        pending = [net]
        while pending:
            net = pending.pop()
            for inst, pin in design["nets"].get(net, []):
                master = components.get(inst, ("",))[0]
                if inst != "PIN" and re.match(r"(BUF|INV|HB|CKINV)", master) and pin == "A":
                    pending.append(on_net.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found

    scan = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    report.check(len(scan) > 0, f"chains: {len(scan)} scan flops")
    seen = set()
    faults = []
    chains = 0
    for index in range(CHAINS):
        net = on_net.get(("PIN", f"scan_in[{index}]"))
        members = []
        while net is not None:
            loads = reached(net)
            if ("PIN", f"scan_out[{index}]") in loads:
                break
            following = [inst for inst, pin in loads if pin == "SI" and inst in scan]
            if len(following) != 1 or following[0] in seen:
                faults.append(f"chain {index} breaks after {len(members)} flops")
                members = None
                break
            seen.add(following[0])
            members.append(following[0])
            net = on_net.get((following[0], "QN"))
        if not members:
            if members is not None:
                faults.append(f"chain {index} missing")
            continue
        chains += 1
        clocks = {root(on_net.get((member, "CLK"))) for member in members}
        if len(clocks) != 1 or not clocks <= {"clk", "axi_clk"}:
            faults.append(f"chain {index} on clocks {sorted(map(str, clocks))}")
    report.check(chains == CHAINS and not faults, f"chains: {chains} chains from scan_in to scan_out, "
                 f"each on one clock tree{listed(faults)}")
    report.check(bool(scan) and seen == scan, f"chains: every scan flop on a chain ({len(seen)} of {len(scan)})")
    enables = [name for name in scan if root(on_net.get((name, "SE"))) != "scan_en"]
    report.check(bool(scan) and not enables, f"chains: every scan enable fed from scan_en{listed(enables)}")

    # flops left off the chains must be reset synchronizer stages
    plain = [name for name, (master, _) in components.items() if re.match(r"DFF", master)]
    stray = []
    for name in plain:
        master = components[name][0]
        if master.startswith("DFFASRHQN"):
            continue
        source = root(on_net.get((name, "D")))
        if source is None or source not in components or not components[source][0].startswith("DFFASRHQN"):
            stray.append(name)
    report.check(not stray, f"chains: flops off the chains are reset synchronizer stages ({len(plain)}){listed(stray)}")


def check_layers(report, setup):
    lines = [line for line in open(setup) if line.strip().startswith("set_routing_layers")]
    ranges = [found for line in lines for found in re.findall(r"-(signal|clock) M(\d)-M(\d)", line)]
    report.check(any(kind == "signal" for kind, _, _ in ranges)
                 and all(1 <= int(low) <= int(high) <= 7 for _, low, high in ranges),
                 f"layers: signals and clocks on M1 to M7 ({', '.join(f'{k} M{a}-M{b}' for k, a, b in ranges)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--setup", required=True, help="the flow's setup script")
    parser.add_argument("--lef", nargs="*", help="LEF files; default the kit's cells and macros")
    args = parser.parse_args()

    lef = args.lef or sorted(glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"))) \
        + [os.path.expandvars(f"$FLOW_HOME/platforms/asap7/lef/{name}.lef") for name in (RAM, RECORD)]
    masters = read_lef(lef)
    report = Report()
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed) if args.placed != args.floorplan else floorplan

    core = check_outline(report, floorplan, masters)
    macros = check_macros(report, placed, masters, core)
    check_keepouts(report, placed, macros)
    check_pins(report, placed)
    check_chains(report, placed, masters)
    check_layers(report, args.setup)
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
