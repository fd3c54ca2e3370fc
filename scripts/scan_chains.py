#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verilog_netlist import NetlistError, plain, read  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


class ChainError(Exception):
    pass


def progress(message):
    print(f"scan_chains: {message}", flush=True)


class Level:
    """Scan connections of one module, and the chains through it."""

    def __init__(self, module, children):
        self.module = module
        self.children = children
        self.loads = {}
        self.traced = {}
        for instance in module.instances.values():
            if SCAN_FLOP.match(instance.cell):
                self.add_loads(instance, ["SI"])
            elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                self.add_loads(instance, ["A"])
            elif instance.cell in children:
                child = children[instance.cell].module
                self.add_loads(instance, [port.name for port in child.ports.values()
                                          if port.direction == "input" and port.name.startswith("scan_in")])
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(("assign", target, None))
        self.scan_outputs = {}
        for port in module.ports.values():
            if port.direction == "output" and port.name.startswith("scan_out"):
                for bit in port.bits:
                    self.scan_outputs[bit] = bit

    def add_loads(self, instance, pins):
        for pin in pins:
            for index, net in enumerate(instance.pins.get(pin, [])):
                self.loads.setdefault(net, []).append(("pin", instance, (pin, index)))

    def next_stops(self, net):
        """Every scan load that a net reaches through buffers, inverters and assigns, with the inversions on the way."""
        stops = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.scan_outputs:
                stops.append(("output", current, inversions))
            for kind, target, pin in self.loads.get(current, []):
                if kind == "assign":
                    queue.append((target, inversions))
                    continue
                instance = target
                if SCAN_FLOP.match(instance.cell):
                    stops.append(("flop", instance, inversions))
                elif instance.cell in self.children:
                    stops.append(("child", instance, pin, inversions))
                else:
                    output = instance.pins.get("Y", [])
                    if len(output) == 1:
                        queue.append((output[0], inversions + (1 if INVERTER.match(instance.cell) else 0)))
        return stops

    def trace(self, start):
        """Chain from an input bit to a scan output: a list of steps and the total inversions."""
        if start in self.traced:
            return self.traced[start]
        steps = []
        inversions = 0
        net = start
        visited = set()
        while True:
            stops = self.next_stops(net)
            if not stops:
                raise ChainError(f"{self.module.name}: chain from {start} breaks after {len(steps)} steps at net {net}")
            if len(stops) > 1:
                names = ", ".join(describe(stop) for stop in stops[:4])
                raise ChainError(f"{self.module.name}: chain from {start} forks after {len(steps)} steps: {names}")
            stop = stops[0]
            inversions += stop[-1]
            if stop[0] == "output":
                result = (steps, inversions, stop[1])
                self.traced[start] = result
                return result
            if stop[0] == "flop":
                instance = stop[1]
                if instance.name in visited:
                    raise ChainError(f"{self.module.name}: chain from {start} loops at {plain(instance.name)}")
                visited.add(instance.name)
                steps.append(("flop", plain(instance.name)))
                inversions += 1
                output = instance.pins.get("QN", [])
                if len(output) != 1:
                    raise ChainError(f"{self.module.name}: flop {plain(instance.name)} has no QN net")
                net = output[0]
                continue
            _, instance, (pin, index), _ = stop
            child = self.children[instance.cell]
            child_port = child.module.ports[pin]
            inner_steps, inner_inversions, end = child.trace(child_port.bits[index])
            key = (plain(instance.name), child_port.bits[index])
            if key in visited:
                raise ChainError(f"{self.module.name}: chain from {start} enters {key} twice")
            visited.add(key)
            steps.append(("child", plain(instance.name), child_port.bits[index], end, len(inner_steps)))
            inversions += inner_inversions
            port_name = end.split("[")[0]
            position = child.module.ports[port_name].bits.index(end)
            connection = instance.pins.get(port_name, [])
            if len(connection) <= position:
                raise ChainError(f"{self.module.name}: {plain(instance.name)} leaves {end} unconnected")
            net = connection[position]


