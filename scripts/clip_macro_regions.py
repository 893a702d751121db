#!/usr/bin/env python3
"""Cut a routed level's GDS down to the footprints of one macro's instances.

The level's own sign-off judges its wiring over a macro against the macro's
abstract (its LEF pins and obstructions), which hides the shapes that lie on
the macro's pins. A level above holds the macro as the empty cell that the
GDS carries, and judges those shapes alone. This script writes a GDS of just
those footprints, flattened, with the macro cells empty as in the GDS, so
that the kit's deck can be run on what the level above will see:

    clip_macro_regions.py --def L.def --gds L.gds --macro NAME --lef NAME.lef \
        --margin 0.5 --out clip.gds

With --markers R.lyrdb (a KLayout report of the deck run on that GDS) it
writes nothing and counts the markers by rule: on a footprint (touching it), or wholly in the
margin around it, where the cut itself makes shapes that the layout does not
hold.

Fails (exit 1) when the DEF places no instance of the macro, the GDS has no
top cell of the DEF's design, or a report can't be read; with --markers, when
any marker touches a footprint.
"""

import argparse
import re
import sys

import klayout.db as db


def macro_size(lef, name):
    text = open(lef).read()
    m = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(name), text, re.S)
    if not m:
        raise SystemExit("clip_macro_regions: %s has no MACRO %s with a SIZE" % (lef, name))
    return float(m.group(1)), float(m.group(2))


def placements(def_path, name):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    comps = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    out = []
    for m in re.finditer(r"- (\S+) %s .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)" % re.escape(name),
                         comps):
        out.append((m.group(1), int(m.group(2)) / units, int(m.group(3)) / units, m.group(4)))
    return design, out


def count_markers(path, footprints):
    import klayout.rdb as rdb
    report = rdb.ReportDatabase("")
    try:
        report.load(path)
    except RuntimeError as e:
        print("clip_macro_regions: cannot read %s: %s" % (path, e))
        return 1
    inside, margin = {}, {}
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        boxes = []
        for value in item.each_value():
            for attr in ("box", "edge", "edge_pair", "polygon", "path"):
                if getattr(value, "is_" + attr)():
                    shape = getattr(value, attr)()
                    boxes.append(shape if attr == "box" else shape.bbox())
                    break
            else:
                print("clip_macro_regions: a %s marker has no shape" % rule)
                return 1
        bbox = db.DBox()
        for b in boxes:
            bbox += b
        if any(fp.overlaps(bbox) or fp.contains(bbox.center()) for _, fp in footprints):
            inside[rule] = inside.get(rule, 0) + 1
        else:
            margin[rule] = margin.get(rule, 0) + 1
    for rule in sorted(set(inside) | set(margin)):
        print("%-14s on a footprint %6d   in the margin only %6d" % (rule, inside.get(rule, 0), margin.get(rule, 0)))
    total = sum(inside.values())
    print("clip_macro_regions: %d markers on the footprints, %d in the margins only" % (total, sum(margin.values())))
    return 1 if total else 0


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("--def", dest="def_path", required=True)
    ap.add_argument("--gds", help="the GDS to cut (not read with --markers)")
    ap.add_argument("--macro", required=True)
    ap.add_argument("--lef", required=True, help="the macro's LEF, for its size")
    ap.add_argument("--margin", type=float, default=0.5, help="um kept around each footprint")
    ap.add_argument("--out")
    ap.add_argument("--markers", help="count this report's markers instead of writing a GDS")
    args = ap.parse_args()

    width, height = macro_size(args.lef, args.macro)
    design, insts = placements(args.def_path, args.macro)
    if not insts:
        print("clip_macro_regions: %s places no %s" % (args.def_path, args.macro))
        return 1
    footprints = []
    for name, x, y, orient in insts:
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        footprints.append((name, db.DBox(x, y, x + w, y + h)))
    if args.markers:
        return count_markers(args.markers, footprints)
    if not args.out or not args.gds:
        ap.error("--gds and --out are needed to write the GDS")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(design)
    if top is None:
        print("clip_macro_regions: %s has no cell %s" % (args.gds, design))
        return 1
    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(design + "_macro_regions")
    # Rotations by 90 degrees swap the footprint's sides.
    for (name, x, y, orient), (_, footprint) in zip(insts, footprints):
        box = footprint.enlarged(args.margin, args.margin)
        clip_index = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
        clip = layout.cell(clip_index)
        clip.flatten(True)
        target = out.create_cell("region_" + re.sub(r"\W", "_", name))
        target.copy_tree(clip)
        out_top.insert(db.CellInstArray(target.cell_index(), db.Trans()))
        print("%-60s %s at (%.3f, %.3f) %s" % (name, args.macro, x, y, orient))
    out.write(args.out)
    print("clip_macro_regions: %d footprints of %s written to %s" % (len(insts), args.macro, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
