import argparse
import collections
import math
import re
import sys

from views_raster import LINE_HEIGHT, Image, text_width

# UNITS BY INSTANCE NAME
# The first pattern that matches names the unit. The channel comes from the u_chN or u_frontN prefix.
CHANNEL_UNITS = [
    (r"u_capture[./]|capture_(num|code)\[", "capture"),
    (r"u_win[01][./]", "windows"),
    (r"u_(tracker|coef)[./]", "tracker"),
    (r"u_corr[./]", "correlator"),
    (r"u_(binmax|peak)[./]", "bins"),
    (r"u_(bg|thr)[./]", "background"),
    (r"", "control"),
]
FRONT_UNITS = [
    (r"u_fifo[./]", "fifo"),
    (r"", "front"),
]
SHARED = r"^u_(apb|tap|mbist|merge|smp_regs|smp_reset)[./]"
# Cells of the clock trees and the scan enable trees, the lockup latches and the antenna diodes
# belong to no unit. Port buffers take the unit of their register, over the nets.
BUFFERS = r"^(clkbuf_|clkload|scan_en_buf_|scan_lockup_|ANTENNA_)"
# Spare cells come in numbered clusters, and each revision bit has its tie cell from the netlist
# and a partner of the other value that the layout places beside it.
SPARE = r"^spare_c([0-9]{3})_([a-z0-9]+)_([0-9]+)$"
REVISION = r"^u_(apb[./]u_revision|tap[./]u_version)[./]u_tie([0-9]+)(_alt)?$"

UNITS = {
    "capture": ("capture (u_capture, sample and shot registers)", (255, 215, 0)),
    "windows": ("window SRAM wrappers (u_win0, u_win1)", (255, 130, 0)),
    "tracker": ("tracker and coefficients (u_tracker, u_coef)", (185, 110, 60)),
    "correlator": ("correlator (u_corr)", (55, 115, 245)),
    "bins": ("bin maximum and peak picker (u_binmax, u_peak)", (0, 205, 215)),
    "background": ("background and threshold (u_bg, u_thr)", (60, 185, 75)),
    "control": ("channel registers and sequencer (u_chN other)", (240, 95, 170)),
    "fifo": ("result FIFO (u_frontN.u_fifo)", (225, 30, 30)),
    "front": ("front end (u_frontN other)", (150, 85, 225)),
    "shared": ("shared (APB, TAP, BIST, merger, shared registers)", (245, 245, 245)),
}
CHANNELS = {
    "0": ("channel 0 (u_ch0, u_front0)", (235, 80, 70)),
    "1": ("channel 1 (u_ch1, u_front1)", (245, 185, 30)),
    "2": ("channel 2 (u_ch2, u_front2)", (70, 190, 85)),
    "3": ("channel 3 (u_ch3, u_front3)", (70, 135, 240)),
    "shared": ("shared (APB, TAP, BIST, merger, shared registers)", (245, 245, 245)),
}
OTHERS = {
    "buffers": ("clock and scan enable trees, lockup latches, antenna diodes", (105, 105, 120)),
    "spares": ("spare cells", (0, 150, 100)),
    "unmapped": ("no unit found", (255, 0, 255)),
}
MARKS = {
    "spare": ("spare-cell cluster", (0, 255, 170)),
    "revision": ("revision bit", (255, 255, 0)),
}
BACKGROUND = (14, 14, 22)
MACRO_FILL = (62, 62, 70)
MACRO_EDGE = (150, 150, 160)
PORT = (255, 255, 255)
TEXT = (230, 230, 230)
SPARSE = 0.3                    # widened cell area in a pixel, in pixels, to draw it at all
DENSE = 0.8                     # and to draw it in full colour


def unit_by_name(name):
    """Returns (channel, unit), ("", "buffers"), ("", "spares"), or None for a cell that no pattern maps."""
    if re.match(SPARE, name):
        return "", "spares"
    found = re.match(r"u_(ch|front)([0-3])[./](.*)", name)
    if found:
        table = CHANNEL_UNITS if found.group(1) == "ch" else FRONT_UNITS
        for pattern, unit in table:
            if re.match(pattern, found.group(3)):
                return found.group(2), unit
    if re.match(SHARED, name):
        return "shared", "shared"
    if re.match(BUFFERS, name):
        return "", "buffers"
    return None


