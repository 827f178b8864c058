# ============================================================================
# clock_picture.py
# Picture of routed nets and marked instances
# ============================================================================
# Wires, vias and marks are drawn at a size in pixels rather than their own,
# so that they show on a picture of the whole die. Run with the Python that
# carries the klayout module.

import argparse
import fnmatch
import math
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

import mark_picture

LAYER_COLOURS = {"M1": 0x8C564B, "M2": 0xBCBD22, "M3": 0x17BECF, "M4": 0x2CA02C, "M5": 0xFF7F0E,
                 "M6": 0x1F77B4, "M7": 0x9467BD, "M8": 0xE377C2, "M9": 0x7F7F7F, "Pad": 0x393B79}
OTHER_COLOUR        = 0x000000
MARK_COLOUR         = 0xD62728
BLOCK_COLOUR        = 0x909090
BLOCK_SIDE          = 10.0
WIRING              = ("ROUTED", "FIXED", "COVER", "NOSHIELD")

WIRE_PIXELS         = 1
VIA_PIXELS          = 2
MARK_PIXELS         = 9
CHARACTER_PIXELS    = 6.5
LABEL_LINE_PIXELS   = 11
LEGEND_ENTRY_PIXELS = 56
LEGEND_ROW_PIXELS   = 16


def fail(message):
    sys.exit(f"clock_picture: {message}")


def any_of(patterns):
    if not patterns:
        return lambda name: None
    return re.compile("|".join(fnmatch.translate(pattern) for pattern in patterns)).match


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_def(path, sizes, net_patterns, mark_patterns):
    net_match = any_of(net_patterns)
    mark_match = any_of(mark_patterns)
    units = None
    header = []
    kept = []
    marked = set()
    unknown = set()
    nets = {}
    words = None
    section = None
    complete = False
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                    header.append(line)
                elif line.startswith("DIEAREA"):
                    header.append(line)
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("END NETS"):
                complete = True
                break
            fields = line.split()

            # Macros and marked instances only
            if section == "components":
                if len(fields) < 3 or fields[0] != "-":
                    continue
                name = fields[1].replace("\\", "")
                size = sizes.get(fields[2])
                if size is None:
                    unknown.add(fields[2])
                elif mark_match(name):
                    marked.add(name)
                    kept.append(line)
                elif min(size) > BLOCK_SIDE:
                    kept.append(line)
                continue

            # Words of the matching nets
            if fields[:1] == ["-"]:
                net = fields[1].replace("\\", "")
                words = nets.setdefault(net, []) if net_match(net) else None
            if words is not None:
                words.extend(fields)

    if units is None:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    if not complete:
        fail(f"no END NETS in {path}")
    if unknown:
        fail(f"no LEF size for {sorted(unknown)[:5]}")
    return units, placed_parts(header, kept), marked, nets


def placed_parts(header, kept):
    # def_components reads a whole file and keeps every component in it, so it
    # is handed a short copy that holds only the header and the kept lines.
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "kept.def")
        with open(path, "w") as handle:
            handle.writelines(header)
            handle.write(f"COMPONENTS {len(kept)} ;\n")
            handle.writelines(kept)
            handle.write("END COMPONENTS\n")
        return mark_picture.def_components(path)


def net_segments(words):
    segments = []
    segment = None
    for previous, word in zip([None] + words, words):
        if word == ";":
            break
        if word == "+":
            segment = None
        elif previous == "+" and word in WIRING:
            segment = []
            segments.append(segment)
        elif word == "NEW" and segment is not None:
            segment = []
            segments.append(segment)
        elif segment is not None:
            segment.append(word)
    return segments


