#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# BUMP PLAN
# The array and pad as doc/integration.rst states them (Supply bumps).
PITCH = 30.0
COLUMNS = 12
ROWS = 15
PAD = 16.0
POINT_STEP = 6.0          # feed points along a strap under a pad
LAYER = "M9"

BEGIN = "# BUMP SOURCES: written by scripts/bump_sources.py from the routed DEF; do not edit by hand"
END = "# END OF BUMP SOURCES"


def die_and_straps(path):
    """The die in um and the supply straps on LAYER as (net, x0, y0, x1, y1) in um."""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    x0, y0, x1, y1 = (int(value) / units for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups())
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit("bump_sources: no SPECIALNETS in %s" % path)
    straps, net = [], None
    for line in section.group(1).splitlines():
        start = re.match(r"^\s+- (\S+)", line)
        if start:
            net = start.group(1)
        wire = re.search(r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)" % LAYER, line)
        if wire and net:
            width = int(wire.group(1)) / units
            ax, ay = int(wire.group(2)) / units, int(wire.group(3)) / units
            bx = ax if wire.group(4) == "*" else int(wire.group(4)) / units
            by = ay if wire.group(5) == "*" else int(wire.group(5)) / units
            if ax != bx:
                sys.exit("bump_sources: %s strap of %s is not vertical" % (LAYER, net))
            straps.append((net, ax - width / 2, min(ay, by), ax + width / 2, max(ay, by)))
    return (x0, y0, x1, y1), straps


def bumps(die, pitch=PITCH, columns=COLUMNS, rows=ROWS):
    """Bump centres and rails: a checkerboard centred on the die."""
    centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    for column in range(columns):
        for row in range(rows):
            x = centre_x + (column - (columns - 1) / 2) * pitch
            y = centre_y + (row - (rows - 1) / 2) * pitch
            yield x, y, "VDD" if (column + row) % 2 == 0 else "VSS"


def sources(die, straps):
    points = {"VDD": [], "VSS": []}
    for x, y, net in bumps(die):
        under = [strap for strap in straps if strap[0] == net
                 and strap[1] >= x - PAD / 2 and strap[3] <= x + PAD / 2 and strap[2] <= y - PAD / 2 and strap[4] >= y + PAD / 2]
        if not under:
            sys.exit("bump_sources: no whole %s strap of %s under the pad at (%.2f, %.2f)" % (LAYER, net, x, y))
        for strap in under:
            centre = round((strap[1] + strap[3]) / 2, 3)
            for step in (-1, 0, 1):
                points[net].append((centre, round(y + step * POINT_STEP, 3)))
    return points


def table(points):
    lines = [BEGIN, "[power]"]
    for net in ("VDD", "VSS"):
        body = ", ".join('["%s", %.3f, %.3f]' % (LAYER, x, y) for x, y in points[net])
        lines.append("sources.%s = [%s]" % (net, body))
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--check", action="store_true", help="fail if the configuration's table differs")
    parser.add_argument("--points", help="also write the points, a net and x y in um a line, for the drop estimate")
    arguments = parser.parse_args()

    die, straps = die_and_straps(arguments.layout)
    if not straps:
        sys.exit("bump_sources: no %s straps in %s" % (LAYER, arguments.layout))
    points = sources(die, straps)
    block = table(points)
    text = Path(arguments.toml).read_text()
    present = re.search(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", text, re.S)

    if arguments.points:
        Path(arguments.points).write_text("".join("%s %.3f %.3f\n" % (net, x, y) for net in points for x, y in points[net]))

    if arguments.check:
        if not present or present.group(0) != block:
            sys.exit("bump_sources: the [power] sources in %s do not match the bump plan on %s"
                     % (arguments.toml, arguments.layout))
    else:
        text = text.replace(present.group(0), block) if present else text.rstrip("\n") + "\n\n" + block
        Path(arguments.toml).write_text(text)
    print("bump sources: %d VDD and %d VSS points under %d bumps"
          % (len(points["VDD"]), len(points["VSS"]), COLUMNS * ROWS))


if __name__ == "__main__":
    main()