def check_scan_enable(module, enable="scan_en"):
    """Problems with the scan enables of a module: every scan flop's SE must come from the enable port
    through buffers, inverters and assigns alone, with an even number of inversions, so that the flop
    loads SI and reads no D pin whenever the port is 1."""
    port = module.ports.get(enable)
    if port is None or port.direction != "input" or len(port.bits) != 1:
        return [f"{module.name}: no one-bit input {enable}"], 0
    drivers = {}
    for instance in module.instances.values():
        if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            for net in instance.pins.get("Y", []):
                drivers[net] = instance
    for target, source in module.assigns:
        drivers[target] = source
    origin = {port.bits[0]: 0}

    def inversions_from_enable(net):
        path = []
        while net not in origin:
            if net in path:
                raise ChainError(f"a loop through {net}")
            path.append(net)
            driver = drivers.get(net)
            if driver is None:
                origin.update({step: None for step in path})
                return None
            if isinstance(driver, str):
                net = driver
                continue
            inputs = driver.pins.get("A", [])
            if len(inputs) != 1:
                raise ChainError(f"{plain(driver.name)} has no A connection")
            net = inputs[0]
        found = origin[net]
        # Number each net on the way with its inversions from the enable
        for step in reversed(path):
            if found is not None:
                driver = drivers[step]
                if not isinstance(driver, str) and INVERTER.match(driver.cell):
                    found += 1
            origin[step] = found
        return found

    problems = []
    flops = 0
    for instance in module.instances.values():
        if not SCAN_FLOP.match(instance.cell):
            continue
        flops += 1
        nets = instance.pins.get("SE", [])
        if len(nets) != 1:
            problems.append(f"{module.name}: scan flop {plain(instance.name)} has no SE connection")
            continue
        try:
            inversions = inversions_from_enable(nets[0])
        except ChainError as error:
            problems.append(f"{module.name}: SE of {plain(instance.name)}: {error}")
            continue
        if inversions is None:
            problems.append(f"{module.name}: SE of {plain(instance.name)} does not come from {enable}")
        elif inversions % 2:
            problems.append(f"{module.name}: SE of {plain(instance.name)} is {enable} inverted")
    if not flops:
        problems.append(f"{module.name}: no scan flops")
    return problems, flops


def describe(stop):
    if stop[0] == "output":
        return f"port {stop[1]}"
    return f"{stop[0]} {plain(stop[1].name)}"