# The DEF escapes brackets in names, and the timer's reports do not.
def plain(name):
    return name.replace("\\", "")


def read_layout(folder):
    die = None
    cells = []
    macros = []
    with open(f"{folder}/cells.tsv") as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] in ("cell", "macro") and len(fields) == 7:
                box = [float(value) for value in fields[3:7]]
                (cells if fields[0] == "cell" else macros).append((plain(fields[1]), fields[2], box))
            else:
                raise ValueError(f"{folder}/cells.tsv: unread line {line.strip()!r}")
    if die is None or not cells:
        raise ValueError(f"{folder}/cells.tsv: no die or no cells")
    pins = []
    with open(f"{folder}/pins.tsv") as file:
        for line in file:
            name, x, y = line.rstrip("\n").split("\t")
            pins.append((plain(name), float(x), float(y)))
    return die, cells, macros, pins


# CONNECTIVITY
# Repair buffers, hold buffers and other cells that the flow added have no hierarchical name.
# Each takes the unit that most of its neighbours on its nets have, in rounds, so that chains of
# buffers resolve from both ends. Ties go to the smallest key, to keep the result reproducible.
def resolve_by_nets(folder, units):
    neighbours = collections.defaultdict(list)
    with open(f"{folder}/nets.tsv") as file:
        for line in file:
            names = [plain(name) for name in line.rstrip("\n").split("\t")[1:]]
            open_names = [name for name in names if name in units and units[name] is None]
            for name in open_names:
                neighbours[name].extend(other for other in names if other != name)
    rounds = 0
    while True:
        found = {}
        for name, others in neighbours.items():
            if units[name] is not None:
                continue
            votes = collections.Counter(units[other] for other in others
                                        if units.get(other) is not None and units[other][1] not in ("buffers", "spares"))
            if votes:
                best = max(votes.values())
                found[name] = min(key for key, count in votes.items() if count == best)
        if not found:
            return rounds
        units.update(found)
        rounds += 1


# FLOORPLAN REGIONS
REGION_NAMES = {
    "north": "north band", "south": "south band", "channel0": "channel 0", "channel12": "channels 1 and 2",
    "channel1": "channel 1", "channel2": "channel 2", "strip": "shared strip", "channel3": "channel 3",
    "rows01": "SRAM rows 0 and 1", "rows23": "SRAM rows 2 and 3",
    "east_column": "east column", "merger": "merger box",
}


def read_regions(path):
    regions = []
    with open(path) as file:
        lines = file.read().splitlines()
    for line in lines:
        fields = line.split()
        if len(fields) == 6 and fields[0] in ("region", "merger"):
            box = [float(value) for value in fields[2:]]
            name = REGION_NAMES.get(fields[1], fields[1])
            if fields[1].startswith("channel") and box[0] > 100.0:
                name += " east block"
            regions.append((name, box))
    # The merger's box lies inside the east column and is looked up first.
    regions.sort(key=lambda region: region[0] != "merger box")
    return regions


