#!/usr/bin/env python3
"""Count a routed netlist's hold buffers by the class of path they sit on, and its cells and cell area by class."""

import argparse
import re
import sys
from collections import Counter, defaultdict

CLASSES = ("port", "macro", "scan", "partition", "other")
# cell classes, in the table's order
CELL_CLASSES = ("flops", "clock gates", "register inverters", "adder inverters", "other inverters", "ties",
                *(f"hold {kind}" for kind in CLASSES), "repair buffers", "clock tree", "logic")
FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
INVERTER = re.compile(r"(INV|CKINV)")
ADDER = re.compile(r"(FA|HA)x")
# repair cells by instance name prefix
REPAIR_PREFIXES = ("rebuffer", "split", "input", "output", "load_slew", "load", "max_cap", "max_length", "max",
                   "wire", "clone", "gate_clone", "scan_en_buffer", "scan_out_buffer")
CLOCK_PREFIXES = ("clkbuf", "clkload", "cts")


def read_directions(lef_files):
    directions = defaultdict(dict)
    sizes = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "SIZE" and macro and not pin and macro not in sizes:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions, sizes


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    inputs, outputs = set(), set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            bits = [name]
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            (inputs if kind == "input" else outputs).update(bits)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = net
        instances[name.rstrip()] = (master, connections)
    return inputs, outputs, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="hold", help="instance name prefix of hold repair buffers")
    parser.add_argument("--macro", default="fakeregfile_64x64")
    parser.add_argument("--partition", default="bsa_port")
    parser.add_argument("--only-new", help="earlier netlist whose hold buffers are left out")
    parser.add_argument("--label", default="")
    parser.add_argument("--clock", nargs="+", default=["clk_smp", "clk_cfg"], help="clock ports, where present")
    parser.add_argument("--classes-only", action="store_true", help="print only the table of cells by class")
    parser.add_argument("--prefixes", action="store_true", help="also list the repair buffers by name prefix")
    args = parser.parse_args()

    directions, sizes = read_directions(args.lef)
    inputs, outputs, instances = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"error: no instances read from {args.netlist}")
    missing = {master for master, _ in instances.values() if master not in directions}
    if missing:
        sys.exit(f"error: no LEF direction for {sorted(missing)[:5]}")

    driver_of, loads_of = {}, defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f"error: {master} has no pin {pin}")
            if direction == "OUTPUT":
                driver_of[net] = (name, pin)
            elif direction == "INPUT":
                loads_of[net].append((name, pin))

    def is_buffer(name):
        master = instances[name][0]
        return re.match(r"(BUF|HB)", master) is not None

    def is_hold(name):
        return name.startswith(args.prefix) and is_buffer(name)

    def output_net(name):
        master, connections = instances[name]
        for pin, net in connections.items():
            if directions[master][pin] == "OUTPUT":
                return net
        return None

    def input_net(name):
        master, connections = instances[name]
        for pin, net in connections.items():
            if directions[master][pin] == "INPUT":
                return net
        return None

    def from_port(name):
        net = input_net(name)
        for _ in range(64):
            if net in inputs:
                return True
            driver = driver_of.get(net)
            if driver is None or not is_buffer(driver[0]):
                return False
            net = input_net(driver[0])
        return False

    def sinks(name):
        found, stack, seen = [], [output_net(name)], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("PORT", net))
            for load, pin in loads_of.get(net, []):
                if is_buffer(load):
                    stack.append(output_net(load))
                else:
                    found.append((load, pin))
        return found

    def classify(name):
        if from_port(name):
            return "port"
        ends = sinks(name)
        kinds = set()
        for load, pin in ends:
            if load == "PORT":
                kinds.add("port")
                continue
            master = instances[load][0]
            if master == args.macro:
                kinds.add("macro")
            elif master == args.partition:
                kinds.add("partition")
            elif pin == "SI":
                kinds.add("scan")
            else:
                kinds.add("other")
        for kind in CLASSES:
            if kind in kinds:
                return kind
        return "other"

    # clock tree: buffers, inverters and gates from the clock ports to the sinks
    on_clock, gate_sinks = set(), {}

    def clock_sinks(net, path):
        found, stack, seen = [], [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads_of.get(net, []):
                master = instances[load][0]
                if is_buffer(load) or INVERTER.match(master):
                    path.add(load)
                    stack.append(output_net(load))
                elif master.startswith("ICG") and pin == "CLK":
                    path.add(load)
                    stack.append(instances[load][1].get("GCLK"))
                else:
                    found.append((load, pin))
        return found

    for port in args.clock:
        if port in inputs:
            clock_sinks(port, on_clock)
    for name in on_clock:
        if instances[name][0].startswith("ICG"):
            ends = clock_sinks(instances[name][1].get("GCLK"), set())
            gate_sinks[name] = {instances[load][0] for load, _ in ends}

    def name_prefix(name):
        name = name.lstrip("\\")
        for prefix in sorted(REPAIR_PREFIXES, key=len, reverse=True):
            if name.startswith(prefix) and (len(name) == len(prefix) or not name[len(prefix)].isalpha()):
                return prefix
        return None

    def driver_master(name):
        driver = driver_of.get(input_net(name))
        return instances[driver[0]][0] if driver else ""

    def cell_class(name):
        master = instances[name][0]
        bare = name.lstrip("\\")
        if FLOP.match(master):
            return "flops"
        if master.startswith(("TIEHI", "TIELO")):
            return "ties"
        if is_hold(name):
            return f"hold {classify(name)}"
        if master.startswith("ICG"):
            if gate_sinks.get(name) and gate_sinks[name] <= {args.macro}:
                return "clock tree"
            return "clock gates"
        if bare.startswith(CLOCK_PREFIXES) or name in on_clock:
            return "clock tree"
        if INVERTER.match(master) and FLOP.match(driver_master(name)):
            return "register inverters"
        if INVERTER.match(master) and ADDER.match(driver_master(name)):
            return "adder inverters"
        if name_prefix(name) and (is_buffer(name) or INVERTER.match(master)):
            return "repair buffers"
        if INVERTER.match(master):
            return "other inverters"
        return "logic"

    def cell_table():
        cells, area, blocks, block_area, prefixes = Counter(), Counter(), Counter(), 0.0, Counter()
        for name, (master, _) in instances.items():
            if master in (args.macro, args.partition):
                blocks[master] += 1
                block_area += sizes.get(master, 0.0)
                continue
            if master not in sizes:
                sys.exit(f"error: no LEF SIZE for {master}")
            kind = cell_class(name)
            cells[kind] += 1
            area[kind] += sizes[master]
            if kind == "repair buffers":
                prefixes[name_prefix(name)] += 1
        total = sum(cells.values())
        if total + sum(blocks.values()) != len(instances):
            sys.exit("error: the classes do not sum to the cell count")
        print(f"cells by class {args.label}: {total} cells, {sum(area.values()):,.1f} um2")
        print(f"{'class':<20} {'cells':>8} {'area um2':>10}")
        for kind in CELL_CLASSES:
            print(f"{kind:<20} {cells[kind]:>8} {area[kind]:>10.1f}")
        print(f"{'Total':<20} {total:>8} {sum(area.values()):>10.1f}")
        blocks_text = ", ".join(f"{count} {master}" for master, count in sorted(blocks.items())) or "none"
        print(f"{'macros, partitions':<20} {sum(blocks.values()):>8} {block_area:>10.1f}  ({blocks_text})")
        if args.prefixes:
            listed = ", ".join(f"{prefix} {count}" for prefix, count in prefixes.most_common())
            print(f"repair buffers by prefix: {listed}")

    if args.classes_only:
        cell_table()
        return

    old = set()
    if args.only_new:
        old = {name for name in read_netlist(args.only_new)[2] if name.startswith(args.prefix)}
    holds = [name for name in instances if is_hold(name) and name not in old]
    counts = Counter()
    delay_cells = Counter()
    for name in holds:
        kind = classify(name)
        counts[kind] += 1
        if instances[name][0].startswith("HB"):
            delay_cells[kind] += 1
    print(f"hold buffers {args.label}: {len(holds)} of {len(instances)} cells")
    print(f"{'class':<10} {'buffers':>8} {'delay cells':>12}")
    for kind in CLASSES:
        print(f"{kind:<10} {counts[kind]:>8} {delay_cells[kind]:>12}")
    print()
    cell_table()


if __name__ == "__main__":
    main()
