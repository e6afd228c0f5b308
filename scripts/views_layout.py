import argparse
import collections
import os
import re
import time

import klayout.db as db
import klayout.lay as lay
import numpy as np

from views_raster import ADVANCE, GLYPH_HEIGHT, GLYPHS, Image, text_width

# GDS LAYERS
# Drawing purpose of the routing metals, as in the kit's KLayout layer map (sg13g2.map).
METALS = {
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
}

# COLOURS
# The metals are kept dark, so that the supply grid, the macros and the pins stand out on top.
BACKGROUND = (12, 12, 18)
TEXT = (205, 205, 205)
MACRO = (255, 255, 255)
METAL_COLOURS = {
    "Metal1": (80, 60, 42),
    "Metal2": (36, 62, 112),
    "Metal3": (30, 94, 62),
    "Metal4": (104, 94, 36),
    "Metal5": (92, 50, 116),
}
GRID_COLOURS = {
    "Metal5": (255, 70, 210),
    "TopMetal1": (40, 200, 255),
    "TopMetal2": (255, 150, 30),
}
GRID_STYLES = {"Metal5": ("fill", 0), "TopMetal1": ("line", 2), "TopMetal2": ("frame", 2)}    # pixels
PIN_COLOURS = {
    "Metal3": (110, 255, 90),
    "Metal4": (255, 240, 50),
    "TopMetal2": GRID_COLOURS["TopMetal2"],
}

# SIZES (pixels)
MARGIN = 18                     # die edge to image edge, room for the pin ticks
TICK = (3, 14)                  # pin tick, from and to this distance outside the die edge
TITLE_HEIGHT = 44
ROW_HEIGHT = 24
SCALE = 2                       # text is drawn with the 5 x 9 font at twice its size
SCALE_BAR = 500                 # um

ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0),
}


def oriented(orientation, x1, y1, x2, y2):
    a, b, c, d = ORIENTATIONS[orientation]
    xs = (a * x1 + b * y1, a * x2 + b * y2)
    ys = (c * x1 + d * y1, c * x2 + d * y2)
    return min(xs), min(ys), max(xs), max(ys)


# MACRO LEFS
MACRO_SIZES = {}


def macro_size(folder, master):
    if master not in MACRO_SIZES:
        path = os.path.join(folder, f"{master}.lef")
        size = None
        if os.path.exists(path):
            with open(path) as file:
                found = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", file.read(), re.MULTILINE)
            if not found:
                raise ValueError(f"{path}: no SIZE")
            size = (float(found.group(1)), float(found.group(2)))
        MACRO_SIZES[master] = size
    return MACRO_SIZES[master]


# DEF
# Everything but the signal nets, which come from the GDS, so the reading stops at NETS.
def read_def(path, macro_lefs):
    design = None
    units = None
    die = None
    macros = []
    pins = []
    grid = []
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                name, master = text.split()[1:3]
                size = macro_size(macro_lefs, master)
                if size is None:
                    continue
                found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if not found:
                    raise ValueError(f"{path}: macro {name} is not placed")
                x, y = float(found.group(1)), float(found.group(2))
                width, height = size
                if found.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((name.replace("\\", ""), master, (x / units, y / units, x / units + width, y / units + height)))
            elif section == "PINS":
                pins += read_pin(text, units)
            elif section == "SPECIALNETS":
                grid += read_special_net(text, units)
    if units is None or die is None or not macros or not pins or not grid:
        raise ValueError(f"{path}: no units, die area, macros, pins or special wires found")
    die = tuple(value / units for value in die)
    return design, die, macros, pins, grid


PIN_TOKENS = re.compile(r"\+ LAYER (\S+)(?: \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                        r"|\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


def read_pin(text, units):
    name = text.split()[1]
    ports = []
    shape = None
    for match in PIN_TOKENS.finditer(text):
        if match.group(1):
            shape = (match.group(1), [float(value) for value in match.group(2, 3, 4, 5)])
        elif shape is not None:
            x, y = float(match.group(6)), float(match.group(7))
            x1, y1, x2, y2 = oriented(match.group(8), *shape[1])
            ports.append((name, shape[0], ((x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units)))
    if not ports:
        raise ValueError(f"pin {name} has no placed shape")
    return ports


# Supply straps as rectangles. The router's stripes end flush at their points, as the GDS shows.
def read_special_net(text, units):
    rectangles = []
    for wire in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
        words = wire.split()
        layer, width = words[0], float(words[1])
        if layer not in GRID_COLOURS or width == 0:
            continue
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", wire):
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)))
        if len(points) < 2:
            raise ValueError(f"special wire on {layer} with {len(points)} point(s): {wire.strip()[:80]}")
        half = width / 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            elif x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                raise ValueError(f"diagonal special wire on {layer}: {wire.strip()[:80]}")
            rectangles.append((layer, tuple(value / units for value in box)))
    return rectangles