def segment_shapes(net, segment, units, wires, patches, vias):
    layer = segment[0]
    path = []
    x = y = None
    after_via = False
    index = 1
    while index < len(segment):
        word = segment[index]
        if word == "(":
            end = segment.index(")", index)
            values = segment[index + 1:end]
            if after_via:
                fail(f"{net} continues its wire after a via on {layer}, which is not read")
            x = x if values[0] == "*" else int(values[0]) / units
            y = y if values[1] == "*" else int(values[1]) / units
            path.append(db.DPoint(x, y))
            index = end + 1
        elif word == "RECT" and x is not None:
            left, bottom, right, top = (int(value) / units for value in segment[index + 2:index + 6])
            patches.append((layer, db.DBox(x + left, y + bottom, x + right, y + top)))
            index += 7
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "VIRTUAL":
            if len(path) > 1:
                wires.append((layer, path))
            path = []
            index += 1
        elif index == 1 and word.isdigit():
            index += 1
        elif x is not None and not word.lstrip("-").isdigit():
            vias.append(db.DPoint(x, y))
            after_via = True
            index += 1
        else:
            fail(f"cannot read '{word}' in the wiring of {net}: {' '.join(segment)}")
    if len(path) > 1:
        wires.append((layer, path))


def net_wiring(nets, units):
    wires, patches, vias = [], [], []
    for net in sorted(nets):
        counts = (len(wires), len(patches), len(vias))
        for segment in net_segments(nets[net]):
            segment_shapes(net, segment, units, wires, patches, vias)
        if counts == (len(wires), len(patches), len(vias)):
            fail(f"net {net} has no routed wiring")
        print(f"clock_picture: {net} {len(wires) - counts[0]} wires {len(vias) - counts[2]} vias")
    return wires, patches, vias


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def layer_order(name):
    digits = name.lstrip("MV")
    return (0, int(digits), name) if name[:1] == "M" and digits.isdigit() else (1, 0, name)


