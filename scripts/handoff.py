#!/usr/bin/env python3
"""Checks the hand-off views of the routed block against its database and the sign-off."""

import argparse
import collections
import datetime
import hashlib
import json
import os
import mmap
import re
import struct
import subprocess
import sys

import klayout.db

import check_targets

DESIGN = "queue_manager"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
MODELS = (("func", "SS"), ("func", "TT"), ("func", "FF"), ("shift", "SS"), ("shift", "FF"))
LOOP_CORNERS = ("SS", "FF")
NEXT_POINTER_MACROS = 8
OBSTRUCTED_LAYERS = tuple(f"M{level}" for level in range(1, 8))
SUPPLY_LAYER = "M9"

SPARE_COLUMNS = ["instance", "cell", "x_um", "y_um", "orient", "group", "region", "tie_net"]
TAKEN_COLUMNS = ["instance", "cell", "group"]
# the spare list names orientations as the database does, the DEF as the DEF standard does
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
SHOWN_FAULTS = 5

# a model agrees with the sign-off to 1 ps; past that, the gap needs one of the causes below
TOLERANCE_PS = 1.0
# The layout tool's timer, which writes the models, reads some cells apart from the sign-off's at
# the same slew and load. A model that this leaves tighter than the sign-off, by up to this bound,
# is accepted; one that it leaves looser by more than the tolerance is a fault. The bound covers an
# AO32x1 arc at 0.49 fF on the hold path at deq_evt_ready (SS), which the layout tool reads 10.1 ps
# faster than the sign-off's timer (run r17).
TIMER_GAP_PS = 12.0
# The model writer times two inputs of the gate in front of this register faster than the timer
# of the same session does (an OA331 on run r09, whose fall from one input it puts at 33 ps
# against 52 ps at SS, below every entry of that arc's tables). With those two arcs cut, the model
# agrees with the block to 0.01 ps at every corner. The error is on the safe side, so it is
# accepted where the sign-off and the block both find the worst path from the port at this
# register and the model is the tighter.
WRITER_ENDPOINTS = {("deq_evt_ready", "min"): "u_status.u_event_fifo.valid_q$_SDFFE_PP0P_/D"}
# Waived: with scan_en held at 1, the model writer times this port's paths into the response FIFO's
# head registers (head_q[1] and head_q[14]) up to 10 ps slower than the timer of the same session,
# while the block's worst path into u_enqueue.taken_q[7] is the same in both modes to 0.001 ps. The
# model's setup arc therefore ends there, 5.4 ps (SS) and 4.6 ps (FF) above the block's worst path.
# The error is on the safe side, and it is waived only in that mode and direction and up to the bound.
WAIVED = {("shift", "enq_addr_ready", "max"): 6.0}


