#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A marker counts as the macro pin's own when its box lies inside one of the macro's pin shapes on the rule's layer,
# placed through the partition's and the top's placements. The sign-off deck's markers are in um.
SLACK = 0.001


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    places = re.findall(r"^\s+- (\S+) (\S+) \+ (?:.*?\+ )?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M)
    return [(name, master, int(x) / units, int(y) / units, orient) for name, master, x, y, orient in places]


def read_lef(path, macro):
    text = Path(path).read_text()
    body = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (macro, macro), text, re.M | re.S)
    if not body:
        sys.exit("check_macro_pin_markers: no MACRO %s in %s" % (macro, path))
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", body.group(1)).groups())
    shapes = []
    for pin in re.finditer(r"^\s+PIN (\S+)(.*?)^\s+END \1", body.group(1), re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s+RECT (\S+) (\S+) (\S+) (\S+) ;", line)
            if rect and layer:
                shapes.append((layer, *(float(value) for value in rect.groups())))
    return width, height, shapes


def orient(box, width, height, orientation):
    x0, y0, x1, y1 = box
    if orientation == "N":
        return x0, y0, x1, y1
    if orientation == "FN":
        return width - x1, y0, width - x0, y1
    if orientation == "S":
        return width - x1, height - y1, width - x0, height - y0
    if orientation == "FS":
        return x0, height - y1, x1, height - y0
    sys.exit("check_macro_pin_markers: orientation %s is not handled" % orientation)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--markers", required=True, help="the sign-off's drc/violations.txt of the top")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition", required=True, help="name of the partition's master")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()

    width, height, pins = read_lef(arguments.lef, arguments.macro)
    layer = arguments.rule.split(".")[0]
    pins = [shape[1:] for shape in pins if shape[0] == layer]
    if not pins:
        sys.exit("check_macro_pin_markers: %s has no pin shape on %s" % (arguments.macro, layer))

    partition_places = [place for place in read_def(arguments.top_def) if place[1] == arguments.partition]
    macro_places = [place for place in read_def(arguments.partition_def) if place[1] == arguments.macro]
    if not partition_places or not macro_places:
        sys.exit("check_macro_pin_markers: %d copies of %s and %d of %s found"
                 % (len(partition_places), arguments.partition, len(macro_places), arguments.macro))
    if any(place[4] != "N" for place in partition_places):
        sys.exit("check_macro_pin_markers: a copy of %s is not placed N" % arguments.partition)

    boxes = []
    for _, _, top_x, top_y, _ in partition_places:
        for _, _, x, y, orientation in macro_places:
            for pin in pins:
                x0, y0, x1, y1 = orient(pin, width, height, orientation)
                boxes.append((top_x + x + x0, top_y + y + y0, top_x + x + x1, top_y + y + y1))

    markers = []
    for number, line in enumerate(Path(arguments.markers).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            sys.exit("check_macro_pin_markers: line %d of %s is not a rule and a box" % (number, arguments.markers))
        if fields[0] == arguments.rule:
            markers.append(tuple(float(value) for value in fields[1:]))
    if not markers:
        sys.exit("check_macro_pin_markers: no %s markers in %s" % (arguments.rule, arguments.markers))

    outside = [marker for marker in markers
               if not any(box[0] - SLACK <= min(marker[0], marker[2]) and max(marker[0], marker[2]) <= box[2] + SLACK
                          and box[1] - SLACK <= min(marker[1], marker[3]) and max(marker[1], marker[3]) <= box[3] + SLACK
                          for box in boxes)]
    print("%s: %d markers, %d inside %s pin shapes on %s (%d shapes in %d copies), %d outside"
          % (arguments.rule, len(markers), len(markers) - len(outside), arguments.macro, layer, len(boxes),
             len(partition_places), len(outside)))
    for marker in outside[:10]:
        print("  outside: %.3f %.3f %.3f %.3f" % marker)
    sys.exit(1 if outside else 0)


if __name__ == "__main__":
    main()
