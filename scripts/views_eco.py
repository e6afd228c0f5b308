#!/usr/bin/env python3
"""The metal revision on the final layout: the spare cells that its patch used, the clusters
left, the revision bits, and the wires of the nets that it changed, by layer."""
import argparse
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from views_placement import read_layout  # noqa: E402
from views_raster import Image, LINE_HEIGHT, text_width  # noqa: E402

BACKGROUND = (16, 18, 26)
CELLS = (34, 37, 48)
MACRO_FILL, MACRO_EDGE = (58, 62, 76), (120, 124, 140)
TEXT = (230, 230, 230)
LAYERS = {"Metal1": ("Metal1", (120, 200, 255)), "Metal2": ("Metal2", (90, 220, 120)),
          "Metal3": ("Metal3", (255, 200, 60)), "Metal4": ("Metal4", (255, 110, 90))}
UNUSED, USED, REVISION = (70, 150, 160), (255, 255, 255), (255, 120, 255)


def net_segments(def_path, names):
    """Wire segments of the named nets from a DEF, as (layer, x1, y1, x2, y2) in microns."""
    units, segments = 1000, collections.defaultdict(list)
    wanted = {name.replace("[", "\\[").replace("]", "\\]"): name for name in names}
    wanted.update({name: name for name in names})
    in_nets, entry = False, []
    with open(def_path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text, entry = " ".join(entry), []
            name = text.split()[1]
            if name not in wanted:
                continue
            for path in re.split(r"\bNEW\b|\+ ROUTED", text)[1:]:
                fields = path.split()
                layer = fields[0] if fields else ""
                points, previous = [], None
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    points.append(point)
                    previous = point
                for a, b in zip(points, points[1:]):
                    segments[layer].append((a[0] / units, a[1] / units, b[0] / units, b[1] / units))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="folder with the final stage's cells.tsv and pins.tsv")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--nets", required=True, help="the comparison's nets_changed.tsv")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("out")
    args = parser.parse_args()

    die, cells, macros, pins = read_layout(args.cells)
    used = set()
    revision = set()
    with open(args.patch) as patch:
        for line in patch:
            if line.startswith("#") or not line.strip():
                continue
            kind, name, pin, net = line.rstrip("\n").split("\t")
            (used if kind == "spare" else revision if kind == "revision" else set()).add(name)
    changed = []
    with open(args.nets) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if row["change"] in ("new", "pins"):
                changed.append(row["net"])
    if not used or not changed:
        raise SystemExit("views_eco: the patch uses no spare or no net changed")
    segments = net_segments(args.def_path, changed)

    scale = args.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    palette = [BACKGROUND, CELLS, MACRO_FILL, MACRO_EDGE, TEXT, UNUSED, USED, REVISION]
    layer_colour = {}
    for layer, (label, colour) in LAYERS.items():
        layer_colour[layer] = len(palette)
        palette.append(colour)
    legend_height = LINE_HEIGHT * 4 + 8
    image = Image(args.width, height + legend_height, palette)

    def px(x):
        return round((x - die[0]) * scale)

    def py(y):
        return round((die[3] - y) * scale)

    for name, master, (x1, y1, x2, y2) in cells:
        image.fill(px(x1), py(y2), px(x2), py(y1), 1)
    for name, master, (x1, y1, x2, y2) in macros:
        image.fill(px(x1), py(y2), px(x2), py(y1), 2)
        image.outline(px(x1), py(y2), px(x2), py(y1), 3)
    for layer in LAYERS:
        for x1, y1, x2, y2 in segments.get(layer, []):
            image.fill(min(px(x1), px(x2)) - 1, min(py(y1), py(y2)) - 1, max(px(x1), px(x2)) + 1,
                       max(py(y1), py(y2)) + 1, layer_colour[layer])
    counts = collections.Counter()
    for name, master, (x1, y1, x2, y2) in cells:
        x, y = px((x1 + x2) / 2), py((y1 + y2) / 2)
        if name in used:
            counts["used"] += 1
            image.fill(x - 2, y - 2, x + 2, y + 2, 6)
        elif name in revision:
            counts["revision"] += 1
            for step in range(-3, 4):
                image.set(x + step, y + step, 7)
                image.set(x + step, y - step, 7)
        elif re.match(r"spare_c\d+_sdfrbpq_0$", name):
            counts["cluster"] += 1
            image.outline(x - 2, y - 2, x + 2, y + 2, 5)

    y = height + 6
    image.text(6, y, args.title, 4)
    row = y + LINE_HEIGHT + 2
    x = 6
    for colour, label in ((6, f"used spare cells ({counts['used']})"), (5, f"clusters ({counts['cluster']})"),
                          (7, f"revision ties rewired ({counts['revision']})")):
        image.fill(x, row, x + 8, row + 8, colour)
        image.text(x + 14, row, label, 4)
        x += 28 + text_width(label)
    row += LINE_HEIGHT
    x = 6
    image.text(x, row, f"wires of the {len(changed)} nets that the patch changed:", 4)
    x += 12 + text_width(f"wires of the {len(changed)} nets that the patch changed:")
    for layer, (label, colour) in LAYERS.items():
        image.fill(x, row, x + 8, row + 8, layer_colour[layer])
        image.text(x + 14, row, label, 4)
        x += 28 + text_width(label)
    image.write(args.out)
    print(f"views_eco: {counts['used']} used spares, {len(changed)} nets, {sum(len(s) for s in segments.values())} segments")


if __name__ == "__main__":
    main()