def read_record(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            # chain N LENGTH FIRST LAST [BLOCK | from BLOCK]: the level's own flops, then the block's
            # chains, or with 'from' the block's chains first
            if (words[0] != "chain" or len(words) not in (5, 6, 7) or not words[1].isdigit()
                    or not words[2].isdigit() or (len(words) == 7 and words[5] != "from")):
                raise ChainError(f"{path}:{number}: cannot read '{line.strip()}'")
            names = [re.sub(r"\\([\[\]])", r"\1", word) for word in words[3:]]
            chains[int(words[1])] = {"length": int(words[2]), "first": names[0], "last": names[1],
                                     "block": names[-1] if len(names) > 2 else None,
                                     "block_first": len(names) == 4}
    if not chains:
        raise ChainError(f"{path}: no chains")
    return chains


def check_record(name, chains, record, child_records):
    """Hold the traced chains to the flow's record; return the list of differences."""
    problems = []
    if sorted(record) != list(range(len(chains))):
        problems.append(f"{name}: record lists chains {sorted(record)}, netlist has {len(chains)}")
    for number, chain in enumerate(chains):
        entry = record.get(number)
        if entry is None:
            continue
        own = [step[1] for step in chain["steps"] if step[0] == "flop"]
        if len(own) != entry["length"]:
            problems.append(f"{name}: chain {number} has {len(own)} flops, record {entry['length']}")
        if own and (own[0] != entry["first"] or own[-1] != entry["last"]):
            problems.append(f"{name}: chain {number} runs {own[0]} to {own[-1]}, "
                            f"record {entry['first']} to {entry['last']}")
        children = [step for step in chain["steps"] if step[0] == "child"]
        own_steps = [("flop", flop) for flop in own]
        if entry["block_first"]:
            if own and chain["steps"][-len(own):] != own_steps:
                problems.append(f"{name}: chain {number} mixes its own flops with those of a block, "
                                f"or does not end on its own flops")
        elif chain["steps"][:len(own)] != own_steps:
            problems.append(f"{name}: chain {number} mixes its own flops with those of a block, "
                            f"or does not start with its own flops")

        # A chain that runs through a block must pass each of its chains in turn
        if entry["block"]:
            passes = [(step[1], step[2]) for step in children]
            wanted = [(entry["block"], f"scan_in[{inner}]") for inner in range(len(child_records))]
            if passes != wanted:
                problems.append(f"{name}: chain {number} passes {passes[:5]}, expected {entry['block']} "
                                f"scan_in[0] to scan_in[{len(child_records) - 1}] in turn")
        elif children:
            problems.append(f"{name}: chain {number} enters {children[0][1]}, which its record does not name")
        for step in children:
            inner = child_records.get(step[2])
            if inner is None:
                problems.append(f"{name}: no record of {step[1]} for its chain from {step[2]}")
            elif step[4] != inner:
                problems.append(f"{name}: chain {number} passes {step[4]} flops of {step[1]} from {step[2]}, "
                                f"record {inner}")
    return problems


def write_header(path, level, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = "".join(str(chain["inversions"] % 2) for chain in reversed(chains))
    with open(path, "w") as out:
        out.write(f"// Scan chains of {level}, traced from its netlist\n\n")
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit [CHAINS-1:0] CHAIN_INVERTS = {len(chains)}'b{inversions};\n")
        out.write(f"localparam int LONGEST_CHAIN = {max(chain['length'] for chain in chains)};\n")


def swap_text(text, instance_a, instance_b):
    """The netlist text with the SI connections of two flops exchanged."""
    def si_span(instance):
        body = text[instance.start:instance.end]
        match = re.search(r"\.SI\s*\(([^()]*)\)", body)
        if not match:
            raise ChainError(f"no SI connection in the text of {plain(instance.name)}")
        return instance.start + match.start(1), instance.start + match.end(1)

    spans = sorted([si_span(instance_a), si_span(instance_b)])
    first = text[spans[0][0]:spans[0][1]]
    second = text[spans[1][0]:spans[1][1]]
    return text[:spans[0][0]] + second + text[spans[0][1]:spans[1][0]] + first + text[spans[1][1]:]


def cut_text(text, instance):
    body = text[instance.start:instance.end]
    changed, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI(1'b0)", body)
    if count != 1:
        raise ChainError(f"no SI connection in the text of {plain(instance.name)}")
    return text[:instance.start] + changed + text[instance.end:]


def enable_text(text, instance):
    body = text[instance.start:instance.end]
    changed, count = re.subn(r"\.SE\s*\([^()]*\)", ".SE(1'b0)", body)
    if count != 1:
        raise ChainError(f"no SE connection in the text of {plain(instance.name)}")
    return text[:instance.start] + changed + text[instance.end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True, help="netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--record", type=Path, required=True, help="the flow's scan_chains.txt of the level")
    parser.add_argument("--child", nargs=3, metavar=("MODULE", "NETLIST", "RECORD"), action="append", default=[],
                        help="a hardened block inside the level, with its netlist and record")
    parser.add_argument("--header", type=Path, help="write the bench's chain parameters here")
    parser.add_argument("--json", type=Path, help="write the traced chains here")
    parser.add_argument("--break", dest="damage", choices=["swap", "cut", "enable"],
                        help="write a damaged copy of the level's netlist instead")
    parser.add_argument("--output", type=Path, help="damaged copy")
    args = parser.parse_args()
    started = time.time()

    try:
        # Read the netlists
        children = {}
        child_records = {}
        for module_name, netlist, record in args.child:
            progress(f"reading {netlist}")
            modules, _ = read(netlist)
            if module_name not in modules:
                raise ChainError(f"{netlist} has no module {module_name}")
            children[module_name] = Level(modules[module_name], {})
            for number, entry in read_record(Path(record)).items():
                child_records[f"scan_in[{number}]"] = entry["length"]
        progress(f"reading {args.netlist}")
        modules, text = read(args.netlist)
        if args.top not in modules:
            raise ChainError(f"{args.netlist} has no module {args.top}")
        level = Level(modules[args.top], children)

        # Damage a copy of the netlist
        if args.damage:
            steps, _, _ = level.trace(level.module.ports["scan_in"].bits[-1])
            by_name = {plain(instance.name): instance for instance in level.module.instances.values()}
            flops = [by_name[step[1]] for step in steps if step[0] == "flop"]
            if len(flops) < 300:
                raise ChainError(f"chain 0 has only {len(flops)} flops")
            if args.damage == "swap":
                damaged = swap_text(text, flops[100], flops[200])
                progress(f"SI of {plain(flops[100].name)} and {plain(flops[200].name)} (flops 101 and 201 "
                         f"of chain 0) swapped")
            elif args.damage == "cut":
                damaged = cut_text(text, flops[150])
                progress(f"chain 0 cut at flop 151, {plain(flops[150].name)}, whose SI is tied low")
            else:
                damaged = enable_text(text, flops[120])
                progress(f"SE of flop 121 of chain 0, {plain(flops[120].name)}, tied low")
            args.output.parent.mkdir(parents=True, exist_ok=True)
            args.output.write_text(damaged)
            progress(f"damaged copy written to {args.output}")
            return 0

        # Trace every chain from its scan input
        inputs = level.module.ports.get("scan_in")
        if inputs is None:
            raise ChainError(f"{args.top} has no scan_in port")
        chains = []
        for number, bit in enumerate(reversed(inputs.bits)):
            steps, inversions, end = level.trace(bit)
            length = sum(1 if step[0] == "flop" else step[4] for step in steps)
            if end != f"scan_out[{number}]":
                raise ChainError(f"chain from {bit} ends at {end}, not scan_out[{number}]")
            chains.append({"input": bit, "output": end, "length": length, "inversions": inversions,
                           "steps": steps})
            parts = ", ".join(f"{step[1]} {step[2]} ({step[4]})" for step in steps if step[0] == "child")
            progress(f"chain {number}: {bit} to {end}, {length} flops, {inversions} inversions"
                     + (f", through {parts}" if parts else ""))

        # Every scan flop reads SI, never D, while scan_en is 1 (the shift mode's exceptions rest on it)
        problems, flops = check_scan_enable(level.module)
        for problem in problems[:20]:
            progress(f"ERROR {problem}")
        if problems:
            raise ChainError(f"{len(problems)} scan flops whose SE is not scan_en")
        progress(f"the SE pins of all {flops} scan flops come from scan_en without inversion")

        # Cross-check with the flow's record
        problems = check_record(args.top, chains, read_record(args.record), child_records)
        for problem in problems:
            progress(f"ERROR {problem}")
        if problems:
            raise ChainError(f"{len(problems)} differences from {args.record}")
        progress(f"every chain agrees with {args.record}")

        if args.header:
            args.header.parent.mkdir(parents=True, exist_ok=True)
            write_header(args.header, args.top, chains)
            progress(f"chain parameters written to {args.header}")
        if args.json:
            summary = [{key: chain[key] for key in ("input", "output", "length", "inversions")} for chain in chains]
            args.json.write_text(json.dumps(summary, indent=1) + "\n")
    except (ChainError, NetlistError, OSError, KeyError) as error:
        progress(f"FAIL {error}")
        return 1
    progress(f"done in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
