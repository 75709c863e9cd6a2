"""Layout picture from a DEF."""

import sys

import klayout.db as db
import klayout.lay as lay

MACROS = ("fakeram", "fakeregfile", "rpc_port")

# layer, fill colour, dither pattern (0 solid, 1 hollow)
STYLES = {
    "cells": (1000, 0x9bb7d4, 0),
    "taps": (1001, 0x4d6b8a, 0),
    "macros": (1002, 0xe0a458, 0),
    "straps": (1003, 0x7fb069, 0),
    "pins": (1004, 0xc0392b, 0),
    "die": (1005, 0x303030, 1),
}


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: layout_image.py DESIGN.def IMAGE.png LEF...")
    design, image, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

    # read the DEF over the technology, cell and macro LEFs
    print(f"image: reading {design}")
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(design, options)
    top = layout.top_cell()
    layers = {name: layout.layer(number, 0) for name, (number, _, _) in STYLES.items()}

    # draw each instance as its outline, by kind
    for instance in top.each_inst():
        name = instance.cell.name
        if name.upper().startswith("VIA"):
            continue
        if name.startswith(MACROS):
            kind = "macros"
        elif name.startswith("TAPCELL"):
            kind = "taps"
        else:
            kind = "cells"
        top.shapes(layers[kind]).insert(instance.bbox())
    top.clear_insts()

    # draw the M5 straps, a marker on each pin and the die
    for info, index in ((layout.get_info(i), i) for i in layout.layer_indexes()):
        if info.name == "M5":
            top.shapes(layers["straps"]).insert(top.shapes(index))
        if info.name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                box = shape.bbox()
                if max(box.width(), box.height()) < 1000:
                    top.shapes(layers["pins"]).insert(box.enlarged(300, 300))
    top.shapes(layers["die"]).insert(top.bbox())

    # show the drawn layers alone
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for name, (number, colour, dither) in STYLES.items():
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 1600, 800)
    print(f"image: wrote {image}")


if __name__ == "__main__":
    main()
