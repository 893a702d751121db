#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
REPEATERS = re.compile(r"(BUF|INV|CKINV|CKBUF|HB)")
# Up the west column and down the east one, so that each chain starts and
# ends beside the south edge.
PARTITION_CHAIN_ORDER = [6, 4, 2, 0, 1, 3, 5, 7]


SLVT_LIMIT_PCT = 35


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]
        rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
        self.rows = [(int(x) / self.dbu, int(y) / self.dbu, int(n) * int(s) / self.dbu) for x, y, n, s in rows]
        self.components = {}
        for name, master, x, y, orient in re.findall(
                r"^\s+- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+) ;",
                section(text, "COMPONENTS"), re.M):
            self.components[unescape(name)] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
        self.pins = {}
        for block in section(text, "PINS").split("\n    - ")[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\w+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if layer and place and "USE SIGNAL" in block:
                self.pins[name] = (layer.group(1), int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
        self.blockages = [[int(v) / self.dbu for v in box] for box in re.findall(
            r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"))]
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "SPECIALNETS")))
        self.nets = {}
        self.net_of = {}
        for block in section(text, "NETS").split("\n    - ")[1:]:
            name = unescape(block.split()[0])
            pins = [(unescape(c), unescape(p)) for c, p in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])]
            self.nets[name] = pins
            for pin in pins:
                self.net_of[pin] = name
        self.signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "NETS")))

    def core(self):
        lx = min(r[0] for r in self.rows)
        ly = min(r[1] for r in self.rows)
        ux = max(r[0] + r[2] for r in self.rows)
        uy = max(r[1] for r in self.rows) + 0.27
        return lx, ly, ux, uy

    def edge(self, pin):
        layer, x, y = self.pins[pin]
        lx, ly, ux, uy = self.die
        distance = {"west": x - lx, "east": ux - x, "south": y - ly, "north": uy - y}
        return min(distance, key=distance.get)

    def driver(self, net):
        for component, pin in self.nets.get(net, []):
            if component == "PIN" or pin in OUTPUTS:
                return component, pin
        return None

    def box(self, name, sizes):
        master, x, y, orient = self.components[name]
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return x, y, x + w, y + h


def section(text, name):
    start = text.find("\n%s " % name)
    if start < 0:
        return ""
    return text[start:text.find("\nEND %s" % name, start)]


class Check:
    def __init__(self):
        self.misses = 0

    def expect(self, ok, what):
        print("%s %s" % ("ok  " if ok else "MISS", what))
        if not ok:
            self.misses += 1


