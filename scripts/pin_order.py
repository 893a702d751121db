#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Each pin's shape is turned by the pin's own orientation, as in the DEF's PINS section.
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

SUPPLIES = ("POWER", "GROUND")


def fail(message):
    sys.exit("pin_order: " + message)


def pins_section(text, path):
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    section = re.search(r"^\s*PINS (\d+) ;(.*?)^\s*END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail("%s has no UNITS, DIEAREA or PINS section" % path)
    corners = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    xs = sorted({x for x, _ in corners})
    ys = sorted({y for _, y in corners})
    if len(corners) != 4 or len(xs) != 2 or len(ys) != 2:
        fail("%s: the die is not a rectangle, so its edges are not N, E, S and W" % path)
    return int(units.group(1)), (xs[0], ys[0], xs[1], ys[1]), int(section.group(1)), section.group(2)


def points_after(words, index):
    while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        index += 2
    points = []
    while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
        points.append((int(words[index + 1]), int(words[index + 2])))
        index += 4
    return points


def read_pins(body):
    # One statement a pin, from '- NAME' to its ';'
    pins = []
    for statement in re.split(r";\s*(?=-\s)", body.strip().rstrip(";")):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail("cannot read the pin statement '%s'" % " ".join(words[:8]))
        pin = {"name": words[1], "direction": "-", "use": "SIGNAL", "ports": [], "errors": []}
        port = None
        for index, word in enumerate(words):
            if word != "+" or index + 1 == len(words):
                continue
            key = words[index + 1]
            value = words[index + 2] if index + 2 < len(words) else ""
            if key == "DIRECTION":
                pin["direction"] = value
            elif key == "USE":
                pin["use"] = value
            elif key == "PORT" or (port is None and key in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER")):
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if key in ("LAYER", "POLYGON"):
                points = points_after(words, index + 3)
                if (key == "LAYER" and len(points) != 2) or (key == "POLYGON" and len(points) < 3):
                    pin["errors"].append("a %s shape on %s that cannot be read" % (key, value))
                    continue
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                port["shapes"].append((value, min(xs), min(ys), max(xs), max(ys)))
            elif key == "VIA":
                pin["errors"].append("a VIA shape, whose layers only the LEF gives")
            elif key in ("FIXED", "PLACED", "COVER"):
                points = points_after(words, index + 2)
                orientation = words[index + 6] if index + 6 < len(words) else ""
                if len(points) != 1 or orientation not in TURNS:
                    pin["errors"].append("a placement that cannot be read")
                else:
                    port["place"] = (*points[0], orientation)
        pins.append(pin)
    return pins


def placed_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            pin["errors"].append("a port that is not placed")
            continue
        x, y, orientation = port["place"]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            (ax, ay), (bx, by) = TURNS[orientation](x0, y0), TURNS[orientation](x1, y1)
            shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    if not shapes:
        pin["errors"].append("no shape")
    return shapes


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    left, bottom, right, top = die
    sides = []
    if y1 == top:
        sides.append("N")
    if x1 == right:
        sides.append("E")
    if y0 == bottom:
        sides.append("S")
    if x0 == left:
        sides.append("W")
    return sides


# Position along the edge, anticlockwise from the lower-left corner: S west to east, E south to north, N east to
# west, W north to south.
def along(side, x, y):
    return {"S": x, "E": y, "N": -x, "W": -y}[side]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # A list from an earlier DEF must not outlive a failed run.
    Path(args.out).unlink(missing_ok=True)
    text = Path(args.def_file).read_text()
    units, die, declared, body = pins_section(text, args.def_file)
    pins = read_pins(body)
    if len(pins) != declared:
        fail("%s declares %d pins and lists %d" % (args.def_file, declared, len(pins)))

    rows = []
    errors = []
    for pin in pins:
        shapes = placed_shapes(pin)
        if pin["errors"]:
            errors.append("%s: %s" % (pin["name"], ", ".join(pin["errors"])))
            continue

        # Supply pins are straps over the core, so they are listed with their extent and no edge.
        if pin["use"] in SUPPLIES:
            layers = ",".join(sorted({shape[0] for shape in shapes}))
            x = (min(shape[1] for shape in shapes) + max(shape[3] for shape in shapes)) / 2
            y = (min(shape[2] for shape in shapes) + max(shape[4] for shape in shapes)) / 2
            rows.append([pin["name"], pin["direction"], pin["use"], "core", None, layers, x, y])
            continue

        on_edge = [(shape, edge_of(shape, die)) for shape in shapes]
        on_edge = [(shape, sides) for shape, sides in on_edge if sides]
        sides = {side for _, found in on_edge for side in found}
        if len(sides) != 1:
            where = ", ".join("%s (%.3f %.3f)" % (shape[0], (shape[1] - die[0]) / units, (shape[2] - die[1]) / units)
                              for shape in shapes)
            problem = "touches no die edge" if not sides else "touches edges %s" % "".join(sorted(sides))
            errors.append("%s: %s at %s" % (pin["name"], problem, where))
            continue
        side = sides.pop()
        edge_shapes = [shape for shape, _ in on_edge]
        layers = ",".join(sorted({shape[0] for shape in edge_shapes}))
        x = sum((shape[1] + shape[3]) / 2 for shape in edge_shapes) / len(edge_shapes)
        y = sum((shape[2] + shape[4]) / 2 for shape in edge_shapes) / len(edge_shapes)
        rows.append([pin["name"], pin["direction"], pin["use"], side, None, layers, x, y])

    if errors:
        for error in errors[:20]:
            print("pin_order: " + error, file=sys.stderr)
        fail("%d of %d pins cannot be placed on an edge of %s" % (len(errors), len(pins), args.def_file))

    # Order along each edge, ties broken by layer and then name
    for side in "SENW":
        on_side = [row for row in rows if row[3] == side]
        on_side.sort(key=lambda row: (along(side, row[6], row[7]), row[5], row[0]))
        for order, row in enumerate(on_side, 1):
            row[4] = order

    left, bottom, right, top = die
    counts = {side: sum(1 for row in rows if row[3] == side) for side in ("N", "E", "S", "W", "core")}
    lines = [
        "# design %s, from %s" % (re.search(r"^\s*DESIGN (\S+) ;", text, re.M).group(1), args.def_file),
        "# die %.3f x %.3f um; x and y are the centre of the pin shape on the edge, from the die's lower-left corner"
        % ((right - left) / units, (top - bottom) / units),
        "# order runs anticlockwise from the lower-left corner: S west to east, E south to north, N east to west, "
        "W north to south",
        "# supply pins are straps over the core (side core), with the centre of their extent and no order",
        "# pins %d: N %d, E %d, S %d, W %d, core %d"
        % (len(rows), counts["N"], counts["E"], counts["S"], counts["W"], counts["core"]),
        "pin\tdirection\tuse\tside\torder\tlayer\tx_um\ty_um",
    ]
    edge_rank = {"S": 0, "E": 1, "N": 2, "W": 3, "core": 4}
    for row in sorted(rows, key=lambda row: (edge_rank[row[3]], row[4] or 0, row[0])):
        name, direction, use, side, order, layers, x, y = row
        lines.append("\t".join([name, direction, use, side, "-" if order is None else str(order), layers,
                                "%.3f" % ((x - left) / units), "%.3f" % ((y - bottom) / units)]))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("pin_order: %d pins of %s (N %d, E %d, S %d, W %d, core %d) in %s"
          % (len(rows), args.def_file, counts["N"], counts["E"], counts["S"], counts["W"], counts["core"], args.out))


if __name__ == "__main__":
    main()
