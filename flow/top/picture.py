# ===========================================================================
# picture.py : render the icp_top floorplan picture with KLayout
# ===========================================================================

import re
import sys

import klayout.db as db
import klayout.lay as lay

# kind: colour, dither pattern, frame only; the first listed is drawn on top
STYLE = {
    "overflow": (0xff0000, 0, False),
    "pin":      (0xffd000, 0, False),
    "notch":    (0xd03030, 2, False),
    "tile":     (0x3c6e3c, 0, False),
    "ram":      (0x3060c0, 0, False),
    "strap:M5": (0x505050, 0, False),
    "die":      (0xc0c0c0, 1, True),
    "label":    (0xffffff, 0, False),
}
UNIT_COLOURS = [0xff8040, 0xe040e0, 0x40e0e0, 0xe0e040, 0xff6080, 0x80ff80,
                0x8080ff, 0xffb0b0, 0xc08040, 0xa0a0ff, 0xffffff, 0x60c0ff,
                0xb0ff40, 0xff40a0, 0x40a0a0, 0xa06040]


def overflow_boxes(report_path):
    """Global routing overflow spots of a congestion report, as boxes"""
    boxes = []
    overflow = None
    with open(report_path) as report:
        for line in report:
            match = re.search(r"overflow:(\d+)", line)
            if match:
                overflow = int(match.group(1))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and overflow:
                boxes.append(tuple(float(value) for value in match.groups()))
    return boxes


def main(boxes_path, image_path, congestion_path=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("icp_top")

    numbers = {}
    with open(boxes_path) as boxes:
        for line in boxes:
            kind, *fields = line.split()
            if kind not in numbers:
                numbers[kind] = len(numbers) + 1
            layer = layout.layer(numbers[kind], 0)
            if kind == "label":
                name, x, y = fields[0], float(fields[1]), float(fields[2])
                text = db.DText(name.removeprefix("u_"), db.DTrans(db.DVector(x, y)), 5.0, 0)
                text.halign = db.HAlign.HAlignCenter
                top.shapes(layer).insert(text)
            else:
                top.shapes(layer).insert(db.DBox(*(float(value) for value in fields)))

    if congestion_path:
        numbers["overflow"] = len(numbers) + 1
        layer = layout.layer(numbers["overflow"], 0)
        for box in overflow_boxes(congestion_path):
            top.shapes(layer).insert(db.DBox(*box))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)

    units = sorted(kind for kind in numbers if kind.startswith("cell:"))
    for kind in list(STYLE)[:3] + units + list(STYLE)[3:]:
        if kind not in numbers:
            continue
        if kind in STYLE:
            colour, dither, frame_only = STYLE[kind]
        else:
            colour, dither, frame_only = UNIT_COLOURS[units.index(kind) % len(UNIT_COLOURS)], 0, False
        node = lay.LayerPropertiesNode()
        node.source = f"{numbers[kind]}/0@{index + 1}"
        node.name = kind
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if frame_only else dither
        view.insert_layer(view.end_layers(), node)

    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, 1800, 840)


if __name__ == "__main__":
    main(*sys.argv[1:4])
