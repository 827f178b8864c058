# ============================================================================
# change_picture.py
# Picture of the metal that differs between two GDS files
# ============================================================================
# Draws a window of the flattened layers M1 to M7 and V1 to V6 that differ:
# shapes that both files hold in grey, shapes only in --before in red,
# shapes only in --after in blue. Stops when the window holds no difference, so that a
# wrong window or file is never drawn as a change. Run with the Python that
# carries the klayout module.

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

METALS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0),
          "M7": (70, 0), "V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0),
          "V6": (65, 0)}


def window_region(layout, cell, layer, box):
    region = db.Region(cell.begin_shapes_rec_touching(layout.layer(*layer), box))
    return region & db.Region(box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--window", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--pixels", type=int, default=600)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(args.top):
            sys.exit(f"change_picture: no cell {args.top} in {path}")
        layouts.append(layout)

    corners = [float(value) for value in args.window.split(",")]
    picture = db.Layout()
    picture.dbu = layouts[0].dbu
    top = picture.create_cell("TOP")
    kinds = {"same": picture.layer(1, 0), "removed": picture.layer(2, 0), "added": picture.layer(3, 0)}
    totals = {"removed": 0, "added": 0}
    for name, layer in METALS.items():
        before, after = (window_region(layout, layout.cell(args.top), layer,
                                       db.DBox(*corners).to_itype(layout.dbu)) for layout in layouts)
        before.merge()
        after.merge()
        removed, added = before - after, after - before
        if removed.is_empty() and added.is_empty():
            continue
        top.shapes(kinds["same"]).insert(before & after)
        for kind, region in (("removed", removed), ("added", added)):
            top.shapes(kinds[kind]).insert(region)
            totals[kind] += region.count()
            print(f"change_picture: {kind} on {name}: {region.count()} shapes, {region.area() * picture.dbu ** 2:.4f} um2")
    if not totals["removed"] and not totals["added"]:
        sys.exit("change_picture: the window holds no difference")

    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.max_hier()
    for kind, colour, dither in (("same", 0xDDDDDD, 0), ("removed", 0xD62728, 0), ("added", 0x1F77B4, 0)):
        props = lay.LayerPropertiesNode()
        props.source = f"{picture.get_info(kinds[kind]).layer}/0@1"
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.zoom_box(db.DBox(*corners))
    box = view.box()
    view.save_image(args.png, args.pixels, int(args.pixels * box.height() / box.width()))


if __name__ == "__main__":
    main()