# METAL FROM THE GDS
# KLayout draws every metal opaque and without a stipple, so each pixel holds exactly one of the
# metal colours or the background, and the map to palette indices is exact.
def render_metal(gds, origin, step, width, height, palette):
    view = lay.LayoutView()
    for option, value in [("background-color", "#%02x%02x%02x" % BACKGROUND), ("grid-visible", "false"),
                          ("text-visible", "false"), ("inst-visible", "false"), ("ghost-cells-visible", "false"),
                          ("bitmap-oversampling", "1")]:
        view.set_config(option, value)
    view.load_layout(gds, False)
    view.max_hier_levels = 99
    view.clear_layers()
    # KLayout draws a layer of its list over the layers before it.
    for name in METALS:
        number, datatype = METALS[name]
        red, green, blue = METAL_COLOURS[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.name = name
        node.fill_color = node.frame_color = (red << 16) | (green << 8) | blue
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    box = db.DBox(origin[0], origin[1], origin[0] + width * step, origin[1] + height * step)
    buffer = view.get_pixels_with_options(width, height, 1, 1, 0, box)
    raw = buffer.to_bytes()
    if buffer.width() != width or buffer.height() != height or len(raw) < 4 * width * height:
        raise ValueError(f"render of {buffer.width()} x {buffer.height()} pixels, {width} x {height} asked")
    argb = np.frombuffer(raw[len(raw) - 4 * width * height:], dtype="<u4").reshape(height, width) & 0xFFFFFF
    indices = np.full((height, width), 255, dtype=np.uint8)
    for colour in [BACKGROUND, *METAL_COLOURS.values()]:
        red, green, blue = colour
        indices[argb == (red << 16) | (green << 8) | blue] = palette.index(colour)
    stray = np.unique(argb[indices == 255])
    if stray.size:
        raise ValueError(f"render holds colours outside the legend: {', '.join('#%06x' % value for value in stray[:8])}")
    return indices


# TEXT
def draw_text(canvas, x, y, text, colour, scale=SCALE):
    for index, char in enumerate(text):
        rows = GLYPHS.get(char)
        if rows is None:
            raise ValueError(f"no glyph for {char!r}")
        for row, bits in enumerate(rows.split()):
            for column, bit in enumerate(bits):
                if bit == "#":
                    left = x + (index * ADVANCE + column) * scale
                    top = y + row * scale
                    canvas[top:top + scale, left:left + scale] = colour


def main():
    parser = argparse.ArgumentParser(description="Picture of a routed layout with its supply grid, macros and pins.")
    parser.add_argument("--gds", required=True, help="merged GDS of the final stage")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the final stage")
    parser.add_argument("--macro-lefs", required=True, help="folder of the SRAM LEFs, for the macro sizes")
    parser.add_argument("--run", default="", help="name of the run, for the title")
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("out")
    args = parser.parse_args()
    start = time.time()

    design, die, macros, pins, grid = read_def(args.def_file, args.macro_lefs)
    read_seconds = time.time() - start

    # PALETTE
    # Every entry is a legend entry, and nothing else is drawn.
    palette = [BACKGROUND, TEXT, MACRO]
    for colour in [*METAL_COLOURS.values(), *GRID_COLOURS.values(), *PIN_COLOURS.values()]:
        if colour not in palette:
            palette.append(colour)
    index = {colour: palette.index(colour) for colour in palette}

    # GEOMETRY
    map_width = args.width - 2 * MARGIN
    step = (die[2] - die[0]) / map_width
    map_height = round((die[3] - die[1]) / step)
    left, top = MARGIN, TITLE_HEIGHT + MARGIN
    legend_top = top + map_height + MARGIN + 8
    height = legend_top + 6 * ROW_HEIGHT + 4
    canvas = np.full((height, args.width), index[BACKGROUND], dtype=np.uint8)

    def columns(x1, x2):
        first = int(np.floor((x1 - die[0]) / step))
        return left + first, left + max(first + 1, int(np.ceil((x2 - die[0]) / step)))

    def rows(y1, y2):
        first = int(np.floor((y1 - die[1]) / step))
        last = max(first + 1, int(np.ceil((y2 - die[1]) / step)))
        return top + map_height - last, top + map_height - first

    def fill(box, colour):
        x1, x2 = columns(box[0], box[2])
        y1, y2 = rows(box[1], box[3])
        canvas[max(y1, top):min(y2, top + map_height), max(x1, left):min(x2, left + map_width)] = index[colour]

    def frame(box, colour, thickness):
        x1, x2 = columns(box[0], box[2])
        y1, y2 = rows(box[1], box[3])
        x1, x2 = max(x1, left), min(x2, left + map_width)
        y1, y2 = max(y1, top), min(y2, top + map_height)
        for inset in range(min(thickness, (x2 - x1) // 2, (y2 - y1) // 2)):
            canvas[y1 + inset, x1:x2] = canvas[y2 - 1 - inset, x1:x2] = index[colour]
            canvas[y1:y2, x1 + inset] = canvas[y1:y2, x2 - 1 - inset] = index[colour]

    def line(box, colour, thickness):
        x1, x2 = columns(box[0], box[2])
        y1, y2 = rows(box[1], box[3])
        if x2 - x1 < y2 - y1:
            x1 = (x1 + x2 - thickness) // 2
            x2 = x1 + thickness
        else:
            y1 = (y1 + y2 - thickness) // 2
            y2 = y1 + thickness
        canvas[max(y1, top):min(y2, top + map_height), max(x1, left):min(x2, left + map_width)] = index[colour]

    # METAL
    render_start = time.time()
    canvas[top:top + map_height, left:left + map_width] = render_metal(
        args.gds, die[:2], step, map_width, map_height, palette)
    render_seconds = time.time() - render_start

    # SUPPLY GRID
    # Drawn at full width, the top metal straps would cover half of the die. TopMetal2 is outlined and
    # TopMetal1 drawn as centre lines instead, so that the routing shows between them. Lowest layer first.
    grid_counts = collections.Counter()
    for layer in GRID_COLOURS:
        for wire_layer, box in grid:
            if wire_layer == layer:
                style, size = GRID_STYLES[layer]
                if style == "frame":
                    frame(box, GRID_COLOURS[layer], size)
                elif style == "line":
                    line(box, GRID_COLOURS[layer], size)
                else:
                    fill(box, GRID_COLOURS[layer])
                grid_counts[layer] += 1

    # MACROS
    for name, master, box in macros:
        x1, x2 = columns(box[0], box[2])
        y1, y2 = rows(box[1], box[3])
        for inset in range(2):
            canvas[y1 + inset, x1:x2] = canvas[y2 - 1 - inset, x1:x2] = index[MACRO]
            canvas[y1:y2, x1 + inset] = canvas[y1:y2, x2 - 1 - inset] = index[MACRO]
        label = re.sub(r"\.u_mem$", "", name)
        scale = next((scale for scale in (SCALE, 1) if scale * text_width(label) + 12 <= x2 - x1), None)
        if scale is None:
            raise ValueError(f"label {label} is wider than its macro")
        canvas[y1 + 2:y1 + 8 + scale * GLYPH_HEIGHT, x1 + 2:x1 + 10 + scale * text_width(label)] = index[BACKGROUND]
        draw_text(canvas, x1 + 6, y1 + 5, label, index[MACRO], scale)

    # DIE OUTLINE
    canvas[top - 1, left - 1:left + map_width + 1] = canvas[top + map_height, left - 1:left + map_width + 1] = index[TEXT]
    canvas[top - 1:top + map_height + 1, left - 1] = canvas[top - 1:top + map_height + 1, left + map_width] = index[TEXT]

    # PINS
    # A tick outside the die edge nearest to each pin shape, as wide as the shape and at least a pixel.
    pin_counts = collections.Counter()
    for name, layer, (x1, y1, x2, y2) in pins:
        if layer not in PIN_COLOURS:
            raise ValueError(f"pin {name} on {layer}, which has no colour")
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        edge = min([("west", centre[0] - die[0]), ("east", die[2] - centre[0]),
                    ("south", centre[1] - die[1]), ("north", die[3] - centre[1])], key=lambda item: item[1])[0]
        pin_counts[(layer, edge)] += 1
        colour = index[PIN_COLOURS[layer]]
        near, far = TICK
        if edge in ("west", "east"):
            row1, row2 = rows(y1, y2)
            if edge == "west":
                canvas[row1:row2, left - far:left - near] = colour
            else:
                canvas[row1:row2, left + map_width + near:left + map_width + far] = colour
        else:
            column1, column2 = columns(x1, x2)
            if edge == "north":
                canvas[top - far:top - near, column1:column2] = colour
            else:
                canvas[top + map_height + near:top + map_height + far, column1:column2] = colour

    # TITLE AND SCALE BAR
    run = f" {args.run}" if args.run else ""
    title = (f"{design}{run}, routed layout: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
             f"{len(macros)} SRAM macros, {len({name for name, layer, box in pins})} pins")
    bar = round(SCALE_BAR / step)
    bar_left = args.width - MARGIN - bar - SCALE * text_width(f" {SCALE_BAR} um")
    scale = SCALE if MARGIN + SCALE * text_width(title) + 40 < bar_left else 1
    draw_text(canvas, MARGIN, 16 - 4 * scale, title, index[TEXT], scale)
    canvas[14:18, bar_left:bar_left + bar] = index[TEXT]
    for tick in range(0, SCALE_BAR + 1, 100):
        x = bar_left + round(tick / step)
        canvas[8:24, min(x, bar_left + bar - 2):min(x, bar_left + bar - 2) + 2] = index[TEXT]
    draw_text(canvas, bar_left + bar + SCALE * ADVANCE, 7, f"{SCALE_BAR} um", index[TEXT])
    draw_text(canvas, bar_left - SCALE * ADVANCE - 4, 7, "0", index[TEXT])

    # LEGEND
    def edges(layer):
        counts = [f"{pin_counts[(layer, edge)]} {edge}" for edge in ("north", "south", "west", "east")
                  if pin_counts[(layer, edge)]]
        return ", ".join(counts) if counts else "none"

    def widths(layer):
        values = sorted({round(box[3] - box[1] if box[2] - box[0] > box[3] - box[1] else box[2] - box[0], 2)
                         for wire_layer, box in grid if wire_layer == layer})
        return ", ".join(f"{value:g}" for value in values) + " um"

    groups = [
        ("Metal from the GDS, upper on top", [
            (METAL_COLOURS[name], "fill", name + (" (cells, rails)" if name == "Metal1" else "")) for name in METALS]),
        ("Supply grid from the DEF", [
            (GRID_COLOURS["Metal5"], "fill", f"Metal5 straps over SRAMs {widths('Metal5')}"),
            (GRID_COLOURS["TopMetal1"], "line", f"TopMetal1 straps {widths('TopMetal1')}, as centre lines"),
            (GRID_COLOURS["TopMetal2"], "frame", f"TopMetal2 straps, taps {widths('TopMetal2')}, outlined"),
            (MACRO, "frame", "SRAM macro, label without .u_mem"),
            (BACKGROUND, "fill", "no metal"),
        ]),
        ("Pins, ticks outside the die edge", [
            (PIN_COLOURS["Metal3"], "fill", f"Metal3: {edges('Metal3')}"),
            (PIN_COLOURS["Metal4"], "fill", f"Metal4: {edges('Metal4')}"),
            (PIN_COLOURS["TopMetal2"], "fill", f"TopMetal2 supply: {edges('TopMetal2')}"),
            (TEXT, "fill", "die outline, scale, text"),
        ]),
    ]
    column_width = (args.width - 2 * MARGIN) // len(groups)
    labels = [label for heading, entries in groups for colour, style, label in [("", "", heading), *entries]]
    scale = SCALE if max(SCALE * text_width(label) for label in labels) + 40 <= column_width else 1
    if max(scale * text_width(label) for label in labels) + 40 > column_width:
        raise ValueError(f"legend is wider than {args.width} pixels")
    used = set(np.unique(canvas).tolist())
    shown = set()
    for number, (heading, entries) in enumerate(groups):
        x = MARGIN + number * column_width
        draw_text(canvas, x, legend_top, heading, index[TEXT], scale)
        for row, (colour, style, label) in enumerate(entries, start=1):
            y = legend_top + row * ROW_HEIGHT
            swatch = canvas[y:y + 18, x:x + 30]
            if style == "line":
                for offset in (4, 14, 24):
                    swatch[:, offset:offset + 2] = index[colour]
            elif style == "frame":
                swatch[:2, :] = swatch[-2:, :] = swatch[:, :2] = swatch[:, -2:] = index[colour]
            else:
                swatch[:, :] = index[colour]
            # The background swatch gets a thin frame, to be seen at all.
            if colour == BACKGROUND:
                swatch[0, :] = swatch[-1, :] = swatch[:, 0] = swatch[:, -1] = index[TEXT]
            draw_text(canvas, x + 40, y + 9 - scale * 4, label, index[TEXT], scale)
            shown.add(index[colour])
    missing = used - shown
    if missing:
        raise ValueError(f"colours drawn but not in the legend: {[palette[value] for value in missing]}")

    # PNG
    image = Image(args.width, height, palette)
    image.pixels = bytearray(canvas.tobytes())
    image.write(args.out)

    for layer, count in grid_counts.items():
        print(f"grid: {count} {layer} rectangles")
    for (layer, edge), count in sorted(pin_counts.items()):
        print(f"pins: {count} {layer} on the {edge} edge")
    print(f"macros: {len(macros)}; map: {map_width} x {map_height} pixels at {step:.3f} um per pixel")
    print(f"wrote {args.out}: {args.width} x {height} pixels, {os.path.getsize(args.out):,} bytes, "
          f"{len(palette)} colours; DEF read {read_seconds:.1f} s, render {render_seconds:.1f} s, "
          f"total {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
