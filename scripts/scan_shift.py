#!/usr/bin/env python3
"""Traces every scan chain of a netlist and shifts a random pattern through all of them in simulation."""

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")


class ChainError(Exception):
    pass


def statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read_models(paths):
    """{module: {pin: direction}} of every module in the model files, and the file of each."""
    pins = {}
    where = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            if name in where:
                raise ChainError(f"module {name} is defined in both {where[name]} and {path}")
            where[name] = path
            pins[name] = {}
            declarations = re.findall(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*([\w\s,]+)", body)
            for direction, _, names in declarations:
                for pin in re.split(r"[\s,]+", names.strip()):
                    if pin and pin not in ("wire", "reg", "logic"):
                        pins[name][pin] = direction
    return pins, where


def read_netlist(path):
    """Top module name, its ports {name: (direction, bits)} and instances [(master, name, {pin: net})]."""
    text = Path(path).read_text()
    top = None
    ports = {}
    instances = []
    aliases = {}
    for statement in statements(text):
        word = statement.split(None, 1)[0]
        if word == "module":
            if top is not None:
                raise ChainError(f"{path} holds more than one module")
            top = re.match(r"module\s+(\S+?)\s*[(#]", statement).group(1)
        elif word in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)", statement, re.S)
            direction, high, low, names = match.groups()
            bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1) if high is not None else []
            for name in re.split(r"[\s,]+", names.strip()):
                ports[name] = (direction, bits)
        elif word == "assign":
            match = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if match is None:
                raise ChainError(f"an assignment that is not a plain connection: {statement[:80]}")
            aliases[match.group(1)] = match.group(2)
        elif word in ("wire", "endmodule", "supply0", "supply1"):
            continue
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
            if match is None:
                raise ChainError(f"can't read the statement: {statement[:80]}")
            master, name, body = match.groups()
            connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
            instances.append((master, name, connections))
    if top is None:
        raise ChainError(f"{path} holds no module")
    return top, ports, instances, aliases


def model_of(master, models):
    if master in models:
        return master
    match = FLAVOUR.match(master)
    if match and match.group(1) + "R" in models:
        return match.group(1) + "R"
    raise ChainError(f"no simulation model of {master}")


def trace_chains(ports, instances, aliases, models, chains):
    drivers = {}
    for name, (direction, bits) in ports.items():
        if direction == "input":
            for net in [f"{name}[{bit}]" for bit in bits] or [name]:
                drivers[net] = ("port", net, None)
    for name, source in aliases.items():
        drivers[name] = ("alias", source, None)
    cells = {}
    for master, name, connections in instances:
        directions = models[model_of(master, models)]
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if directions.get(pin) == "output" and not net.startswith("{"):
                if net in drivers:
                    raise ChainError(f"net {net} has two drivers")
                drivers[net] = ("cell", name, pin)
    scan_flops = {name for name, (master, connections) in cells.items()
                  if "SI" in connections and "QN" in connections}

    found = []
    owner = {}
    for index in range(chains):
        output = f"scan_out[{index}]"
        net = output
        flops = []
        through = []
        inverters = 0
        buffers = 0
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"chain {index}: the path from {output} runs in a loop at {net}")
            seen.add(net)
            if net not in drivers:
                raise ChainError(f"chain {index}: net {net} has no driver")
            kind, name, pin = drivers[net]
            if kind == "port":
                if name != f"scan_in[{index}]":
                    raise ChainError(f"chain {index}: {output} is reached from {name}, not from scan_in[{index}]")
                break
            if kind == "alias":
                net = name
                continue
            master, connections = cells[name]
            if name in scan_flops and pin == "QN":
                if name in owner:
                    raise ChainError(f"chain {index}: flop {name} is on chain {owner[name]} too")
                owner[name] = index
                flops.append(name)
                net = connections["SI"]
            elif BUFFER.match(master) and "A" in connections:
                buffers += 1
                through.append(name)
                net = connections["A"]
            elif INVERTER.match(master) and "A" in connections:
                inverters += 1
                through.append(name)
                net = connections["A"]
            else:
                raise ChainError(f"chain {index}: can't trace through {master} {name} (pin {pin} drives {net})")
        if not flops:
            raise ChainError(f"chain {index}: no flop between scan_in[{index}] and {output}")
        flops.reverse()
        found.append({"index": index, "flops": flops, "through": through, "length": len(flops), "buffers": buffers,
                      "inverters": inverters, "parity": (len(flops) + inverters) % 2})
    loose = sorted(scan_flops - set(owner))
    return found, loose