def clock_root(layout, component):
    net = layout.net_of.get((component, "CLK"))
    for _ in range(64):
        driver = layout.driver(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return net
        master = layout.components[driver[0]][0]
        if "DFF" in master or master.startswith("SDF"):
            return None
        pin = "CLK" if (driver[0], "CLK") in layout.net_of else "A"
        net = layout.net_of.get((driver[0], pin))
    return None


def through_buffers(layout, net, forward):
    """Follows a net through single-input buffers and inverters."""
    for _ in range(8):
        if forward:
            loads = [c for c in layout.nets.get(net, []) if c[0] != "PIN" and c[1] not in OUTPUTS]
            if len(loads) != 1 or not REPEATERS.match(layout.components[loads[0][0]][0]):
                return loads
            net = layout.net_of.get((loads[0][0], "Y"))
        else:
            driver = layout.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver
            if not REPEATERS.match(layout.components[driver[0]][0]):
                return driver
            net = layout.net_of.get((driver[0], "A"))
    return None


def first_stage(layout, flop):
    """A flop fed by a flop of another clock that feeds one flop of its own."""
    source = through_buffers(layout, layout.net_of.get((flop, "D")), False)
    if not source or source[0] == "PIN" or source[1] not in ("QN", "Q"):
        return False
    own = clock_root(layout, flop)
    if clock_root(layout, source[0]) == own:
        return False
    loads = through_buffers(layout, layout.net_of.get((flop, "QN")), True)
    return len(loads) == 1 and loads[0][1] == "D" and clock_root(layout, loads[0][0]) == own


def chain_step(layout, net, chain, depth=0):
    """The next scan flop, partition or scan_out port, through repeaters."""
    port = "scan_out[%d]" % chain
    buffers = []
    for component, pin in layout.nets.get(net, []):
        if component == "PIN":
            if pin == port:
                return ("PIN", port)
            continue
        master = layout.components[component][0]
        if pin == "SI":
            return (component, "QN")
        if master == "bsa_port" and pin == "scan_in[%d]" % chain:
            return (component, "scan_out[%d]" % chain)
        if pin == "A" and REPEATERS.match(master):
            buffers.append(component)
    if depth < 64:
        for component in buffers:
            step = chain_step(layout, layout.net_of.get((component, "Y")), chain, depth + 1)
            if step:
                return step
    return None


def trace_chain(layout, chain):
    """Scan flops and partitions from scan_in[chain] to scan_out[chain]."""
    members = []
    net = "scan_in[%d]" % chain
    while len(members) <= len(layout.components):
        step = chain_step(layout, net, chain)
        if step is None:
            return members, False
        if step[0] == "PIN":
            return members, True
        members.append(step[0])
        net = layout.net_of.get(step)
    return members, False


def order_from_north(layout, names, key):
    placed = sorted((-layout.pins[n][2], key(n)) for n in names)
    keys = [k for _, k in placed]
    return keys == sorted(keys)


def check_port(layout, settings, sizes, check):
    lx, ly, ux, uy = layout.core()
    width, height = ux - lx, uy - ly
    print("core %.2f x %.2f um" % (width, height))

    # UTILIZATION AND SHAPE
    area = 0.0
    for name in layout.components:
        master = layout.components[name][0]
        if master in sizes and not master.startswith(("FILLER", "DECAP")):
            area += sizes[master][0] * sizes[master][1]
    target = float(settings["FLOORPLAN_UTILIZATION"]) / 100
    utilization = area / (width * height)
    check.expect(target - 0.02 <= utilization <= target + 0.12,
                 "utilization %.1f%% after placement, sized at %.0f%%" % (100 * utilization, 100 * target))
    aspect = float(settings["FLOORPLAN_ASPECT_RATIO"])
    check.expect(abs(height / width - aspect) < 0.03, "height:width %.3f (set %.3f)" % (height / width, aspect))

    # MACROS
    macros = {}
    for name, (master, x, y, orient) in layout.components.items():
        match = re.search(r"bank\D*(\d+)\D+(\d+)", name)
        if master == "fakeregfile_64x64" and match:
            macros[(int(match.group(1)), int(match.group(2)))] = name
    check.expect(sorted(macros) == [(b, j) for b in (0, 1) for j in range(6)], "12 macros, banks 0 and 1, index 0 to 5")
    channel = float(settings["MACRO_CHANNEL"])
    halo = float(settings["MACRO_HALO"])
    for (bank, index), name in sorted(macros.items()):
        orient = layout.components[name][3]
        wanted = [["FN", "N"], ["S", "FS"]][bank][index % 2]
        names = {"FN": "MY", "N": "R0", "S": "R180", "FS": "MX"}
        check.expect(orient == wanted, "%s is %s (%s)" % (name, orient, names[wanted]))
        box = layout.box(name, sizes)
        if bank == 0:
            check.expect(abs(box[3] - uy) < 0.05, "%s flush with the north core edge (%.3f um)" % (name, uy - box[3]))
        else:
            check.expect(abs(box[1] - ly) < 0.05, "%s flush with the south core edge (%.3f um)" % (name, box[1] - ly))
        if (1 - bank, index) in macros and bank == 0:
            other = layout.box(macros[(1, index)], sizes)
            check.expect(abs(other[0] - box[0]) < 0.001, "macro %d of both banks at one x" % index)
        if index % 2 == 0 and (bank, index + 1) in macros:
            gap = layout.box(macros[(bank, index + 1)], sizes)[0] - box[2]
            check.expect(abs(gap - channel) < 0.1, "bank %d pair %d channel %.3f um" % (bank, index // 2, gap))
        covered = any(b[0] <= box[0] - halo + 0.01 and b[1] <= max(box[1] - halo, ly) + 0.01 and
                      b[2] >= box[2] + halo - 0.01 and b[3] >= min(box[3] + halo, uy) - 0.01
                      for b in layout.blockages)
        check.expect(covered, "%s has a %.1f um keep-out" % (name, halo))
    boxes = [layout.box(n, sizes) for n in macros.values()]
    block = max(b[2] for b in boxes) - min(b[0] for b in boxes)
    pair = 2 * sizes["fakeregfile_64x64"][0] + channel
    check.expect(abs(block - 3 * pair) < 0.01, "macro block %.2f um wide (three pairs of %.2f um)" % (block, pair))
    middle = (lx + ux) / 2 - (max(b[2] for b in boxes) + min(b[0] for b in boxes)) / 2
    check.expect(abs(middle) < 1.0, "macro block centred (%.2f um off)" % middle)
    intruders = 0
    for name, (master, x, y, orient) in layout.components.items():
        if master in sizes and master != "fakeregfile_64x64":
            cell = layout.box(name, sizes)
            for b in boxes:
                if cell[0] < b[2] + halo - 0.01 and cell[2] > b[0] - halo + 0.01 and \
                        cell[1] < b[3] + halo - 0.01 and cell[3] > b[1] - halo + 0.01:
                    intruders += 1
    check.expect(intruders == 0, "%d cells inside the macros' keep-outs" % intruders)

    # PINS
    rx = [p for p in layout.pins if p.startswith("rx_data")]
    lanes = [p for p in layout.pins if re.match(r"lane\d_", p)]
    other = [p for p in layout.pins if p not in rx and p not in lanes]
    check.expect(all(layout.edge(p) == "west" for p in rx) and len(rx) == 384, "rx_data on the west edge")
    check.expect(all(layout.edge(p) == "east" for p in lanes) and len(lanes) == 428, "lanes on the east edge")
    check.expect(all(layout.edge(p) == "north" for p in other), "%d other ports on the north edge" % len(other))
    check.expect(order_from_north(layout, rx, lambda n: int(re.search(r"\[(\d+)\]", n).group(1))),
                 "rx_data in bit order from the north")
    check.expect(order_from_north(layout, lanes, lambda n: int(n[4])), "lanes in lane order from the north")


def check_top(layout, settings, sizes, check):
    lx, ly, ux, uy = layout.die
    width, height = ux - lx, uy - ly
    print("die %.2f x %.2f um" % (width, height))
    check.expect(abs(height / width - 1.2) < 0.01, "width:height 1:%.3f" % (height / width))

    # PARTITIONS
    parts = {}
    for name, (master, x, y, orient) in layout.components.items():
        match = re.search(r"(\d+)$", name)
        if master == "bsa_port" and match:
            parts[int(match.group(1))] = name
    check.expect(sorted(parts) == list(range(8)), "partitions 0 to 7")
    boxes = {i: layout.box(n, sizes) for i, n in parts.items()}
    for index, name in sorted(parts.items()):
        check.expect(layout.components[name][3] == "N", "%s is R0" % name)
    edge, spine, band = (float(settings[k]) for k in ("PARTITION_EDGE", "PARTITION_SPINE", "PARTITION_BAND"))
    for row in range(4):
        west, east = boxes[2 * row], boxes[2 * row + 1]
        check.expect(abs(west[1] - east[1]) < 0.001 and west[0] < east[0], "row %d: port %d west, %d east"
                     % (row, 2 * row, 2 * row + 1))
        check.expect(abs(west[0] - lx - edge) < 0.3 and abs(ux - east[2] - edge) < 0.3,
                     "row %d edge columns %.2f and %.2f um" % (row, west[0] - lx, ux - east[2]))
        check.expect(abs(east[0] - west[2] - spine) < 0.3, "row %d spine %.2f um" % (row, east[0] - west[2]))
        if row < 3:
            gap = west[1] - boxes[2 * row + 2][3]
            check.expect(0 < gap <= 12, "channel below row %d %.2f um" % (row, gap))
    check.expect(abs(uy - boxes[0][3] - band) < 0.3 and abs(boxes[6][1] - ly - band) < 0.3,
                 "bands %.2f and %.2f um" % (uy - boxes[0][3], boxes[6][1] - ly))

    # PINS
    def port(name):
        return int(re.match(r"[a-z]+(\d)", name).group(1))
    rx = [p for p in layout.pins if p.startswith("rx")]
    lanes = [p for p in layout.pins if re.match(r"lane\d_\d_", p)]
    south = [p for p in layout.pins if p.startswith(("ft_in", "scan", "test_mode"))]
    north = [p for p in layout.pins if p not in rx and p not in lanes and p not in south]
    check.expect(all(layout.edge(p) == "west" for p in rx) and len(rx) == 8 * 384, "rx on the west edge")
    check.expect(all(layout.edge(p) == "east" for p in lanes) and len(lanes) == 8 * 428, "lanes on the east edge")
    check.expect(all(layout.edge(p) == "south" for p in south), "feedthrough in and scan on the south edge")
    check.expect(all(layout.edge(p) == "north" for p in north), "%d other ports on the north edge" % len(north))
    check.expect(order_from_north(layout, rx, port), "rx in port order from the north")
    check.expect(order_from_north(layout, lanes, port), "lanes in port order from the north")


def check_scan(layout, settings, check):
    flops = {n for n, c in layout.components.items() if c[0].startswith("SDF")}
    chains = {}
    for entry in settings["SCAN_CHAINS"].split():
        clock, first, count = entry.split(":")
        for chain in range(int(first), int(first) + int(count)):
            chains[chain] = clock
    partition_chains = int(settings.get("SCAN_PARTITION_CHAINS", "0"))
    found = set()
    lengths = defaultdict(list)
    for chain in sorted(set(chains) | set(range(partition_chains))):
        members, closed = trace_chain(layout, chain)
        check.expect(closed, "chain %d runs from scan_in[%d] to scan_out[%d]" % (chain, chain, chain))
        own = [m for m in members if m in flops]
        found.update(own)
        if chain in chains:
            clocks = {clock_root(layout, m) for m in own}
            check.expect(clocks == {chains[chain]}, "chain %d: %d flops, clocks %s" % (chain, len(own), sorted(map(str, clocks))))
            lengths[chains[chain]].append(len(own))
            check.expect(not any(first_stage(layout, m) for m in own), "chain %d holds no synchronizer first stage" % chain)
        else:
            parts = [m for m in members if layout.components[m][0] == "bsa_port"]
            check.expect(parts == ["u_port%d" % i for i in PARTITION_CHAIN_ORDER],
                         "chain %d through %s" % (chain, " ".join(parts)))
    for clock, counts in lengths.items():
        check.expect(max(counts) - min(counts) <= 1, "chains of %s balanced: %s" % (clock, counts))
    check.expect(found == flops, "every scan flop on a chain (%d of %d)" % (len(found), len(flops)))
    loads = [c for c in layout.nets.get("scan_en", []) if c[0] != "PIN"]
    tree = [n for n in layout.nets if n.startswith("scan_en_tree")]
    biggest = max([len(layout.nets[n]) - 1 for n in tree] + [0])
    check.expect(len(loads) <= 24 and tree and biggest <= 25,
                 "scan_en tree: %d loads on the port, %d branches of at most %d" % (len(loads), len(tree), biggest))


def main():
    parser = argparse.ArgumentParser(description="Fails on any miss of the floorplan and scan targets in a placed DEF.")
    parser.add_argument("--level", required=True, choices=["bsa_port", "bsa_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    sizes = read_sizes(args.lef)
    layout = Def(args.def_file)
    check = Check()

    if args.level == "bsa_port":
        check_port(layout, settings, sizes, check)
    else:
        check_top(layout, settings, sizes, check)
    check_scan(layout, settings, check)

    # LAYERS
    top = settings["MAX_ROUTING_LAYER"]
    number = int(top[1:])
    pin_layers = {layer for layer, x, y in layout.pins.values()}
    check.expect(max(int(l[1:]) for l in pin_layers | layout.signal_layers) <= number,
                 "signal pins and wires on %s at most (%s)" % (top, " ".join(sorted(pin_layers | layout.signal_layers))))
    supply = sorted(layout.special_layers, key=lambda l: int(l[1:]))
    if args.level == "bsa_port":
        check.expect(supply[-1] == "M5", "supplies up to M5 (%s)" % " ".join(supply))
    else:
        check.expect({"M8", "M9"} <= set(supply), "M8 and M9 supply mesh (%s)" % " ".join(supply))

    # VT MIX
    # SLVT on at most 35% of the standard cells, taps and fillers aside.
    cells = [c[0] for c in layout.components.values() if c[0].endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R"))
             and not c[0].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / max(1, len(cells))
    check.expect(share <= SLVT_LIMIT_PCT, "SLVT on %.1f%% of %d cells (at most %d%%)" % (share, len(cells), SLVT_LIMIT_PCT))

    print("%d misses" % check.misses)
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
