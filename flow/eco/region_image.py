"""Layout picture of an ECO region."""

import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH, HEIGHT = 1200, 800
MARGIN, MIN_WIDTH, MIN_HEIGHT = 4.0, 16.0, 8.0
METALS = ("M1", "M2", "M3", "M4", "M5")
VIAS = ("V1", "V2", "V3", "V4")

# pixel sizes of the view's bitmap font at size 1
CHARACTER_WIDTH, LABEL_HEIGHT = 9, 16

# layer, fill colour, frame colour, dither pattern, frame width in pixels,
# drawn in this order so that the last lies on top
STYLES = {
    "cells": (1000, 0xececec, 0xa8a8a8, 0, 1),
    "macros": (1001, 0xf3dcb5, 0xc08a3e, 0, 1),
    "matched": (1002, 0xffb3b3, 0xd7001c, 0, 1),
    "M1": (1011, 0x9db5e3, 0x9db5e3, 5, 1),
    "M2": (1012, 0x9fd49f, 0x9fd49f, 9, 1),
    "M3": (1013, 0xc7b1de, 0xc7b1de, 5, 1),
    "M4": (1014, 0x94dde6, 0x94dde6, 9, 1),
    "M5": (1015, 0xdccb70, 0xdccb70, 13, 1),
    "vias": (1020, 0x808080, 0x808080, 0, 1),
    "nets": (1030, 0xff7f0e, 0xe06000, 0, 2),
    "matched outlines": (1031, 0xd7001c, 0xd7001c, 1, 3),
    "leaders": (1040, 0xd7001c, 0xd7001c, 0, 1),
    "label boxes": (1041, 0xffffff, 0xd7001c, 0, 1),
    "scale": (1042, 0x000000, 0x000000, 0, 1),
    "labels": (1043, 0x000000, 0x000000, 0, 1),
}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def matches(name, pattern):
    # DEF escapes brackets, so try the name both ways and take a
    # backslash in the pattern as quoting the next character
    literal = re.sub(r"\\(.)", r"[\1]", pattern)
    escaped = re.sub(r"([\[\]])", r"\\\1", name)
    return (fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(escaped, pattern)
            or fnmatch.fnmatchcase(name, literal))


def nets_reaching(design, instances):
    # KLayout keeps the net name on each wire but not the pins of a net,
    # so read those from the NETS section of the DEF itself
    with open(design, errors="replace") as stream:
        text = stream.read()
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    if not start:
        return set()
    nets = set()
    for statement in text[start.end():text.find("END NETS", start.end())].split(";"):
        head = statement.split("+", 1)[0]
        net = re.match(r"\s*-\s+(\S+)", head)
        pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head)
        if net and any(unescape(pin) in instances for pin in pins):
            nets.add(unescape(net.group(1)))
    return nets


def place(low, high, size, die_low, die_high):
    start = min(max((low + high - size) / 2, die_low), die_high - size)
    return min(max(start, high - size), low)


def region_of(boxes, die):
    # enlarge the bounding box, widen it to the picture's shape and slide
    # the widened part back inside the die
    left = min(box.left for box in boxes) - MARGIN
    right = max(box.right for box in boxes) + MARGIN
    bottom = min(box.bottom for box in boxes) - MARGIN
    top = max(box.top for box in boxes) + MARGIN
    centre = db.DPoint((left + right) / 2, (bottom + top) / 2)
    need = db.DBox(centre, centre).enlarged(max(right - left, MIN_WIDTH) / 2, max(top - bottom, MIN_HEIGHT) / 2)
    height = max(need.height(), need.width() * HEIGHT / WIDTH)
    width = height * WIDTH / HEIGHT
    x = place(need.left, need.right, width, die.left, die.right)
    y = place(need.bottom, need.top, height, die.bottom, die.top)
    return db.DBox(x, y, x + width, y + height)


def label(string, position):
    text = db.DText(string, db.DTrans(position.x, position.y))
    text.halign = db.HAlign.HAlignLeft
    text.valign = db.VAlign.VAlignCenter
    return text