class Fault(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Fault(f"{path}: {error.strerror}")


def read_rows(path):
    return [line.split("\t") for line in read_text(path).splitlines() if line]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def view_files():
    files = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", "pin_order.txt"]
    files += [f"{DESIGN}_{mode}_{corner}.lib" for mode, corner in MODELS]
    files += [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    files += [f"{DESIGN}_{mode}.sdc" for mode in MODES]
    files += [f"loop_slack_{corner}.rpt" for corner in LOOP_CORNERS]
    return files


# sign-off's constraints at a top

def reference_latencies(signoff, work):
    """Early and late clock arrival (ns) at the register that each clock's port budgets follow.

    The sign-off's reports show it where one of their paths starts or ends at a port. Otherwise
    it comes from the mean of the two, which the sign-off records, and their spread in the
    session that wrote the model, which rests on the derates and hardly on the parasitics.
    """
    means = {row[1]: (row[2], float(row[3])) for row in read_rows(os.path.join(signoff, "sta.tsv"))
             if row[0] == "reference"}
    latencies = {}
    for clock, pin, early, late in read_rows(os.path.join(work, "reference.tsv")):
        if clock not in means or means[clock][0] != pin:
            raise Fault(f"{work}/reference.tsv: {clock} at {pin} is not the sign-off's reference")
        half = (float(late) - float(early)) / 2000
        latencies[clock] = {"min": means[clock][1] - half, "max": means[clock][1] + half}
    if set(latencies) != set(means):
        raise Fault(f"{work}/reference.tsv lacks {sorted(set(means) - set(latencies))}")

    for report, side in (("setup.rpt", "max"), ("hold.rpt", "min")):
        lines = read_text(os.path.join(signoff, report)).splitlines()
        for before, line in zip(lines, lines[1:]):
            if not re.search(r"(input|output) external delay$", line):
                continue
            shown = re.search(r"([-\d.]+) \^ (\S+) \(", before)
            for clock, (pin, _) in means.items():
                if not shown or shown.group(2) != pin:
                    continue
                if abs(float(shown.group(1)) - latencies[clock][side]) > TOLERANCE_PS / 2000:
                    raise Fault(f"{signoff}/{report} shows {clock} at {pin} at {shown.group(1)} ns, "
                                f"against {latencies[clock][side]:.4f} ns from the mean and spread")
                latencies[clock][side] = float(shown.group(1))
    return latencies


def context_constraints(signoff, latencies):
    """The sign-off's constraints of one mode and corner for a top that holds the block or its model.

    Port budgets lose their reference register, which the model hides, and take its arrival on
    the same side instead. The derates of the macros stay behind in the model.
    """
    text = re.sub(r"\\\n\s*", " ", read_text(os.path.join(signoff, "effective.sdc")))
    lines = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        derate = re.fullmatch(r"set_timing_derate (-early|-late) ([\d.]+)", line)
        if derate:
            lines += [f"set_timing_derate -{kind} {derate.group(1)} {derate.group(2)}" for kind in ("cell_delay", "net_delay")]
            continue
        if re.fullmatch(r"set_timing_derate -cell_delay (-early|-late) [\d.]+ \[get_lib_cells \{(fakeram7_2048x39|fakeregfile_128x64)/\2\}\]", line):
            continue
        budget = re.fullmatch(r"(set_(input|output)_delay) ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay "
                              r"-reference_pin \[get_pins \{[^}]+\}\] (\[get_ports \{[^}]+\}\])", line)
        if budget:
            command, direction, value, clock, side, port = budget.groups()
            latency = latencies[clock][side[1:]]
            value = float(value) + latency if direction == "input" else float(value) - latency
            lines.append(f"{command} {value:.6f} -clock [get_clocks {{{clock}}}] {side} -add_delay {port}")
            continue
        if re.search(r"get_(pins|cells|nets|lib_cells)\b", line):
            raise Fault(f"{signoff}/effective.sdc: no rule for the top for '{line}'")
        lines.append(line)
    return "\n".join(lines) + "\n"


def write_context(args):
    latencies = reference_latencies(args.signoff, args.work)
    with open(os.path.join(args.work, "context.sdc"), "w") as file:
        file.write(context_constraints(args.signoff, latencies))


# the routed database and the abstract

def read_def_pins(path):
    """Die size and each pin's use, layer and absolute rectangles (um), from the DEF's head."""
    die = None
    scale = None
    pins = {}
    section = []
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS"):
                section = [line]
            elif section:
                section.append(line)
                if line.startswith("END PINS"):
                    break
    if not scale or not die or not section:
        raise Fault(f"{path}: no units, die or pins")
    if die[0] != 0 or die[1] != 0:
        raise Fault(f"{path}: the die does not start at the origin")
    for block in re.split(r"\n\s*- ", "".join(section))[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block).group(1)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not place or place.group(3) != "N":
            raise Fault(f"{path}: pin {name} is not placed upright")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = [(layer, tuple(round(value / scale, 4) for value in (x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
                  for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)]
        pins[name] = {"use": use, "shapes": sorted(shapes)}
    return (die[2] / scale, die[3] / scale), pins


def read_lef(path):
    text = read_text(path)
    macro = re.search(rf"^MACRO {DESIGN}\n(.*?)^END {DESIGN}", text, re.M | re.S)
    if not macro:
        raise Fault(f"{path}: no macro {DESIGN}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        use = re.search(r"USE (\w+) ;", pin)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes_of(pin))}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    obstructions = collections.defaultdict(list)
    for layer, box in shapes_of(obstruction.group(1) if obstruction else ""):
        obstructions[layer].append(box)
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes_of(text):
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            yield layer, tuple(round(float(value), 4) for value in words[1:5])


def check_abstract(args, faults):
    """The abstract against the routed database: outline, pins by edge and layer, closed layers."""
    die, def_pins = read_def_pins(os.path.join(args.build, "final", f"{DESIGN}.def"))
    size, lef_pins, obstructions = read_lef(os.path.join(args.handoff, f"{DESIGN}.lef"))
    order = {}
    for line in read_text(os.path.join(args.handoff, "pin_order.txt")).splitlines():
        edge, position, layer, name = line.split()
        order[name] = (edge, float(position), layer)

    if size != die:
        faults.append(f"abstract: {size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")
    signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for kind, names in (("abstract", {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}),
                        ("pin order", set(order))):
        if names != signals:
            faults.append(f"{kind}: pins {sorted(names - signals)[:3]} not in the database, "
                          f"{sorted(signals - names)[:3]} missing")
    width, height = die
    for name in sorted(signals & set(lef_pins) & set(order)):
        edge, position, layer = order[name]
        shapes = lef_pins[name]["shapes"]
        if shapes != def_pins[name]["shapes"]:
            faults.append(f"abstract: {name} is drawn apart from the database")
            continue
        for shape_layer, (x0, y0, x1, y1) in shapes:
            on_edge = {"west": x0 == 0, "east": x1 == width, "south": y0 == 0, "north": y1 == height}[edge]
            along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
            if shape_layer != layer or not on_edge or abs(along - position) > 0.0005:
                faults.append(f"abstract: {name} on {shape_layer} at {along:.3f} um, pin order gives {edge} {layer} {position:.3f}")
    for layer in OBSTRUCTED_LAYERS:
        if not any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height for x0, y0, x1, y1 in obstructions.get(layer, [])):
            faults.append(f"abstract: {layer} is not obstructed over the whole outline")
    for name, pin in def_pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        if name not in lef_pins or lef_pins[name]["use"] != pin["use"]:
            faults.append(f"abstract: no {pin['use'].lower()} pin {name}")
        elif {layer for layer, _ in lef_pins[name]["shapes"]} != {SUPPLY_LAYER} or lef_pins[name]["shapes"] != pin["shapes"]:
            faults.append(f"abstract: {name} is not the database's {SUPPLY_LAYER} straps")
    return signals


def read_def_nets(path, instances):
    """{net: [(instance, pin)]} of every net that reaches one of the instances, names unescaped."""
    nets = {}
    with open(path) as file:
        for line in file:
            if line.startswith("NETS"):
                break
        else:
            raise Fault(f"{path}: no NETS")
        name = None
        text = ""
        for line in file:
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                name = check_targets.unescape(words[1])
                text = ""
                words = words[2:]
            elif name is None:
                continue
            ended = [index for index, word in enumerate(words) if word in ("+", ";")]
            text += " " + " ".join(words[:ended[0]] if ended else words)
            if not ended:
                continue
            members = [(check_targets.unescape(cell), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", text)]
            if any(cell in instances for cell, _ in members):
                nets[name] = members
            name = None
    return nets


def table(path, columns):
    rows = read_rows(path)
    if not rows or rows[0] != columns:
        raise Fault(f"{path}: the columns are not {' '.join(columns)}")
    if any(len(row) != len(columns) for row in rows[1:]):
        raise Fault(f"{path}: rows without {len(columns)} columns")
    return [dict(zip(columns, row)) for row in rows[1:]]


def spare_faults(path, final, start, lef_dir, taken_path=None):
    """Faults of a spare list, and of the list of spares that a change took, against the final DEF
    and the DEF that the spares were added to."""
    rows = table(path, SPARE_COLUMNS)
    taken = table(taken_path, TAKEN_COLUMNS) if taken_path else []
    try:
        masters = check_targets.read_views(lef_dir)["masters"]
        design = check_targets.read_def(final)
        before = {check_targets.unescape(name) for name, _, _ in check_targets.read_def(start)["components"]}
    except check_targets.Unreadable as error:
        raise Fault(str(error))
    components = {check_targets.unescape(name): (master, placement) for name, master, placement in design["components"]}
    faults = []

    # new cells of the final DEF
    physical = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")
    added = {name for name, (master, _) in components.items()
             if name not in before and masters.get(master, {}).get("class") not in physical}
    listed = [row["instance"] for row in rows]
    taken_names = [row["instance"] for row in taken]
    faults += [f"{name} is listed twice" for name, count in collections.Counter(listed + taken_names).items() if count > 1]
    faults += [f"{name} is new in the final DEF but not listed" for name in sorted(added - set(listed) - set(taken_names))]
    for name in listed + taken_names:
        if name not in components:
            faults.append(f"{name} is not in the final DEF")
        elif name in before:
            faults.append(f"{name} is in the start DEF already")

    # master and placement
    scale = design["scale"]
    for row in taken:
        if row["instance"] in components and components[row["instance"]][0] != row["cell"]:
            faults.append(f"{row['instance']} is a {components[row['instance']][0]} in the final DEF, listed as {row['cell']}")
    for row in rows:
        if row["instance"] not in components:
            continue
        master, placement = components[row["instance"]]
        if master != row["cell"]:
            faults.append(f"{row['instance']} is a {master} in the final DEF, listed as {row['cell']}")
        if placement is None:
            faults.append(f"{row['instance']} is not placed")
            continue
        x, y, orientation = placement
        if (round(float(row["x_um"]) * scale), round(float(row["y_um"]) * scale), row["orient"]) != \
                (x, y, ORIENTATIONS.get(orientation)):
            faults.append(f"{row['instance']} is listed at ({row['x_um']}, {row['y_um']}) {row['orient']}, the final DEF "
                          f"places it at ({x / scale:.3f}, {y / scale:.3f}) {ORIENTATIONS.get(orientation, orientation)}")

    # tie nets
    def pin_direction(cell, pin):
        return masters.get(components.get(cell, (None, None))[0], {}).get("pins", {}).get(pin)

    nets = read_def_nets(final, set(listed) | set(taken_names))
    connected = {member: net for net, members in nets.items() for member in members}
    for row in taken:
        if row["cell"] in masters and row["instance"] in components:
            pins = masters[row["cell"]]["pins"]
            if not any(connected.get((row["instance"], pin)) for pin, direction in pins.items() if direction == "OUTPUT"):
                faults.append(f"{row['instance']} is listed as taken but drives no net")
    groups = collections.defaultdict(list)
    for row in rows:
        groups[row["group"]].append(row)
    for group, members in sorted(groups.items()):
        ties = [row["instance"] for row in members if re.match(r"TIELO", row["cell"])]
        if len(ties) != 1:
            faults.append(f"group {group} lists {len(ties)} TIELO cells")
        for net in sorted({row["tie_net"] for row in members}):
            drivers = [(cell, pin) for cell, pin in nets.get(net, []) if cell == "PIN" or pin_direction(cell, pin) != "INPUT"]
            if net not in nets:
                faults.append(f"tie net {net} of group {group} reaches no listed cell")
            elif len(ties) == 1 and drivers != [(ties[0], "L")]:
                faults.append(f"tie net {net} is driven by {drivers[:3]}, not by {ties[0]} L of group {group}")
        for row in members:
            net = row["tie_net"]
            if row["instance"] in ties or row["cell"] not in masters:
                continue
            for pin, direction in sorted(masters[row["cell"]]["pins"].items()):
                on = connected.get((row["instance"], pin))
                if direction == "INPUT" and on != net:
                    faults.append(f"{row['instance']} {pin} is on {on or 'no net'}, not on {net}")
                elif direction == "OUTPUT" and on is not None:
                    faults.append(f"{row['instance']} {pin} drives {on}")

    # groups alike, with the spares that a change took
    for row in taken:
        if row["group"] not in groups:
            faults.append(f"{row['instance']} is listed as taken from group {row['group']}, which the spare list lacks")
        elif not row["instance"].startswith(f"spare_{row['group']}_"):
            faults.append(f"{row['instance']} is listed as taken from group {row['group']}, not named after it")
    compositions = {group: sorted(collections.Counter(row["cell"] for row in members + [row for row in taken
                                                                                      if row["group"] == group]).items())
                    for group, members in groups.items()}
    usual = collections.Counter(map(tuple, compositions.values())).most_common(1)[0][0] if groups else ()
    for group, members in sorted(groups.items()):
        if tuple(compositions[group]) != usual:
            have = collections.Counter(row["cell"] for row in members + [row for row in taken if row["group"] == group])
            expected = dict(usual)
            differing = sorted(cell for cell in set(have) | set(expected) if have[cell] != expected.get(cell, 0))
            faults.append(f"group {group} holds {len(members)} cells, other than the others in {', '.join(differing[:3])}")
        for column in ("region", "tie_net"):
            values = sorted({row[column] for row in members})
            if len(values) != 1:
                faults.append(f"group {group} has {len(values)} values of {column}: {values[:3]}")
        strays = [row["instance"] for row in members if not row["instance"].startswith(f"spare_{group}_")]
        if strays:
            faults.append(f"group {group} holds {strays[:3]}, not named after it")
    summary = (f"{len(rows)} cells in {len(groups)} groups of {(len(rows) + len(taken)) // max(len(groups), 1)}"
               f"{f' with {len(taken)} taken by a change' if taken else ''}, the final DEF's new cells with their "
               f"placement, each input on its group's tie net and no output connected")
    return faults, summary


def report_spares(faults, summary):
    shown = faults[:SHOWN_FAULTS]
    if len(faults) > SHOWN_FAULTS:
        shown.append(f"{len(faults) - SHOWN_FAULTS} faults more")
    return [f"spare list: {fault}" for fault in shown], f"spare list: {summary}"


def check_spares(args, faults):
    listed = os.path.join(args.handoff, "spare_list.tsv")
    if sha256(listed) != sha256(args.spares):
        faults.append(f"spare list: not a copy of {args.spares}")
    taken = os.path.join(args.handoff, "taken_spares.tsv") if args.taken else None
    if taken and sha256(taken) != sha256(args.taken):
        faults.append(f"spare list: taken_spares.tsv is not a copy of {args.taken}")
    found, summary = spare_faults(listed, os.path.join(args.build, "final", f"{DESIGN}.def"), args.spare_start,
                                  check_targets.PLATFORM_LEF, taken)
    lines, summary = report_spares(found, summary)
    faults += lines
    if not found:
        print(summary)


def spares(args):
    found, summary = spare_faults(args.list, args.final, args.start, args.lef_dir, args.taken)
    lines, summary = report_spares(found, summary)
    if found:
        print("\n".join(f"hand-off: {line}" for line in lines), file=sys.stderr)
        return 1
    print(summary)
    return 0


def check_same_abstract(args, faults):
    """Outline, pins and obstructions as in the abstract of the release whose place this one takes."""
    ours = read_lef(os.path.join(args.handoff, f"{DESIGN}.lef"))
    theirs = read_lef(args.same_abstract)
    if ours[0] != theirs[0]:
        faults.append(f"abstract: {ours[0][0]} x {ours[0][1]} um, {args.same_abstract} has {theirs[0][0]} x {theirs[0][1]} um")
    differing = sorted(name for name in set(ours[1]) | set(theirs[1]) if ours[1].get(name) != theirs[1].get(name))
    if differing:
        faults.append(f"abstract: {len(differing)} pins differ from {args.same_abstract}, such as {differing[:3]}")
    if ours[2] != theirs[2]:
        faults.append(f"abstract: obstructions differ from {args.same_abstract}")
    order = os.path.join(os.path.dirname(args.same_abstract), "pin_order.txt")
    if read_text(os.path.join(args.handoff, "pin_order.txt")) != read_text(order):
        faults.append(f"pin order differs from {order}")


def netlist_ports(path):
    """Bit-level ports of the design's module in a Verilog netlist."""
    text = read_text(path)
    module = re.search(rf"^module {DESIGN}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Fault(f"{path}: no module {DESIGN}")
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s*(?:wire\s*)?(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
            else:
                ports.add(name)
    return ports


def liberty_pins(path):
    return set(re.findall(r'^\s*pin\("([^"]+)"\)', read_text(path), re.M))


def check_netlist_and_layout(args, signals, faults):
    netlist = os.path.join(args.handoff, f"{DESIGN}.v")
    if sha256(netlist) != sha256(os.path.join(args.build, "final", f"{DESIGN}.v")):
        faults.append("netlist: not the routed netlist of the final stage")
    ports = netlist_ports(netlist)
    if ports != signals:
        faults.append(f"netlist: ports {sorted(ports - signals)[:3]} not in the database, {sorted(signals - ports)[:3]} missing")
    for mode, corner in MODELS:
        pins = liberty_pins(os.path.join(args.handoff, f"{DESIGN}_{mode}_{corner}.lib"))
        if pins != signals:
            faults.append(f"model {mode} {corner}: pins {sorted(pins - signals)[:3]} not in the database, "
                          f"{sorted(signals - pins)[:3]} missing")

    # the layout and the database are those the sign-off judged
    report = json.loads(read_text(os.path.join(args.signoff, "report.json")))
    # (a sign-off with a frozen table also reads the start's DEF, so the paths must match whole)
    judged = {os.path.normpath(path): digest for path, digest in report.get("inputs", {}).items()}
    for name, path in ((f"{DESIGN}.gds", os.path.join(args.handoff, f"{DESIGN}.gds")),
                       (f"{DESIGN}.def", os.path.join(args.build, "final", f"{DESIGN}.def"))):
        source = os.path.normpath(os.path.join(args.build, "final", name))
        if judged.get(source) != sha256(path):
            faults.append(f"{name}: not the file that the sign-off judged ({source})")

    # one top cell, the die's outline, and every SRAM of the netlist under its LEF name
    layout = klayout.db.Layout()
    layout.read(os.path.join(args.handoff, f"{DESIGN}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        faults.append(f"GDS: top cells {tops}")
    else:
        box = layout.top_cell().dbbox()
        die, _ = read_def_pins(os.path.join(args.build, "final", f"{DESIGN}.def"))
        if (round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4)) != (0, 0, *die):
            faults.append(f"GDS: outline {box}, die {die}")
        placed = collections.Counter(layout.cell(instance.cell_index).name for instance in layout.top_cell().each_inst())
        text = read_text(netlist)
        for master in ("fakeram7_2048x39", "fakeregfile_128x64"):
            count = len(re.findall(rf"^\s*{master}\s", text, re.M))
            if placed[master] != count:
                faults.append(f"GDS: {placed[master]} instances of {master}, netlist {count}")


def check_gds_dates(args, faults):
    """The library and every structure carry the fixed time, so that a rebuild gives the same file."""
    fixed = datetime.datetime.strptime(args.gds_time, "%Y-%m-%dT%H:%M:%SZ")
    expected = struct.pack(">6h", fixed.year, fixed.month, fixed.day, fixed.hour, fixed.minute, fixed.second) * 2
    path = os.path.join(args.handoff, f"{DESIGN}.gds")
    dated = 0
    wrong = []
    ended = False
    with open(path, "rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        offset = 0
        while offset < len(data):
            length, kind = struct.unpack_from(">HB", data, offset)
            if length < 4:
                raise Fault(f"GDS: unreadable record at byte {offset}")
            if kind in (0x01, 0x05):
                dated += 1
                if data[offset + 4:offset + 28] != expected:
                    wrong.append(offset)
            elif kind == 0x04:
                ended = True
                break
            offset += length
    if not ended or dated == 0:
        raise Fault("GDS: no library end or no dated record")
    if wrong:
        faults.append(f"GDS: {len(wrong)} of {dated} library and structure dates are not {args.gds_time}, "
                      f"the first at byte {wrong[0]}")


def check_parasitics(args, faults):
    digest = sha256(args.spef)
    fixed = datetime.datetime.strptime(args.gds_time, "%Y-%m-%dT%H:%M:%SZ").strftime("%H:%M:%S %A %B %d, %Y")
    for corner in CORNERS:
        path = os.path.join(args.handoff, f"{DESIGN}_{corner}.spef")
        with open(path) as file:
            head = file.read(2000)
        if not re.search(rf'^\*DESIGN "{DESIGN}"', head, re.M):
            faults.append(f"{path}: not the parasitics of {DESIGN}")
        date = re.search(r'^\*DATE "(.*)"', head, re.M)
        if date is None or date.group(1) != fixed:
            faults.append(f"{path}: dated {date.group(1) if date else 'nowhere'}, not the fixed time {fixed}")
        if sha256(path) != digest:
            faults.append(f"{path}: not the extraction that the models were written from")


def check_constraints(args, faults):
    """Each mode's constraints for the top hold the sign-off's clocks, case analysis and port budgets."""
    for mode in MODES:
        ours = read_text(os.path.join(args.handoff, f"{DESIGN}_{mode}.sdc"))
        theirs = re.sub(r"\\\n\s*", " ", read_text(os.path.join(args.signoff, "timing", mode, "SS", "effective.sdc")))
        clock = r"create_clock -name (\S+) -period ([\d.]+)"
        mine = {name: float(period) for name, period in re.findall(clock, ours)}
        signed = {name: float(period) * 1000 for name, period in re.findall(clock, theirs)}
        if mine != signed:
            faults.append(f"{mode} constraints: clocks {mine}, sign-off {signed}")
        held = set(re.findall(r"^set_case_analysis .*$", ours, re.M))
        if held != set(re.findall(r"^set_case_analysis .*$", theirs, re.M)):
            faults.append(f"{mode} constraints: case analysis {sorted(held)} is not the sign-off's")
        budget = r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay(?: -reference_pin \[get_pins \{[^}]+\}\])? \[get_ports \{([^}]+)\}\]"
        mine = {(direction, port, side, clock): round(float(value), 1) for direction, value, clock, side, port in re.findall(budget, ours)}
        signed = {(direction, port, side, clock): round(float(value) * 1000, 1) for direction, value, clock, side, port in re.findall(budget, theirs)}
        if not signed or mine != signed:
            differ = sorted(key for key in set(mine) | set(signed) if mine.get(key) != signed.get(key))
            faults.append(f"{mode} constraints: {len(differ)} port budgets differ from the sign-off's, such as {differ[:2]}")


def check_loop_slack(args, faults):
    for corner in LOOP_CORNERS:
        text = read_text(os.path.join(args.handoff, f"loop_slack_{corner}.rpt"))
        macros = re.findall(r"^(u_\S+u_ram)\s", text, re.M)
        if len(set(macros)) != NEXT_POINTER_MACROS or not re.search(r"^PASS\b", text, re.M):
            faults.append(f"loop slack {corner}: {len(set(macros))} next-pointer macros, "
                          f"{'passed' if re.search(r'^PASS', text, re.M) else 'not passed'}")


# the models against the sign-off

def instance(pin):
    return pin.rsplit("/", 1)[0]


def port_slacks(path):
    return {(port, side): (float(slack), float(arrival), start, end)
            for port, side, slack, arrival, start, end in read_rows(path)}


def compare_model(args, mode, corner):
    """Rows of (port, side, sign-off, model, cause) for every port path beyond the tolerance, and counts."""
    signoff = os.path.join(args.signoff, "timing", mode, corner)
    work = os.path.join(args.views, f"{mode}_{corner}")
    by_port = collections.defaultdict(list)
    by_end = {}
    for row in read_rows(os.path.join(signoff, "sta.tsv")):
        if row[0] != "slack":
            continue
        side, role, at_port, slack, end, start = row[1:7]
        slack = float(slack) * 1000
        by_end[(end, side)] = (slack, start)
        if at_port == "1":
            by_port[(end, side)].append((slack, role))
        elif start and "/" not in start:
            by_port[(start, side)].append((slack, role))
    effective = re.sub(r"\\\n\s*", " ", read_text(os.path.join(signoff, "effective.sdc")))
    unlatched = set()
    for ports in re.findall(r"set_max_delay -ignore_clock_latency -from (\[list .*?\]\]|\[get_ports .*?\]) [\d.]+", effective):
        unlatched |= set(re.findall(r"get_ports \{([^}]+)\}", ports))

    model = port_slacks(os.path.join(work, "model.tsv"))
    block = port_slacks(os.path.join(work, "block.tsv"))
    signed_block = port_slacks(os.path.join(work, "signoff.tsv"))
    counts = collections.Counter()
    worst_agreeing = 0.0
    rows = []
    for key in sorted(set(by_port) | set(model)):
        port, side = key
        signed = min(by_port[key]) if key in by_port else None
        if key not in model:
            rows.append((key, signed[0], None, "fault: the model has no arc here"))
            counts["fault"] += 1
            continue
        ours = model[key][0]
        if signed and abs(ours - signed[0]) <= TOLERANCE_PS:
            counts["agree"] += 1
            worst_agreeing = max(worst_agreeing, abs(ours - signed[0]))
            continue
        if key not in block or key not in signed_block:
            rows.append((key, signed[0] if signed else None, ours, "fault: the block has no such path"))
            counts["fault"] += 1
            continue

        # The gap runs from the model to the block, both timed by the layout tool on the views'
        # parasitics, to the block on the sign-off's extraction, and to the sign-off itself. A
        # cause accounts for one step, and what no cause accounts for must stay within the
        # tolerance.
        causes = []
        unexplained = {}
        step = ours - block[key][0]
        # a bound on a reset pin that ignores clock latency becomes a recovery check at the
        # model's clock pin, which counts the tree
        if signed and signed[1] == "recovery" and port in unlatched and step > 0:
            causes.append(f"reset bound: the model counts the clock arrival ({step:+.1f} ps)")
        elif (key in WRITER_ENDPOINTS and step < 0 and by_end.get((WRITER_ENDPOINTS[key], side), (0, ""))[1] == port
              and block[key][2:] == signed_block[key][2:] == (port, WRITER_ENDPOINTS[key])):
            causes.append(f"model writer: {-step:.1f} ps tighter than the block's worst path, to {block[key][3]}")
        elif (mode, *key) in WAIVED and -WAIVED[(mode, *key)] <= step < 0:
            causes.append(f"waived: the model {-step:.1f} ps tighter than the block, from the writer's timing with scan_en held")
        else:
            unexplained["the model", "from the block"] = step
        unexplained["the views' parasitics", "from the sign-off's"] = block[key][0] - signed_block[key][0]
        slack, _, start, end = signed_block[key]
        recorded = by_end.get((end, side))
        if recorded and start == port and recorded[1] != port and recorded[0] <= slack + TOLERANCE_PS:
            causes.append(f"hidden: its worst path ends at {end}, whose worst starts at {recorded[1]}")
        elif signed is None:
            causes.append("fault: the sign-off records no path from this port")
        elif (recorded and instance(recorded[1]) == instance(start) and -TIMER_GAP_PS <= slack - signed[0] < 0
              and abs(sum(unexplained.values())) <= TOLERANCE_PS < abs(sum(unexplained.values()) + slack - signed[0])):
            causes.append(f"timer: the layout tool reads the path {slack - signed[0]:+.1f} ps from the sign-off")
        else:
            unexplained["the block", "from the sign-off"] = slack - signed[0]
        if abs(sum(unexplained.values())) > TOLERANCE_PS:
            causes.append("fault: " + ", ".join(f"{what} {gap:+.1f} ps {than}" for (what, than), gap in unexplained.items()
                                                  if abs(gap) > 0.05))
        for cause in causes:
            counts[cause.split(":")[0]] += 1
        rows.append((key, signed[0] if signed else None, ours, "; ".join(causes)))
    return rows, counts, worst_agreeing, model


def check_models(args, faults):
    lines = []
    arrivals = {}
    for mode, corner in MODELS:
        rows, counts, worst, model = compare_model(args, mode, corner)
        arrivals[(mode, corner)] = {port: values[1] for (port, side), values in model.items()
                                    if side == "max" and values[3] == port}
        compared = counts["agree"] + len(rows)
        summary = (f"{mode} {corner}: {compared} port paths, {counts['agree']} within {TOLERANCE_PS:g} ps of the sign-off "
                   f"(worst {worst:.2f} ps)")
        for cause in ("hidden", "timer", "reset bound", "model writer", "waived", "fault"):
            if counts[cause]:
                summary += f", {counts[cause]} {cause}"
        lines += [summary] + [
            f"  {port:<22} {side:<3} sign-off {'-' if signed is None else f'{signed:9.2f}'} model "
            f"{'-' if ours is None else f'{ours:9.2f}'} ps"
            f"{'' if signed is None or ours is None else f' ({ours - signed:+.2f})'}  {cause}"
            for (port, side), signed, ours, cause in rows]
        faults += [f"model {mode} {corner}: {port} {side}: {cause}" for (port, side), _, _, cause in rows if "fault" in cause]

    # clock to output comes from each model's own corner
    for mode in MODES:
        corners = [corner for corner in ("FF", "TT", "SS") if (mode, corner) in arrivals]
        for port in arrivals[(mode, "SS")]:
            times = [arrivals[(mode, corner)].get(port) for corner in corners]
            if None in times or times != sorted(set(times)):
                faults.append(f"model {mode}: {port} arrives at {times} ps at {corners}, not the earliest at FF")
    return lines


def check(args):
    files = view_files() + (["spare_list.tsv"] if args.spares else []) + (["taken_spares.tsv"] if args.taken else [])
    missing = [name for name in files
               if not os.path.isfile(os.path.join(args.handoff, name)) or os.path.getsize(os.path.join(args.handoff, name)) == 0]
    if missing:
        raise Fault(f"missing or empty: {', '.join(missing)}")

    # every check runs, so that one pass shows every fault
    faults = []
    signals = set()
    try:
        signals = check_abstract(args, faults)
    except Fault as fault:
        faults.append(f"abstract: {fault}")
    for step in (lambda: check_netlist_and_layout(args, signals, faults), lambda: check_gds_dates(args, faults),
                 lambda: check_parasitics(args, faults),
                 lambda: check_constraints(args, faults), lambda: check_loop_slack(args, faults)) + \
            ((lambda: check_same_abstract(args, faults),) if args.same_abstract else ()) + \
            ((lambda: check_spares(args, faults),) if args.spares else ()):
        try:
            step()
        except Fault as fault:
            faults.append(str(fault))
    try:
        lines = check_models(args, faults)
        with open(os.path.join(args.handoff, "model_check.txt"), "w") as file:
            file.write("\n".join(lines) + "\n")
        print("\n".join(line for line in lines if not line.startswith(" ")))
    except Fault as fault:
        faults.append(f"models: {fault}")
    if faults:
        print("\n".join(f"hand-off: {fault}" for fault in faults), file=sys.stderr)
        return 1
    print(f"hand-off: {len(files)} views checked")
    return 0


def manifest(args):
    if not args.run:
        raise Fault("name the run whose database this is (RUN=...)")
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                             check=True).stdout.strip()
    report = json.loads(read_text(os.path.join(args.signoff, "report.json")))
    lines = [f"design: {DESIGN}",
             f"release: {args.release}",
             f"run: {args.run}",
             f"commit: {commit}{' with local changes' if changed else ''}",
             f"sign-off: {report.get('verdict')}, report.json {sha256(os.path.join(args.signoff, 'report.json'))}",
             f"parasitics: {', '.join(f'{DESIGN}_{corner}.spef' for corner in CORNERS)} are one extraction, "
             "since the kit has one set of RC rules",
             ""]
    names = view_files() + ["model_check.txt"]
    names += [name for name in ("spare_list.tsv", "taken_spares.tsv") if os.path.isfile(os.path.join(args.handoff, name))]
    lines += [f"{sha256(os.path.join(args.handoff, name))}  {name}" for name in names]
    with open(os.path.join(args.handoff, "manifest.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"hand-off: manifest of {len(names)} files, release {args.release}, run {args.run}, commit {commit[:7]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    context = commands.add_parser("context", help="the sign-off's constraints for the block or its model at a top")
    context.add_argument("--signoff", required=True, help="sign-off timing folder of the mode and corner")
    context.add_argument("--work", required=True, help="folder of the session that wrote the model")
    checking = commands.add_parser("check", help="every view against the database and the sign-off")
    listing = commands.add_parser("manifest", help="SHA-256 of every view, with the commit and the run")
    sparing = commands.add_parser("spares", help="a spare list against the final DEF and the DEF before the spares")
    sparing.add_argument("--list", required=True, help="spare list")
    sparing.add_argument("--def", dest="final", required=True, help="final DEF with the spares")
    sparing.add_argument("--start", required=True, help="DEF that the spares were added to")
    sparing.add_argument("--taken", help="spares that a change took, with their group")
    sparing.add_argument("--lef-dir", default=check_targets.PLATFORM_LEF, help="the kit's LEF folder")
    for command in (checking, listing):
        command.add_argument("--handoff", required=True, help="folder of the views")
        command.add_argument("--signoff", required=True, help="output folder of the sign-off")
    checking.add_argument("--build", required=True, help="build folder with the final stage")
    checking.add_argument("--views", required=True, help="folder of the sessions that wrote the views")
    checking.add_argument("--spef", required=True, help="parasitics that the models were written from")
    checking.add_argument("--gds-time", required=True, help="the time that the GDS carries, as 2026-12-21T03:47:53Z")
    checking.add_argument("--same-abstract", help="abstract of a release whose place at the top this one takes")
    checking.add_argument("--spares", help="spare list that the hand-off holds a copy of")
    checking.add_argument("--spare-start", help="DEF that the spares were added to")
    checking.add_argument("--taken", help="spares that a change took, which the hand-off holds a copy of")
    listing.add_argument("--run", default="", help="name of the run")
    listing.add_argument("--release", required=True, help="release that the views belong to")
    args = parser.parse_args()
    if args.command == "check" and bool(args.spares) != bool(args.spare_start):
        parser.error("--spares and --spare-start go together")
    if args.command == "check" and args.taken and not args.spares:
        parser.error("--taken needs --spares")
    try:
        return {"context": write_context, "check": check, "manifest": manifest, "spares": spares}[args.command](args) or 0
    except Fault as fault:
        print(f"hand-off: {fault}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