def read_spares(path):
    """{instance: master} of a spare list."""
    try:
        rows = [line.split("\t") for line in Path(path).read_text().splitlines() if line]
    except OSError as error:
        raise ChainError(f"spare list {path}: {error.strerror}")
    if not rows or rows[0][:2] != ["instance", "cell"] or any(len(row) < 2 for row in rows):
        raise ChainError(f"{path} is not a spare list of instance and cell")
    return {row[0]: row[1] for row in rows[1:]}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def off_chains(instances, models, found, spares, taken=frozenset()):
    """Flops on no chain by class, and the faults of the spare list against the netlist.

    A reset synchronizer is recognised as the scan stage does it: its first stages have
    asynchronous pins, and the stage after them is fed, through buffers and inverters, by one.
    """
    pins = {name: models[model_of(master, models)] for master, name, _ in instances}
    drivers = {}
    for master, name, connections in instances:
        for pin, net in connections.items():
            if pins[name].get(pin) == "output":
                drivers[net] = name
    cells = {name: (master, connections) for master, name, connections in instances}

    def flop(name):
        return pins[name].get("CLK") == "input" and ("Q" in pins[name] or "QN" in pins[name])

    def asynchronous(name):
        return flop(name) and ("RESETN" in pins[name] or "SETN" in pins[name])

    def fed_by_asynchronous(name):
        net = cells[name][1].get("D")
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            master, connections = cells[drivers[net]]
            if not (BUFFER.match(master) or INVERTER.match(master)) or "A" not in connections:
                return asynchronous(drivers[net])
            net = connections["A"]
        return False

    chained = {plain(name): chain["index"] for chain in found for name in chain["flops"] + chain["through"]}
    classes = {"spare": [], "taken": [], "synchronizer": [], "other": []}
    faults = []
    for master, name, connections in instances:
        if not flop(name) or plain(name) in chained:
            continue
        synchronizer = asynchronous(name) or fed_by_asynchronous(name)
        if plain(name) in taken:
            classes["taken"].append(name)
        elif plain(name) in spares:
            classes["spare"].append(name)
            if synchronizer:
                faults.append(f"listed spare {plain(name)} is a reset synchronizer")
        elif synchronizer:
            classes["synchronizer"].append(name)
        else:
            classes["other"].append(name)

    masters = {plain(name): master for master, name, _ in instances}
    for name, master in sorted(spares.items()):
        if name not in masters:
            faults.append(f"listed spare {name} is not in the netlist")
            continue
        if masters[name] != master:
            faults.append(f"listed spare {name} is a {masters[name]} in the netlist, not a {master}")
        if name in chained:
            faults.append(f"listed spare {name} is on chain {chained[name]}")
    return {kind: sorted(names) for kind, names in classes.items()}, faults


