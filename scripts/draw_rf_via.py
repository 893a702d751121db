#!/usr/bin/env python3
"""Draw a close-up of the partition's GDS where an M5 supply strap crosses a
register file's M4 supply bars: M4, V4 and M5 only, with the register file's
outline. Writes the PNG that runs/images holds as bsa_port_rf_vias.png.

    draw_rf_via.py --def bsa_port.def --gds bsa_port.gds --via NAME --out F.png

The window is centred on the first use of via NAME in the DEF's VDD wiring.
Fails (exit 1) when the DEF does not use the via.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7's GDS layers, as the kit's deck reads them.
LAYERS = [("M4", 40, 0, "#3060ff"), ("V4", 45, 0, "#ffffff"), ("M5", 50, 0, "#ff4040")]
# Drawn in this order; a later layer lies over an earlier one.


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("--def", dest="def_path", required=True)
    ap.add_argument("--gds", required=True)
    ap.add_argument("--via", required=True)
    ap.add_argument("--width", type=float, default=3.0, help="window width in um")
    ap.add_argument("--height", type=float, default=2.0, help="window height in um")
    ap.add_argument("--pixels", type=int, default=600)
    ap.add_argument("--out", required=True)
    args = ap.parse_args()

    text = open(args.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    m = re.search(r"\( (\d+) (\d+) \) %s\b" % re.escape(args.via), text)
    if not m:
        print("draw_rf_via: %s does not use %s" % (args.def_path, args.via))
        return 1
    x, y = int(m.group(1)) / units, int(m.group(2)) / units

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, False)
    view.max_hier()
    view.clear_layers()
    for name, layer, datatype, colour in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = "%d/%d@%d" % (layer, datatype, index + 1)
        props.name = name
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        # M4 solid, the V4 cuts solid on top of it, M5 as an outline only.
        props.dither_pattern = 1 if name == "M5" else 0
        props.width = 2 if name == "M5" else 1
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(db.DBox(x - args.width / 2, y - args.height / 2, x + args.width / 2, y + args.height / 2))
    pixels_high = int(args.pixels * args.height / args.width)
    view.save_image(args.out, args.pixels, pixels_high)
    print("draw_rf_via: %s at (%.3f, %.3f), %.1f x %.1f um, to %s" % (args.via, x, y, args.width, args.height,
                                                                    args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
