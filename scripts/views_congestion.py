import argparse
import sys
from pathlib import Path

from views_placement import read_regions
from views_raster import LINE_HEIGHT, Image, text_width

# COLOUR SCALE
# Used share of the free tracks in steps of 10%, and white over capacity.
STEPS = [
    (20, 30, 80), (25, 55, 130), (30, 90, 170), (30, 130, 190), (40, 165, 170),
    (70, 190, 120), (150, 205, 70), (230, 210, 40), (250, 150, 30), (235, 60, 30),
]
OVER = (255, 255, 255)
BLOCKED = (88, 88, 94)
BACKGROUND = (14, 14, 22)
MACRO_EDGE = (175, 175, 182)
MARKER = (255, 0, 255)
TEXT = (230, 230, 230)
PIXELS_PER_GCELL = 3


def read_gcells(path):
    pitch = columns = rows = None
    layers = {}
    gcells = {}
    with open(path) as file:
        lines = file.read().splitlines()
    for line in lines:
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "grid":
            pitch, columns, rows = float(fields[1]), int(fields[2]), int(fields[3])
            continue
        if fields[0] == "layers":
            layers[fields[1]] = " and ".join(fields[2:])
            continue
        if len(fields) != 8:
            raise ValueError(f"{path}: unread line {line.strip()!r}")
        x, y = int(fields[0]), int(fields[1])
        values = [float(value) for value in fields[2:]]
        gcells[(x, y)] = {"horizontal": values[0:3], "vertical": values[3:6]}
    if pitch is None or len(gcells) != columns * rows or sorted(layers) != ["horizontal", "vertical"]:
        raise ValueError(f"{path}: no grid or layer lines, or {len(gcells)} gcells against the grid line")
    return pitch, columns, rows, gcells, list(layers.items())


def share(values):
    """Used over free tracks, None where every track is blocked. The full route reads a track fewer
    than the blocked ones in a few gcells along the macros' edges, and those count as unused."""
    capacity, blocked, used = values
    free = capacity - blocked
    return None if free <= 0 else max(0.0, used - blocked) / free


OVERFLOW_HEADER = ["layer", "direction", "x", "y", "capacity", "usage", "x_min", "y_min", "x_max", "y_max"]


