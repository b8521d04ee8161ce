"""Picture of a placed or routed level with its spare cells highlighted.

usage: spare_picture.py DEF IMAGE LEF...

Cells are drawn as their LEF outlines: macros and lanes in blue, other cells
in grey. Spare groups (spare_COLUMN_ROW_*) are drawn in red and the REVISION
tie cells in green, each as its outline widened by 1/150 of the die.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
STYLE = {
    "cell": 0xc8c8c8,
    "macro": 0x7090c8,
    "spare": 0xe00000,
    "revision": 0x00a000,
    "die": 0x000000,
}


def macro_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    with open(path) as lines:
        inside = False
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, float(x) / units, float(y) / units, orient))
    return die, components


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, image = sys.argv[1:3]
    sizes = macro_sizes(sys.argv[3:])
    die, components = read_def(def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLE)}
    counts = dict.fromkeys(STYLE, 0)
    marks = {}
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"spare_picture: no LEF size of {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name.lstrip("\\").startswith("spare_"):
            kind = "spare"
        elif "u_revision" in name:
            kind = "revision"
        elif "_ASAP7_75t_" not in master:
            kind = "macro"
        elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        else:
            kind = "cell"
        counts[kind] += 1
        box = db.DBox(x, y, x + width, y + height)
        if kind in ("spare", "revision"):
            group = re.match(r"\\?(spare_\d+_\d+)_", name)
            key = group.group(1) if group else kind
            marks[key] = marks.get(key, db.DBox()) + box
        else:
            top.shapes(layers[kind]).insert(box)

    # Spare groups and the revision block as their outlines, widened so that
    # they show at the picture's scale
    margin = max(die[2] - die[0], die[3] - die[1]) / 150
    for key, box in marks.items():
        kind = "spare" if key.startswith("spare") else "revision"
        top.shapes(layers[kind]).insert(box.enlarged(margin, margin))
    x0, y0, x1, y1 = die
    edge = max(x1 - x0, y1 - y0) / 400
    for box in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
        top.shapes(layers["die"]).insert(db.DBox(*box))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for kind, color in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(STYLE).index(kind)}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    width, height = die[2] - die[0], die[3] - die[1]
    pixels = 900
    if width >= height:
        view.save_image(image, pixels, max(1, round(pixels * height / width)))
    else:
        view.save_image(image, max(1, round(pixels * width / height)), pixels)
    print(f"spare_picture: {counts['spare']} spare cells, {counts['revision']} revision cells, "
          f"{counts['cell']} other cells, {counts['macro']} macros in {image}")


if __name__ == "__main__":
    main()