def wrappers(masters, models):
    """Modules for the cell flavours that the kit's models lack, each instantiating its RVT twin."""
    text = []
    for master in sorted(masters):
        if master in models:
            continue
        twin = model_of(master, models)
        pins = models[twin]
        text.append(f"module {master} ({', '.join(pins)});")
        for pin, direction in pins.items():
            text.append(f"  {direction} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        text.append(f"  {twin} base ({connections});")
        text.append("endmodule")
        text.append("")
    return "\n".join(text)


def testbench(top, ports, chains, cycles, pattern_file, period):
    held = {"clk", "axi_clk", "rst_n", "axi_rst_n", "scan_en", "scan_in", "scan_out"}
    connections = [f"    .{name}({name})" for name in ("clk", "axi_clk", "rst_n", "axi_rst_n", "scan_en", "scan_in", "scan_out")]
    for name, (direction, _) in ports.items():
        if name in held:
            continue
        connections.append(f"    .{name}('0)" if direction == "input" else f"    .{name}()")
    return f"""`timescale 1ns/1ps
module scan_shift_tb;

  // the synchronizer flops are off the chains, and the resets stay asserted to keep them still
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] pattern [{cycles}];

  {top} dut (
{(","+chr(10)).join(connections)}
  );

  // both clocks at the shift rate and in phase, as the divider passes clk through
  always #({period / 2}) clk = ~clk;
  always #({period / 2}) axi_clk = ~axi_clk;

  initial begin
    $readmemb("{pattern_file}", pattern);
    scan_in = pattern[0];
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      $display("shift %0d %b", cycle, scan_out);
      if (cycle + 1 < {cycles}) begin
        scan_in = pattern[cycle + 1];
      end
    end
    $display("shift done");
    $finish;
  end

endmodule
"""


def check(found, samples, pattern, chains):
    """Sample k is taken after rising edge k + 1, so the bit shifted in before edge 1 shows after edge L."""
    for chain in found:
        index = chain["index"]
        length = chain["length"]
        column = chains - 1 - index
        errors = []
        for cycle, bits in enumerate(samples):
            source = cycle + 1 - length
            if source < 0:
                continue
            seen = bits[column]
            expected = str(int(pattern[source][column]) ^ chain["parity"])
            if seen != expected:
                errors.append((cycle, seen, expected))
        chain["checked"] = max(0, len(samples) + 1 - length)
        chain["errors"] = errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the testbench, the log and the report")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="the project's macro and cell models")
    parser.add_argument("--simulator", required=True,
                        help="simulator command; {top} and {files} are replaced by the top and a file list")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--margin", type=int, default=64, help="cycles shifted beyond the longest chain")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", help="spare list; every flop on no chain must then be a spare or a reset synchronizer")
    parser.add_argument("--taken", help="spares that a change took, which are listed off the chains as well")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = out / "scan_shift.rpt"
    start = time.time()
    lines = [f"netlist {args.netlist}"]
    # lines for the report only, to keep the console short
    quiet = set()

    def finish(failed, message):
        lines.append(f"result {'FAIL' if failed else 'PASS'}: {message}")
        lines.append(f"run time {time.time() - start:.0f} s")
        report.write_text("\n".join(lines) + "\n")
        print("\n".join(line for index, line in enumerate(lines) if index not in quiet))
        sys.exit(1 if failed else 0)

    # chains
    if not Path(args.netlist).is_file():
        finish(True, f"netlist {args.netlist} not found")
    try:
        models, _ = read_models(args.cells + args.models)
        top, ports, instances, aliases = read_netlist(args.netlist)
        for name in ("scan_en", "scan_in", "scan_out", "clk", "axi_clk"):
            if name not in ports:
                raise ChainError(f"the netlist has no port {name}")
        if len(ports["scan_in"][1]) != args.chains or len(ports["scan_out"][1]) != args.chains:
            raise ChainError(f"scan_in and scan_out are not {args.chains} bits wide")
        found, loose = trace_chains(ports, instances, aliases, models, args.chains)
        cell_text = wrappers({master for master, _, _ in instances}, models)
        if args.spares:
            spares = read_spares(args.spares)
            taken = read_spares(args.taken) if args.taken else {}
            classes, spare_faults = off_chains(instances, models, found, spares, taken)
    except ChainError as error:
        finish(True, str(error))
    total = sum(chain["length"] for chain in found)
    lines.append(f"traced {len(found)} chains, {total} flops, {len(loose)} scan flops on no chain")
    for name in loose[:20]:
        lines.append(f"  on no chain: {name}")
    if args.spares:
        lines.append(f"off the chains: {len(classes['spare'])} spare flops (from the spare list), "
                     f"{len(classes['synchronizer'])} reset synchronizer flops, {len(classes['other'])} other flops")
        if args.taken:
            lines.append(f"off the chains: {len(classes['taken'])} flops that a change took from the spares "
                         f"({args.taken}), invisible to scan tests")
            for name in classes["taken"]:
                lines.append(f"  taken: {name}")
        for name in classes["synchronizer"]:
            lines.append(f"  synchronizer: {name}")
        for name in classes["other"][:20]:
            lines.append(f"  other: {name}")
        for name in classes["spare"]:
            quiet.add(len(lines))
            lines.append(f"  spare: {name}")
        lines.append(f"spare list {args.spares}: {len(spares)} cells, {len(spare_faults)} faults")
        for fault in spare_faults[:20]:
            lines.append(f"  {fault}")
    print(f"traced {len(found)} chains with {total} flops in {time.time() - start:.0f} s")

    # pattern and testbench
    cycles = max(chain["length"] for chain in found) + args.margin
    generator = random.Random(args.seed)
    pattern = ["".join(generator.choice("01") for _ in range(args.chains)) for _ in range(cycles)]
    pattern_file = out / "pattern.mem"
    pattern_file.write_text("\n".join(pattern) + "\n")
    (out / "scan_shift_tb.sv").write_text(testbench(top, ports, args.chains, cycles, pattern_file, args.period))
    (out / "cells.v").write_text(cell_text)
    files = [*args.cells, *args.models, out / "cells.v", Path(args.netlist).resolve(), out / "scan_shift_tb.sv"]
    (out / "files.f").write_text("\n".join(str(Path(name).resolve()) for name in files) + "\n")

    # simulation
    command = [word.replace("{top}", "scan_shift_tb").replace("{files}", str(out / "files.f"))
               for word in shlex.split(args.simulator)]
    lines.append("simulator " + " ".join(command))
    simulation_start = time.time()
    with open(out / "simulation.log", "w") as log:
        result = subprocess.run(command, cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
    lines.append(f"simulation {time.time() - simulation_start:.0f} s, exit {result.returncode}, {cycles} shift cycles")
    samples = [None] * cycles
    for cycle, bits in re.findall(r"^shift (\d+) ([01xzXZ]+)\s*$", result.stdout, re.M):
        if int(cycle) < cycles and len(bits) == args.chains:
            samples[int(cycle)] = bits.lower()
    missing = [cycle for cycle, bits in enumerate(samples) if bits is None]
    if result.returncode != 0 or missing or "shift done" not in result.stdout:
        tail = "\n".join(result.stdout.strip().splitlines()[-10:])
        lines.append(tail)
        finish(True, f"the simulation ended with exit {result.returncode} and {len(missing)} of {cycles} "
                     f"samples missing (see {out / 'simulation.log'})")

    # arrival of every bit
    check(found, samples, pattern, args.chains)
    lines.append("")
    lines.append(f"{'chain':>5} {'length':>6} {'output':>6} {'buffers':>7} {'inverters':>9} {'checked':>7} {'errors':>6} "
                 f"result  first flop / last flop")
    for chain in found:
        result_word = "pass" if not chain["errors"] and chain["checked"] > 0 else "FAIL"
        lines.append(f"{chain['index']:>5} {chain['length']:>6} {'inv' if chain['parity'] else 'same':>6} "
                     f"{chain['buffers']:>7} {chain['inverters']:>9} {chain['checked']:>7} {len(chain['errors']):>6} "
                     f"{result_word:<7} {chain['flops'][0]} / {chain['flops'][-1]}")
        for cycle, seen, expected in chain["errors"][:3]:
            lines.append(f"{'':>6}after rising edge {cycle + 1}: scan_out[{chain['index']}] = {seen}, expected {expected}")
    lines.append("")
    failed = [chain["index"] for chain in found if chain["errors"] or chain["checked"] == 0]
    lines.append(f"chains {len(found)}, flops {total}, longest {max(chain['length'] for chain in found)}, "
                 f"shortest {min(chain['length'] for chain in found)}, failing {len(failed)}")
    if loose:
        finish(True, f"{len(loose)} scan flops are on no chain")
    if args.spares and (classes["other"] or spare_faults):
        finish(True, f"{len(classes['other'])} flops on no chain are neither spares nor reset synchronizers, "
                     f"{len(spare_faults)} faults of the spare list")
    if failed:
        finish(True, f"failing chains: {' '.join(map(str, failed))}")
    finish(False, f"every bit of {len(found)} chains arrived after its chain length with its polarity, no X after the flush")


if __name__ == "__main__":
    main()
