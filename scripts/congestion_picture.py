# ----------------------------------------------------------------------------
# congestion_picture.py  Global-route congestion map of a placed floorplan
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# Overflow of a gcell edge, in tracks, and its colour
LEVELS = [(1, "#f0e040"), (4, "#ff9020"), (8, "#ff2020")]


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    macros = []
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if len(words) < 3 or not words[2].startswith("RM_IHPSG13"):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            sys.exit(f"macro {words[1]} in {path} is not placed")
        macros.append((words[1], words[2], int(place.group(1)), int(place.group(2))))
    return units, die, macros


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_congestion(path):
    edges = []
    overflow = None
    for line in open(path):
        found = re.search(r"congestion:(\d+)", line)
        if found:
            overflow = int(found.group(1))
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            if overflow is None:
                sys.exit(f"{path}: a gcell edge without its congestion")
            edges.append((overflow, *[float(value) for value in found.groups()]))
            overflow = None
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    units, die, macros = read_def(args.def_file)
    sizes = macro_sizes(args.lef)
    edges = read_congestion(args.congestion)

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    outline = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    level_layers = [layout.layer(10 + index, 0) for index in range(len(LEVELS))]
    top.shapes(outline).insert(kdb.Box(*die))
    for name, master, x, y in macros:
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, height = sizes[master]
        top.shapes(macro_layer).insert(kdb.Box(x, y, x + round(width * units), y + round(height * units)))
        label = name.replace("\\", "").split(".")[1]
        top.shapes(macro_layer).insert(kdb.Text(label, kdb.Trans(x + round(width * units / 2), y + round(height * units / 2))))
    total = 0
    for overflow, x0, y0, x1, y1 in edges:
        total += overflow
        level = max(index for index, (least, colour) in enumerate(LEVELS) if overflow >= least)
        top.shapes(level_layers[level]).insert(kdb.DBox(x0, y0, x1, y1))
    top.shapes(outline).insert(kdb.Text(f"{args.title}: overflow {total} tracks on {len(edges)} gcell edges",
                                        kdb.Trans(die[0], die[3] + 30 * units)))

    view = klay.LayoutView()
    view.show_layout(layout, True)
    view.set_config("background-color", "#000000")
    # Font 2 is the sans serif stroke font. Font 0 keeps one small pixel size
    # whatever the text size.
    view.set_config("text-font", "2")
    view.set_config("default-text-size", "24")
    for layer, colour, fill in [(outline, "#c0c0c0", False), (macro_layer, "#5080ff", True)] + \
            [(level_layers[index], LEVELS[index][1], True) for index in range(len(LEVELS))]:
        properties = klay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = 0
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if fill else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kdb.DBox(die[0] / units - 20, die[1] / units - 20, die[2] / units + 20, die[3] / units + 60))
    view.save_image(args.output, 1800, 1200)
    print(f"{args.output}: {len(edges)} gcell edges, overflow {total}")


if __name__ == "__main__":
    main()