def outline_of(instance, outline):
    box = instance.bbox(outline) if outline is not None else db.Box()
    return box if not box.empty() else instance.bbox()


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: region_image.py DESIGN.def IMAGE.png PATTERN LEF...")
    design, image, pattern, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

    # read the DEF with instance and net names kept as properties
    print(f"region image: reading {design}")
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.instance_property_name = "instance"
    options.lefdef_config.net_property_name = "net"
    layout = db.Layout()
    try:
        layout.read(design, options)
    except RuntimeError as error:
        sys.exit(f"region image: cannot read {design}: {error}")
    top = layout.top_cell()
    if top is None:
        sys.exit(f"region image: {design} holds no design")
    dbu = layout.dbu
    outline = layout.find_layer("OUTLINE")

    # find the matching instances and the region around them
    components = 0
    matched = {}
    for instance in top.each_inst():
        name = instance.property("instance")
        if name is None:
            continue
        components += 1
        if matches(name, pattern):
            matched[name] = outline_of(instance, outline).to_dtype(dbu)
    if not components:
        sys.exit(f"region image: cannot read {design}: no placed components")
    if not matched:
        sys.exit(f"region image: no instance of {design} matches '{pattern}'")
    region = region_of(matched.values(), top.dbbox())
    window = region.to_itype(dbu)
    clip = db.Region(window)
    extent = f"x {region.left:.2f} to {region.right:.2f} um, y {region.bottom:.2f} to {region.top:.2f} um"
    print(f"region image: matching instances {len(matched)}, region {extent}")

    # collect the picture on its own layers
    picture = db.Layout()
    picture.dbu = dbu
    cell = picture.create_cell(top.name)
    layers = {name: picture.layer(number, 0) for name, (number, *_) in STYLES.items()}

    # draw every cell outline, the matching ones highlighted
    vias = set()
    for instance in top.each_touching_inst(window):
        name = instance.property("instance")
        if name is None:
            vias.add(instance.cell_index)
            continue
        kind = "matched" if name in matched else "macros" if instance.cell.name.startswith("fake") else "cells"
        cell.shapes(layers[kind]).insert(db.Region(outline_of(instance, outline)) & clip)
        if name in matched:
            cell.shapes(layers["matched outlines"]).insert(db.Region(outline_of(instance, outline)) & clip)

    # draw the wires and vias of the DEF, not the cell internals
    for name in METALS + VIAS:
        index = layout.find_layer(name)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_touching(index, window)
        shapes.unselect_all_cells()
        shapes.select_cells(list(vias) + [top.cell_index()])
        cell.shapes(layers[name if name in METALS else "vias"]).insert(db.Region(shapes) & clip)

    # highlight the wires of the nets on the matching instances, which
    # leaves their vias out because KLayout puts no net name on a via
    nets = nets_reaching(design, set(matched))
    wires = db.Region()
    for name in METALS:
        index = layout.find_layer(name)
        if index is None:
            continue
        for shape in top.shapes(index).each_touching(window):
            if shape.property("net") in nets:
                wires.insert(shape.polygon)
    cell.shapes(layers["nets"]).insert(wires & clip)
    print(f"region image: nets on the matching instances {len(nets)}, wire shapes of them in the region {wires.count()}")

    # label the matching instances, stepping a label aside from the others
    scale = WIDTH / region.width()
    height = LABEL_HEIGHT / scale
    taken = [box.enlarged(2 / scale, 2 / scale) for box in matched.values()]
    for name, box in sorted(matched.items(), key=lambda item: (-item[1].center().y, item[1].left)):
        width = (CHARACTER_WIDTH * len(name) + 8) / scale
        left = box.right + 14 / scale
        if left + width > region.right:
            left = box.left - 14 / scale - width
        for step in range(60):
            offset = (step + 1) // 2 * (1 if step % 2 else -1) * (height + 2 / scale)
            frame = db.DBox(left, box.center().y + offset - height / 2, left + width, box.center().y + offset + height / 2)
            if not any(frame.overlaps(other) for other in taken):
                break
        taken.append(frame)
        side = frame.left > box.right
        start = db.DPoint(box.right if side else box.left, box.center().y)
        end = db.DPoint(frame.left if side else frame.right, frame.center().y)
        cell.shapes(layers["leaders"]).insert(db.DPath([start, end], 2 / scale))
        cell.shapes(layers["label boxes"]).insert(frame)
        cell.shapes(layers["labels"]).insert(label(name, db.DPoint(frame.left + 4 / scale, frame.center().y)))

    # draw a scale bar and the extent of the region
    bar = max(length for length in (1, 2, 5, 10, 20, 50) if length <= region.width() / 6)
    corner = db.DPoint(region.left + 20 / scale, region.bottom + 20 / scale)
    cell.shapes(layers["label boxes"]).insert(
        db.DBox(corner.x - 8 / scale, corner.y - 8 / scale, corner.x + bar + 8 / scale, corner.y + 36 / scale))
    cell.shapes(layers["scale"]).insert(db.DBox(corner.x, corner.y, corner.x + bar, corner.y + 6 / scale))
    cell.shapes(layers["labels"]).insert(label(f"{bar} um", corner + db.DVector(0, 20 / scale)))
    title = f"{top.name} '{pattern}'  {extent}"
    position = db.DPoint(region.left + 14 / scale, region.top - 20 / scale)
    cell.shapes(layers["label boxes"]).insert(
        db.DBox(position.x - 6 / scale, position.y - 12 / scale,
                position.x + (CHARACTER_WIDTH * len(title) + 8) / scale, position.y + 12 / scale))
    cell.shapes(layers["labels"]).insert(label(title, position))

    # show the region alone
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-font-size", "1")
    index = view.show_layout(picture, False)
    view.active_cellview_index = index
    view.clear_layers()
    for name, (number, fill, frame, dither, width) in STYLES.items():
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(region)
    view.save_image(image, WIDTH, HEIGHT)
    print(f"region image: wrote {image}")


if __name__ == "__main__":
    main()