def read_overflow(path):
    """Gcells and layers over capacity after the route stage's final global route, from the table
    that the stage writes from the router's grid. The table ends in a count line, also when empty."""
    if not Path(path).exists():
        raise ValueError(f"{path}: no table of the final global route's overflow; rerun the route stage")
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != OVERFLOW_HEADER:
        raise ValueError(f"{path}: no header line {' '.join(OVERFLOW_HEADER)!r}")
    found = []
    count = None
    for line in lines[1:]:
        fields = line.split("\t")
        if count is not None:
            raise ValueError(f"{path}: line after the count line {line.strip()!r}")
        try:
            if fields[0] == "count" and len(fields) == 2:
                count = int(fields[1])
                continue
            if len(fields) != len(OVERFLOW_HEADER) or fields[1] not in ("horizontal", "vertical"):
                raise ValueError
            x, y = int(fields[2]), int(fields[3])
            capacity, usage = float(fields[4]), float(fields[5])
            box = [float(value) for value in fields[6:10]]
        except ValueError:
            raise ValueError(f"{path}: unread line {line.strip()!r}") from None
        found.append((fields[0], fields[1], x, y, capacity, usage, box))
    if count is None:
        raise ValueError(f"{path}: no count line")
    if count != len(found):
        raise ValueError(f"{path}: count line gives {count}, the table lists {len(found)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Used share of the free tracks in every gcell, by direction.")
    parser.add_argument("folder", help="gcells.tsv, macros.tsv and global_route.rpt of the route")
    parser.add_argument("overflow", help="the route stage's table of gcells over capacity after its final global route")
    parser.add_argument("regions", help="the floorplan stage's regions.txt")
    parser.add_argument("out", help="file name stem of the picture and the summary")
    args = parser.parse_args()

    pitch, columns, rows, gcells, directions = read_gcells(f"{args.folder}/gcells.tsv")
    macros = []
    with open(f"{args.folder}/macros.tsv") as file:
        macro_lines = file.read().splitlines()
    for line in macro_lines:
        fields = line.split("\t")
        if fields[0] == "macro":
            macros.append((fields[1], [float(value) for value in fields[2:6]]))
    overflow = read_overflow(args.overflow)
    regions = read_regions(args.regions)

    def region(x, y):
        return next((name for name, box in regions if box[0] <= x <= box[2] and box[1] <= y <= box[3]), "die edge")

    # PICTURE
    panel_width = columns * PIXELS_PER_GCELL
    panel_height = rows * PIXELS_PER_GCELL
    header = LINE_HEIGHT + 4
    legend_height = 4 * LINE_HEIGHT + 12
    palette = [BACKGROUND] + STEPS + [OVER, BLOCKED, MACRO_EDGE, MARKER, TEXT]
    over, blocked, macro_edge, marker, text = range(len(STEPS) + 1, len(palette))
    image = Image(panel_width, 2 * (header + panel_height) + legend_height, palette)
    for panel, (direction, layers) in enumerate(directions):
        top = panel * (header + panel_height) + header
        image.text(4, top - header + 3, f"{direction} ({layers})", text)
        for (x, y), values in gcells.items():
            used = share(values[direction])
            colour = blocked if used is None else over if used > 1.0 else 1 + min(int(used * 10), 9)
            px = x * PIXELS_PER_GCELL
            py = top + (rows - 1 - y) * PIXELS_PER_GCELL
            image.fill(px, py, px + PIXELS_PER_GCELL, py + PIXELS_PER_GCELL, colour)
        scale = PIXELS_PER_GCELL / pitch
        for name, (x1, y1, x2, y2) in macros:
            image.outline(round(x1 * scale), top + round(rows * PIXELS_PER_GCELL - y2 * scale),
                          round(x2 * scale), top + round(rows * PIXELS_PER_GCELL - y1 * scale), macro_edge)
        # Overflow of the route stage's final global route, ringed.
        for layer, kind, gx, gy, capacity, usage, (x1, y1, x2, y2) in overflow:
            if kind != direction:
                continue
            cx = round((x1 + x2) / 2 * scale)
            cy = top + round(rows * PIXELS_PER_GCELL - (y1 + y2) / 2 * scale)
            image.outline(cx - 7, cy - 7, cx + 8, cy + 8, marker)
            image.outline(cx - 6, cy - 6, cx + 7, cy + 7, marker)

    y = 2 * (header + panel_height) + 6
    x = 4
    image.text(x, y, "used share of the free tracks:", text)
    x += text_width("used share of the free tracks:") + 8
    for step in range(len(STEPS)):
        image.fill(x, y, x + 28, y + 9, 1 + step)
        image.text(x, y + LINE_HEIGHT, f"{10 * step}", text)
        x += 30
    image.fill(x, y, x + 28, y + 9, over)
    image.text(x, y + LINE_HEIGHT, ">100", text)
    x += 44
    image.fill(x, y, x + 12, y + 9, blocked)
    image.text(x + 16, y, "no free track (macros)", text)
    image.outline(x, y + LINE_HEIGHT - 2, x + 13, y + LINE_HEIGHT + 11, marker)
    image.text(x + 16, y + LINE_HEIGHT, f"over capacity in the route stage's final global route ({len(overflow)})",
               text)
    image.text(4, y + 2 * LINE_HEIGHT + 2, "grey outlines: macros. Usage from the global router in OpenROAD on "
               "the route stage's placement.", text)
    image.text(4, y + 3 * LINE_HEIGHT + 2, f"rings from {args.overflow}, the route stage's final global route", text)
    image.write(f"{args.out}.png")

    # SUMMARY
    lines = [f"# Generated by scripts/views_congestion.py from {args.folder}/gcells.tsv.",
             f"gcells: {columns} x {rows} at {pitch} um; used share = (used - blocked) / (capacity - blocked)"]
    short = sum(1 for values in gcells.values() for direction, layers in directions
                if values[direction][2] < values[direction][1])
    lines.append(f"gcell directions with fewer tracks used than blocked, counted as unused: {short}")
    for direction, layers in directions:
        shares = [(share(values[direction]), key) for key, values in gcells.items()]
        open_shares = [(value, key) for value, key in shares if value is not None]
        free = sum(values[direction][0] - values[direction][1] for values in gcells.values()
                   if share(values[direction]) is not None)
        used = sum(values[direction][2] - values[direction][1] for values in gcells.values()
                   if share(values[direction]) is not None)
        lines.append(f"{direction} ({layers}): {used:,.0f} of {free:,.0f} free tracks used ({100 * used / free:.1f}%); "
                     f"{len(shares) - len(open_shares):,} gcells without a free track")
        for label, test in (("over 80%", lambda value: value > 0.8), ("over 90%", lambda value: value > 0.9),
                            ("full", lambda value: value >= 1.0), ("over capacity", lambda value: value > 1.0)):
            count = sum(1 for value, key in open_shares if test(value))
            lines.append(f"  gcells {label}: {count:,} ({100 * count / len(open_shares):.2f}%)")
        lines.append("  fullest gcells, the widest first among equals:")
        fullest = sorted(open_shares, key=lambda item: (item[0], gcells[item[1]][direction][0] - gcells[item[1]][direction][1]),
                         reverse=True)
        for value, (x, y) in fullest[:8]:
            capacity, blocked_tracks, used_tracks = gcells[(x, y)][direction]
            lines.append(f"    {100 * value:5.1f}%  {used_tracks - blocked_tracks:.0f} of {capacity - blocked_tracks:.0f}"
                         f"  at ({x * pitch:.1f}, {y * pitch:.1f}) um, {region((x + 0.5) * pitch, (y + 0.5) * pitch)}")
    lines.append(f"gcells over capacity in the route stage's final global route, by layer, read from {args.overflow}: "
                 f"{len(overflow)}")
    for layer, kind, gx, gy, capacity, usage, (x1, y1, x2, y2) in overflow:
        if (gx, gy) not in gcells:
            raise ValueError(f"{args.overflow}: gcell ({gx}, {gy}) is off the grid of {args.folder}/gcells.tsv")
        here = share(gcells[(gx, gy)][kind])
        capacity_here, blocked_here, used_here = gcells[(gx, gy)][kind]
        here_text = "no free track" if here is None else \
            f"{max(0.0, used_here - blocked_here):.0f} of {capacity_here - blocked_here:.0f} ({100 * here:.0f}%)"
        lines.append(f"  {layer} {kind:<10} usage {usage:.0f}, capacity {capacity:.0f} at ({x1:.1f}, {y1:.1f}) um, "
                     f"{region((x1 + x2) / 2, (y1 + y2) / 2)}; this route's {kind} tracks there {here_text}")
    summary = "\n".join(lines) + "\n"
    with open(f"{args.out}.txt", "w") as file:
        file.write(summary)
    sys.stdout.write(summary)


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"views_congestion.py: {error}")
