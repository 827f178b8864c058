# ============================================================================
# mark_picture.py
# Picture of a DEF with chosen instances marked
# ============================================================================
# Draws the die, the macros in grey, every other cell in a light tone and
# the instances that match each --mark pattern in its own colour, a later
# mark taking an instance from an earlier one and drawn above it. Optional
# --window x0,y0,x1,y1 (um) crops to a region, such as an ECO's changed area.
# Run with the Python that carries the klayout module.

import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [0xD62728, 0x1F77B4, 0x2CA02C, 0xFF7F0E, 0x9467BD]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def def_components(path):
    units = 1000.0
    die = None
    parts = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:2] + numbers[-2:]]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    parts.append((name, match.group(2), x, y, match.group(5)))
    if die is None:
        sys.exit(f"mark_picture: no DIEAREA in {path}")
    return die, parts


def add_layer_styles(view, layout, layers, styles, widths=None):
    """Draw each (name, colour, filled) layer in its colour, in order."""
    for name, colour, filled in styles:
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layers[name]).layer}/0@1"
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = 0 if filled else 1
        if widths and name in widths:
            props.width = widths[name]
        view.insert_layer(view.end_layers(), props)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--mark", action="append", default=[], help="LABEL=PATTERN[,PATTERN]")
    parser.add_argument("--window")
    parser.add_argument("--png", required=True)
    parser.add_argument("--pixels", type=int, default=800)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, parts = def_components(args.def_file)
    marks = []
    for entry in args.mark:
        label, _, patterns = entry.partition("=")
        marks.append((label, patterns.split(",")))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {"die": layout.layer(1, 0), "macro": layout.layer(2, 0), "cell": layout.layer(3, 0)}
    for index, (label, _patterns) in enumerate(marks):
        layers[label] = layout.layer(10 + index, 0)

    top.shapes(layers["die"]).insert(db.DBox(*die))
    counts = {label: 0 for label, _patterns in marks}
    missing = set()
    for name, master, x, y, orient in parts:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        layer = layers["macro"] if width > 5 and height > 5 else layers["cell"]
        for label, patterns in reversed(marks):
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                layer = layers[label]
                counts[label] += 1
                box = box.enlarged(0.3, 0.3)
                break
        top.shapes(layer).insert(box)
    if missing:
        sys.exit(f"mark_picture: no LEF size for {sorted(missing)[:5]}")
    for label, count in counts.items():
        if not count:
            sys.exit(f"mark_picture: nothing matches {label}")
        print(f"mark_picture: {label} {count}")

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.max_hier()
    styles = [("die", 0x000000, False), ("macro", 0xA0A0A0, True), ("cell", 0xD8D8D8, True)]
    styles += [(label, COLOURS[number % len(COLOURS)], True) for number, (label, _p) in enumerate(marks)]
    add_layer_styles(view, layout, layers, styles)
    view.set_config("background-color", "#ffffff")
    if args.window:
        view.zoom_box(db.DBox(*[float(v) for v in args.window.split(",")]))
    else:
        view.zoom_box(db.DBox(*die).enlarged(1, 1))
    box = view.box()
    height = int(args.pixels * box.height() / box.width())
    view.save_image(args.png, args.pixels, height)


if __name__ == "__main__":
    main()