def part_box(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def stacked_labels(anchors, pixel):
    # Move a label down a line while it overlaps one already placed, because
    # taps are placed side by side and their names would print over each other.
    placed = []
    for name, x, y in sorted(anchors, key=lambda anchor: (-anchor[2], anchor[1])):
        width = len(name) * CHARACTER_PIXELS * pixel
        line = LABEL_LINE_PIXELS * pixel
        while any(abs(y - other_y) < line - pixel / 2 and x < other_x + other_width and other_x < x + width
                  for _other, other_x, other_y, other_width in placed):
            y -= line
        placed.append((name, x, y, width))
    return [(name, x, y) for name, x, y, _width in placed]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--net", action="append", required=True, help="glob, may repeat")
    parser.add_argument("--mark", action="append", default=[], help="glob, may repeat")
    parser.add_argument("--label", action="store_true", help="name every marked instance")
    parser.add_argument("--window", help="x0,y0,x1,y1 in um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--pixels", type=int, default=500)
    args = parser.parse_args()

    sizes = mark_picture.lef_sizes(args.lef)
    units, (die, parts), marked, nets = read_def(args.def_file, sizes, args.net, args.mark)

    # Every glob must match
    for pattern in args.net:
        if not any(fnmatch.fnmatchcase(net, pattern) for net in nets):
            fail(f"no net matches {pattern}")
    for pattern in args.mark:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in marked):
            fail(f"no instance matches {pattern}")
    marks = [part for part in parts if part[0] in marked]
    blocks = [part for part in parts if part[0] not in marked]
    unplaced = marked - {part[0] for part in marks}
    if unplaced:
        fail(f"no placement read for {sorted(unplaced)[:5]}")
    print(f"clock_picture: {len(nets)} nets, {len(marks)} marked instances, {len(blocks)} macros")
    wires, patches, vias = net_wiring(nets, units)

    # Picture area and sizes in um
    if args.window:
        corners = [float(value) for value in args.window.split(",")]
        if len(corners) != 4 or corners[0] >= corners[2] or corners[1] >= corners[3]:
            fail(f"--window needs x0,y0,x1,y1 with x0 < x1 and y0 < y1, not {args.window}")
        area = db.DBox(*corners)
    else:
        area = db.DBox(*die).enlarged(2, 2)
    pixel = area.width() / args.pixels
    metals = sorted({layer for layer, _shape in wires + patches}, key=layer_order)
    entries = metals + ["via"] + (["marked"] if marks else [])
    per_row = max(1, int((args.pixels - 10) / LEGEND_ENTRY_PIXELS))
    legend_height = (math.ceil(len(entries) / per_row) * LEGEND_ROW_PIXELS + 8) * pixel
    picture = db.DBox(area.left, area.bottom - legend_height, area.right, area.top)

    # Marks are outlined rather than filled once a window shows a marked
    # instance at its own size, so that they do not hide its wiring.
    mark_boxes = [(name, part_box(sizes, master, x, y, orient)) for name, master, x, y, orient in marks]
    outlined = any(max(box.width(), box.height()) > MARK_PIXELS * pixel for _name, box in mark_boxes)

    # Shapes, one layer for each style
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    styles = [("die", OTHER_COLOUR, False), ("block", BLOCK_COLOUR, False)]
    styles += [(metal, LAYER_COLOURS.get(metal, OTHER_COLOUR), True) for metal in metals]
    styles += [("via", OTHER_COLOUR, True), ("marked", MARK_COLOUR, not outlined), ("text", OTHER_COLOUR, False)]
    layers = {name: layout.layer(number + 1, 0) for number, (name, _colour, _filled) in enumerate(styles)}

    top.shapes(layers["die"]).insert(db.DBox(*die))
    for name, master, x, y, orient in blocks:
        box = part_box(sizes, master, x, y, orient)
        top.shapes(layers["block"]).insert(box)
        top.shapes(layers["block"]).insert(db.DText(name, box.left + 6 * pixel, box.top - 12 * pixel))
    for layer, path in wires:
        top.shapes(layers[layer]).insert(db.DPath(path, WIRE_PIXELS * pixel))
    for layer, box in patches:
        top.shapes(layers[layer]).insert(box)
    for point in vias:
        top.shapes(layers["via"]).insert(db.DBox(point, point).enlarged(VIA_PIXELS * pixel / 2))
    anchors = []
    for name, box in mark_boxes:
        width = max(MARK_PIXELS * pixel, box.width() + 4 * pixel)
        height = max(MARK_PIXELS * pixel, box.height() + 4 * pixel)
        mark = db.DBox(box.center(), box.center()).enlarged(width / 2, height / 2)
        top.shapes(layers["marked"]).insert(mark)
        anchors.append((name, mark.right + 2 * pixel, mark.center().y))
    if args.label:
        for name, x, y in stacked_labels(anchors, pixel):
            label = db.DText(name, x, y)
            label.valign = db.VAlign.VAlignCenter
            top.shapes(layers["marked"]).insert(label)

    # Legend below the picture area
    for number, entry in enumerate(entries):
        left = picture.left + (6 + (number % per_row) * LEGEND_ENTRY_PIXELS) * pixel
        middle = area.bottom - ((number // per_row + 0.5) * LEGEND_ROW_PIXELS + 4) * pixel
        centre = db.DPoint(left + 4 * pixel, middle)
        half = {"via": VIA_PIXELS / 2, "marked": MARK_PIXELS / 2}.get(entry, 4) * pixel
        top.shapes(layers[entry]).insert(db.DBox(centre, centre).enlarged(half))
        text = db.DText(entry, left + 12 * pixel, middle)
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(text)

    # View and image
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    mark_picture.add_layer_styles(view, layout, layers, styles,
                                  {name: 2 if name == "marked" else 1 for name, _c, _f in styles})
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.zoom_box(picture)
    height = int(round(args.pixels * picture.height() / picture.width()))
    view.save_image(args.png, args.pixels, height)
    print(f"clock_picture: {args.png} {args.pixels} x {height}")


if __name__ == "__main__":
    main()
