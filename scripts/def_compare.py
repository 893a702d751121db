#!/usr/bin/env python3
"""Compare two routed DEFs of one design, to show what an ECO changed.

Reports, and fails (exit 1) under --metal-only if any of these differ:
  - the die area, rows, pins (name, place, shapes) and COMPONENTS (name,
    master, status, place, orientation)
  - each net's connections (NETS and SPECIALNETS)
and lists, without failing, what changed in the wiring: via definitions, and
wire and via segments added and removed, by net class (signal, clock, supply)
and by layer. Exit 2 on a file that can't be read.

    def_compare.py REF.def NEW.def [--metal-only]
"""

import argparse
import collections
import re
import sys

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS")


def read_def(path):
    """Statements of each section, and the header lines outside them."""
    with open(path) as f:
        text = f.read()
    out = {name: [] for name in SECTIONS}
    out["HEADER"] = []
    pos = 0
    section_re = re.compile(r"^(%s) \d+ ;\s*$" % "|".join(SECTIONS), re.M)
    while True:
        m = section_re.search(text, pos)
        head = text[pos:m.start() if m else len(text)]
        for line in head.splitlines():
            line = line.strip()
            if line and not line.startswith("#") and not line.startswith("END "):
                out["HEADER"].append(line)
        if not m:
            break
        name = m.group(1)
        end = text.index("\nEND %s" % name, m.end())
        body = text[m.end():end]
        for stmt in body.split(";"):
            stmt = " ".join(stmt.split())
            if stmt:
                out[name].append(stmt)
        pos = text.index("\n", end + 1)
    return out


def keyed(stmts):
    """Statements of a section by their object's name ('- NAME ...')."""
    out = {}
    for stmt in stmts:
        if not stmt.startswith("- "):
            raise ValueError("unparsed statement: %s" % stmt[:80])
        out[stmt.split()[1]] = stmt
    return out


def split_net(stmt):
    """A net's connections, class and routing segments."""
    routing_at = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", stmt)
    head = stmt[:routing_at.start()] if routing_at else stmt
    routing = stmt[routing_at.start():] if routing_at else ""
    # Everything that follows the routing belongs to it, up to another
    # property (+ USE, + SOURCE, ...), which goes back to the head.
    tail = re.search(r"\+ (USE|SOURCE|WEIGHT|PROPERTY)\b.*$", routing)
    if tail:
        head = head + " " + tail.group(0)
        routing = routing[:tail.start()]
    use = re.search(r"\+ USE (\w+)", head)
    conns = tuple(sorted(re.findall(r"\( ([^ ]+) ([^ ]+) \)", head)))
    segments = []
    for seg in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) | NEW ", routing):
        seg = seg.strip()
        if seg:
            segments.append(seg)
    return conns, (use.group(1) if use else "SIGNAL"), segments


def net_class(name, use, special):
    if special or use in ("POWER", "GROUND"):
        return "supply"
    if use == "CLOCK":
        return "clock"
    return "signal"


def compare(ref, new, metal_only):
    failures = []
    lines = []

    def same(title, a, b):
        if a != b:
            failures.append(title)
            lines.append("DIFFERS  %s" % title)
        else:
            lines.append("same     %s" % title)

    same("header (design, units, die area, rows, tracks)",
         [l for l in ref["HEADER"] if not l.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS"))],
         [l for l in new["HEADER"] if not l.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS"))])
    ref_comp, new_comp = keyed(ref["COMPONENTS"]), keyed(new["COMPONENTS"])
    moved = sorted(n for n in set(ref_comp) | set(new_comp) if ref_comp.get(n) != new_comp.get(n))
    same("COMPONENTS: %d against %d, %d differ" % (len(ref_comp), len(new_comp), len(moved)),
         ref_comp, new_comp)
    for name in moved[:10]:
        lines.append("    %s\n      ref: %s\n      new: %s" % (name, ref_comp.get(name), new_comp.get(name)))
    same("PINS: %d against %d" % (len(ref["PINS"]), len(new["PINS"])),
         keyed(ref["PINS"]), keyed(new["PINS"]))

    added = collections.Counter()
    removed = collections.Counter()
    nets_changed = collections.Counter()
    conn_diff = []
    for section in ("NETS", "SPECIALNETS"):
        special = section == "SPECIALNETS"
        ref_nets, new_nets = keyed(ref[section]), keyed(new[section])
        for name in sorted(set(ref_nets) | set(new_nets)):
            if name not in ref_nets or name not in new_nets:
                conn_diff.append(name)
                continue
            rc, ruse, rseg = split_net(ref_nets[name])
            nc, nuse, nseg = split_net(new_nets[name])
            if rc != nc or ruse != nuse:
                conn_diff.append(name)
            cls = net_class(name, nuse, special)
            if rseg != nseg:
                nets_changed[cls] += 1
            rcount, ncount = collections.Counter(rseg), collections.Counter(nseg)
            for seg, k in (ncount - rcount).items():
                added[(cls, seg.split()[0])] += k
            for seg, k in (rcount - ncount).items():
                removed[(cls, seg.split()[0])] += k
    same("net connections (NETS and SPECIALNETS): %d nets differ" % len(conn_diff), [], conn_diff)
    for name in conn_diff[:10]:
        lines.append("    %s" % name)

    ref_vias, new_vias = keyed(ref["VIAS"]), keyed(new["VIAS"])
    lines.append("")
    lines.append("wiring (listed, not judged)")
    for name in sorted(set(new_vias) - set(ref_vias)):
        lines.append("  via definition added:   %s" % new_vias[name])
    for name in sorted(set(ref_vias) - set(new_vias)):
        lines.append("  via definition removed: %s" % ref_vias[name])
    for name in sorted(n for n in set(ref_vias) & set(new_vias) if ref_vias[n] != new_vias[n]):
        lines.append("  via definition changed: %s" % name)
    for cls in ("signal", "clock", "supply"):
        lines.append("  %-6s nets with changed wiring: %d" % (cls, nets_changed[cls]))
    keys = sorted(set(added) | set(removed))
    if keys:
        lines.append("  %-7s %-6s %10s %10s" % ("class", "layer", "added", "removed"))
        lines.append("  (a segment is a wire or via statement; a via segment is listed by its first layer)")
        for cls, layer in keys:
            lines.append("  %-7s %-6s %10d %10d" % (cls, layer, added[(cls, layer)], removed[(cls, layer)]))
    else:
        lines.append("  no segment added or removed")
    return failures, lines


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("ref")
    ap.add_argument("new")
    ap.add_argument("--metal-only", action="store_true",
                    help="fail unless cells, pins and connections are all the same")
    args = ap.parse_args()
    try:
        ref, new = read_def(args.ref), read_def(args.new)
    except (OSError, ValueError) as e:
        print("def_compare: cannot read: %s" % e)
        return 2
    for name, d in (("ref", ref), ("new", new)):
        if not d["COMPONENTS"] or not d["NETS"]:
            print("def_compare: %s has no COMPONENTS or NETS" % name)
            return 2
    failures, lines = compare(ref, new, args.metal_only)
    print("ref: %s\nnew: %s" % (args.ref, args.new))
    print("\n".join(lines))
    if args.metal_only:
        if failures:
            print("FAIL: not metal-only: %s" % "; ".join(failures))
            return 1
        print("PASS: metal-only (cells, pins and connections are the same)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
