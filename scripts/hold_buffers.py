#!/usr/bin/env python3
"""Count a routed netlist's hold buffers by the class of path they sit on."""

import argparse
import re
import sys
from collections import Counter, defaultdict

CLASSES = ("port", "macro", "scan", "partition", "other")


def read_directions(lef_files):
    directions = defaultdict(dict)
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
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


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
    args = parser.parse_args()

    directions = read_directions(args.lef)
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


if __name__ == "__main__":
    main()