# RASTER
def draw(path, title, die, cells, macros, pins, classes, class_of, width, marks=()):
    present = {class_of(name) for name, master, box in cells}
    keys = [key for key in classes if key in present]
    mark_counts = collections.Counter(kind for kind, x, y in marks)
    mark_kinds = [kind for kind in MARKS if mark_counts[kind]]
    scale = width / (die[2] - die[0])
    map_height = round((die[3] - die[1]) * scale)
    columns = 2
    legend_rows = (len(keys) + len(mark_kinds) + columns - 1) // columns
    legend_height = LINE_HEIGHT * (legend_rows + 2) + 8
    full = {key: 1 + 2 * index for index, key in enumerate(keys)}
    palette = [BACKGROUND]
    for key in keys:
        colour = classes[key][1]
        palette += [colour, tuple(round(0.5 * value + 0.5 * background) for value, background in zip(colour, BACKGROUND))]
    macro_fill, macro_edge, port, text = range(len(palette), len(palette) + 4)
    palette += [MACRO_FILL, MACRO_EDGE, PORT, TEXT]
    mark_colour = {kind: len(palette) + index for index, kind in enumerate(mark_kinds)}
    palette += [MARKS[kind][1] for kind in mark_kinds]
    image = Image(width, map_height + legend_height, palette)

    # Area of each class in every pixel that a cell touches. Each cell is widened by half a pixel
    # on every side, which hides the beat of the cell rows against the pixel rows.
    area = collections.defaultdict(lambda: [0.0] * len(keys))
    for name, master, (x1, y1, x2, y2) in cells:
        index = keys.index(class_of(name))
        px1, px2 = (x1 - die[0]) * scale - 0.5, (x2 - die[0]) * scale + 0.5
        py1, py2 = (die[3] - y2) * scale - 0.5, (die[3] - y1) * scale + 0.5
        for py in range(max(0, int(py1)), min(int(py2) + 1, map_height)):
            overlap_y = min(py2, py + 1) - max(py1, py)
            for px in range(max(0, int(px1)), min(int(px2) + 1, width)):
                overlap_x = min(px2, px + 1) - max(px1, px)
                if overlap_x > 0 and overlap_y > 0:
                    area[py * width + px][index] += overlap_x * overlap_y
    for pixel, shares in area.items():
        best = max(range(len(keys)), key=shares.__getitem__)
        covered = sum(shares)
        if covered >= SPARSE:
            image.pixels[pixel] = full[keys[best]] + (0 if covered >= DENSE else 1)

    for name, master, (x1, y1, x2, y2) in macros:
        box = (round((x1 - die[0]) * scale), round((die[3] - y2) * scale),
               round((x2 - die[0]) * scale), round((die[3] - y1) * scale))
        image.fill(*box, macro_fill)
        image.outline(*box, macro_edge)
        label = name if text_width(name) < box[2] - box[0] - 4 else re.sub(r"[./]u_(ram[./])?u_mem$", "", name)
        image.text((box[0] + box[2] - text_width(label)) // 2, (box[1] + box[3]) // 2 - 4, label, text)

    # Ports as short ticks inward from their edge.
    for name, x, y in pins:
        px, py = round((x - die[0]) * scale), round((die[3] - y) * scale)
        edge = min(("west", px), ("east", width - 1 - px), ("south", map_height - 1 - py), ("north", py),
                   key=lambda item: item[1])[0]
        for step in range(4):
            if edge == "west":
                image.set(step, py, port)
            elif edge == "east":
                image.set(width - 1 - step, py, port)
            elif edge == "north":
                image.set(px, step, port)
            else:
                image.set(px, map_height - 1 - step, port)

    # Spare clusters as rings and revision bits as crosses, each edged in the background colour
    # so that it stands out on any unit's colour.
    shapes = {
        "spare": {(dx, dy) for dx in range(-6, 7) for dy in range(-6, 7) if 3.6 <= math.hypot(dx, dy) <= 5.4},
        "revision": {(step, sign * step) for step in range(-4, 5) for sign in (1, -1)},
    }

    def mark(kind, px, py):
        shape = shapes[kind]
        edge = {(dx + ex, dy + ey) for dx, dy in shape for ex in (-1, 0, 1) for ey in (-1, 0, 1)} - shape
        for dx, dy in edge:
            image.set(px + dx, py + dy, 0)
        for dx, dy in shape:
            image.set(px + dx, py + dy, mark_colour[kind])

    for kind, x, y in marks:
        mark(kind, round((x - die[0]) * scale), round((die[3] - y) * scale))

    # Legend below the map.
    y = map_height + 6
    image.text(6, y, title, text)
    column_width = width // columns
    for index, key in enumerate(keys):
        x = 6 + (index // legend_rows) * column_width
        row_y = y + LINE_HEIGHT * (1 + index % legend_rows) + 2
        image.fill(x, row_y, x + 12, row_y + 8, full[key])
        image.text(x + 18, row_y, classes[key][0], text)
    for index, kind in enumerate(mark_kinds, len(keys)):
        x = 6 + (index // legend_rows) * column_width
        row_y = y + LINE_HEIGHT * (1 + index % legend_rows) + 2
        mark(kind, x + 6, row_y + 4)
        image.text(x + 18, row_y, f"{MARKS[kind][0]} ({mark_counts[kind]})", text)
    image.write(path)


def main():
    parser = argparse.ArgumentParser(description="Standard cells of a placed stage by channel and by unit.")
    parser.add_argument("folder", help="the stage's cells.tsv, nets.tsv and pins.tsv")
    parser.add_argument("stage")
    parser.add_argument("out", help="file name stem of the pictures and the summary")
    parser.add_argument("--regions", help="the floorplan stage's regions.txt, for a table of cells by region")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    die, cells, macros, pins = read_layout(args.folder)
    units = {name: unit_by_name(name) for name, master, box in cells}
    named = sum(1 for key in units.values() if key is not None and key[1] not in ("buffers", "spares"))
    buffers = sum(1 for key in units.values() if key is not None and key[1] == "buffers")
    spares = sum(1 for key in units.values() if key is not None and key[1] == "spares")
    no_pattern = collections.Counter(re.sub(r"[0-9_]+$", "", name.split(".")[0]) or name
                                     for name, key in units.items() if key is None)
    rounds = resolve_by_nets(args.folder, units)
    left = sum(1 for key in units.values() if key is None)
    total = len(cells)

    def share(count):
        return f"{count:,} ({100.0 * count / total:.1f}%)"

    lines = [
        f"# Generated by scripts/views_placement.py from the {args.stage} DEF.",
        f"placed cells (fill excluded): {total:,}; macros: {len(macros)}",
        f"mapped to a unit by name: {share(named)}",
        f"clock and scan enable trees, lockup latches and antenna diodes by name: {share(buffers)}",
        f"spare cells by name: {share(spares)}",
        f"no name pattern: {share(total - named - buffers - spares)}, of which "
        f"{share(total - named - buffers - spares - left)} "
        f"took their neighbours' unit over their nets in {rounds} rounds",
        f"no unit found: {share(left)}",
        "cells without a name pattern, by name prefix:",
    ]
    lines += [f"  {prefix:<14} {count:>7,}" for prefix, count in no_pattern.most_common()]
    table = collections.Counter(units.values())
    channels = ["0", "1", "2", "3", "shared"]
    lines.append("cells by unit and channel, after the nets:")
    lines.append(f"  {'unit':<12}" + "".join(f"{channel:>9}" for channel in channels))
    for unit in UNITS:
        row = [table[(channel, unit)] for channel in channels]
        if sum(row):
            lines.append(f"  {unit:<12}" + "".join(f"{count:>9,}" for count in row))
    lines.append(f"  {'buffers':<12}{table[('', 'buffers')]:>9,}")
    lines.append(f"  {'spares':<12}{table[('', 'spares')]:>9,}")
    # Median x of each unit, which shows whether a channel's units follow the data flow east.
    spread = collections.defaultdict(list)
    for name, master, (x1, y1, x2, y2) in cells:
        key = units[name]
        if key is not None and key[0] in CHANNELS and key[0] != "shared":
            spread[key].append((x1 + x2) / 2)
    lines.append("units of each channel from west to east, by the median x of their cells (um):")
    for channel in channels[:-1]:
        order = sorted((sorted(xs)[len(xs) // 2], unit) for (owner, unit), xs in spread.items() if owner == channel)
        lines.append(f"  {channel}  " + ", ".join(f"{unit} {x:.0f}" for x, unit in order))
    regions = read_regions(args.regions) if args.regions else []
    if regions:
        where = collections.Counter()
        for name, master, (x1, y1, x2, y2) in cells:
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            region = next((label for label, box in regions if box[0] <= x <= box[2] and box[1] <= y <= box[3]), "outside")
            key = units[name]
            where[(region, "-" if key is None else key[1] if key[1] in ("buffers", "spares") else key[0])] += 1
        columns = channels + ["buffers"] + (["spares"] if spares else [])
        lines.append("cells by floorplan region (cell centre) and channel:")
        lines.append(f"  {'region':<28}" + "".join(f"{column:>9}" for column in columns))
        for label in dict.fromkeys(label for label, box in regions):
            row = [where[(label, column)] for column in columns]
            if sum(row):
                lines.append(f"  {label:<28}" + "".join(f"{count:>9,}" for count in row))

    # SPARE CLUSTERS AND REVISION BITS
    def region_at(x, y):
        return next((label for label, box in regions if box[0] <= x <= box[2] and box[1] <= y <= box[3]), "outside")

    def mean(points):
        return sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)

    clusters = collections.defaultdict(list)
    bits = collections.defaultdict(dict)
    for name, master, (x1, y1, x2, y2) in cells:
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        found = re.match(SPARE, name)
        if found:
            clusters[found.group(1)].append((found.group(2), centre))
        found = re.match(REVISION, name)
        if found:
            role = "partner" if found.group(3) else "driver"
            bits[(found.group(1)[:3], int(found.group(2)))][role] = (name, master, centre)
    marks = []
    lines.append(f"spare-cell clusters: {len(clusters)}, {spares:,} cells")
    for cluster, members in sorted(clusters.items()):
        x, y = mean([centre for kind, centre in members])
        marks.append(("spare", x, y))
        kinds = collections.Counter(kind for kind, centre in members)
        where_text = f", {region_at(x, y)}" if regions else ""
        lines.append(f"  c{cluster}  {len(members):>3} cells at ({x:.0f}, {y:.0f}) um{where_text}: "
                     + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    drivers = sum(1 for roles in bits.values() if "driver" in roles)
    partners = sum(1 for roles in bits.values() if "partner" in roles)
    lines.append(f"revision bits: {len(bits)}, with {drivers} tie cells from the netlist and {partners} partners")
    for (owner, index), roles in sorted(bits.items()):
        x, y = mean([centre for name, master, centre in roles.values()])
        marks.append(("revision", x, y))
        cells_text = ", ".join(f"{roles[role][0]} {roles[role][1]}" if role in roles else f"no {role}"
                               for role in ("driver", "partner"))
        where_text = f", {region_at(x, y)}" if regions else ""
        lines.append(f"  {owner} bit {index}  at ({x:.0f}, {y:.0f}) um{where_text}: {cells_text}")

    lines.append("colours:")
    for key, (label, colour) in {**UNITS, **CHANNELS, **OTHERS}.items():
        lines.append(f"  #{bytes(colour).hex()}  {label}")
    for key, (label, colour) in MARKS.items():
        lines.append(f"  #{bytes(colour).hex()}  {label}, {'ring' if key == 'spare' else 'cross'}")
    lines.append("dimmed colour: sparsely covered pixels; grey boxes: macros; white ticks: ports")
    summary = "\n".join(lines) + "\n"
    with open(f"{args.out}.txt", "w") as file:
        file.write(summary)
    sys.stdout.write(summary)

    def channel_class(name):
        key = units[name]
        return "unmapped" if key is None else key[1] if key[1] in ("buffers", "spares") else key[0]

    def unit_class(name):
        key = units[name]
        return "unmapped" if key is None else key[1]

    counts = f"{total:,} cells, {100.0 * (total - named - buffers - spares - left) / total:.1f}% assigned over their nets"
    draw(f"{args.out}.channels.png", f"naranjilla_cor {args.stage}: standard cells by channel ({counts})",
         die, cells, macros, pins, {**CHANNELS, **OTHERS}, channel_class, args.width, marks)
    draw(f"{args.out}.units.png", f"naranjilla_cor {args.stage}: standard cells by unit ({counts})",
         die, cells, macros, pins, {**UNITS, **OTHERS}, unit_class, args.width, marks)


if __name__ == "__main__":
    main()
