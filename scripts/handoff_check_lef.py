#!/usr/bin/env python3
# Usage: handoff_check_lef.py --lef LEF --gds GDS --settings flow/settings.tcl --map LAYER_MAP
import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

DBU = 0.001
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
GRID_LAYERS = ("TopMetal1", "TopMetal2")
PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END", "CLASS"}


class Unparsed(Exception):
    pass


def nm(value):
    return int(round(float(value) / DBU))


# LEF
def read_lef(path):
    """Size, pins {name: {"use", "direction", "rects": [(layer, box)]}} and obstructions {layer: [box]}."""
    size = None
    origin = (0, 0)
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    in_macro = False
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        words = raw.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            in_macro = True
        elif not in_macro:
            continue
        elif pin is not None:
            if keyword == "END" and words[1:2] == [pin]:
                pin = None
            elif keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif keyword == "USE":
                pins[pin]["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if len(words) != 5:
                    raise Unparsed(f"{path}:{number}: {raw.strip()}")
                pins[pin]["rects"].append((layer, tuple(nm(word) for word in words[1:5])))
            elif keyword.startswith("ANTENNA") or keyword in PIN_KEYWORDS:
                pass
            else:
                raise Unparsed(f"{path}:{number}: {raw.strip()}")
        elif in_obs:
            if keyword == "END":
                in_obs = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5:
                obstructions.setdefault(layer, []).append(tuple(nm(word) for word in words[1:5]))
            else:
                raise Unparsed(f"{path}:{number}: {raw.strip()}")
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (nm(words[1]), nm(words[3]))
        elif keyword == "ORIGIN" and len(words) == 3:
            origin = (nm(words[1]), nm(words[2]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "direction": None, "rects": []}
        elif keyword == "OBS":
            in_obs = True
        elif keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY"):
            pass
        elif keyword == "END":
            if words[1:2] == ["LIBRARY"]:
                break
        else:
            raise Unparsed(f"{path}:{number}: {raw.strip()}")
    if size is None:
        raise Unparsed(f"{path}: no MACRO with a SIZE")
    return size, origin, pins, obstructions


# SETTINGS
def read_settings(path):
    text = Path(path).read_text()

    def value(name):
        match = re.search(rf"^set {name} (\{{.*?\}}|\S+)\s*(;#.*)?$", text, re.M)
        if not match:
            raise Unparsed(f"{path}: no 'set {name}'")
        return match.group(1).strip("{}")

    margin = [float(word) for word in value("core_margin").split()]
    sites = re.search(r"^set tap_sites \{north \{([^}]*)\} south \{([^}]*)\}\}", text, re.M)
    if len(margin) != 2 or not sites:
        raise Unparsed(f"{path}: core_margin or tap_sites not as expected")
    return {
        "margin": (nm(margin[0]), nm(margin[1])),
        "horizontal": value("hor_pin_layer"),
        "vertical": value("ver_pin_layer"),
        "north": sites.group(1).split(),
        "south": sites.group(2).split(),
    }


def read_layer_numbers(path):
    """{layer name: GDS layer number} of the kit's map, from the drawn purposes."""
    numbers = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and "NET" in words[1].split(",") and words[3] == "0":
            numbers[words[0]] = int(words[2])
        if len(words) == 4 and words[0] == "DIEAREA":
            numbers["DIEAREA"] = (int(words[2]), int(words[3]))
    return numbers


# GDS
def read_gds(path, numbers):
    """Outline box, pins {name: [(layer, box)]} and drawn regions {layer: Region} of the top cell."""
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unparsed(f"{path}: {len(tops)} top cells")
    top = tops[0]
    outline_layer = layout.find_layer(*numbers["DIEAREA"])
    outline = None
    if outline_layer is not None:
        boxes = [shape.box for shape in top.shapes(outline_layer).each() if shape.is_box()]
        outline = boxes[0] if len(boxes) == 1 else None
    pins = {}
    drawn = {}
    for name in ROUTING_LAYERS + GRID_LAYERS:
        number = numbers[name]
        shapes_layer = layout.find_layer(number, 2)
        labels_layer = layout.find_layer(number, 25)
        drawn_layer = layout.find_layer(number, 0)
        drawn[name] = kdb.Region(top.shapes(drawn_layer)) if drawn_layer is not None else kdb.Region()
        if shapes_layer is None or labels_layer is None:
            continue
        boxes = [shape.bbox() for shape in top.shapes(shapes_layer).each()]
        for shape in top.shapes(labels_layer).each():
            if not shape.is_text():
                continue
            point = kdb.Point(shape.text.x, shape.text.y)
            holders = [box for box in boxes if box.contains(point)]
            if len(holders) != 1:
                raise Unparsed(f"{path}: label {shape.text.string} on {name} lies in {len(holders)} pin shapes")
            box = holders[0]
            pins.setdefault(shape.text.string, []).append((name, (box.left, box.bottom, box.right, box.top)))
    return outline, pins, drawn


def edge_of(box, width, height):
    left, bottom, right, top = box
    edges = [name for name, touches in (("west", left == 0), ("east", right == width),
                                        ("south", bottom == 0), ("north", top == height)) if touches]
    return edges[0] if len(edges) == 1 else None


def region_of(boxes):
    region = kdb.Region()
    for box in boxes:
        region.insert(kdb.Box(*box))
    return region.merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    results = []

    def result(name, passed, text):
        results.append((passed, f"{'PASS' if passed else 'FAIL'} {name} {text}"))

    try:
        for path in (args.lef, args.gds, args.settings, args.map):
            if not Path(path).is_file():
                raise Unparsed(f"{path} is missing")
        size, origin, pins, obstructions = read_lef(args.lef)
        settings = read_settings(args.settings)
        numbers = read_layer_numbers(args.map)
        outline, gds_pins, drawn = read_gds(args.gds, numbers)
    except Unparsed as error:
        print(f"FAIL inputs {error}")
        print("LEF CHECK FAILED")
        return 1
    width, height = size

    # OUTLINE
    lef_box = (origin[0], origin[1], origin[0] + width, origin[1] + height)
    gds_box = None if outline is None else (outline.left, outline.bottom, outline.right, outline.top)
    result("outline", gds_box == (0, 0, width, height) and lef_box == gds_box,
           f"LEF {width * DBU:.3f} x {height * DBU:.3f} um at {origin}, GDS boundary {gds_box}")

    # PINS
    # Every pin of the LEF stands in the GDS with the same name, layer and box, and no other.
    extra = sorted(set(gds_pins) - set(pins))
    missing = sorted(set(pins) - set(gds_pins))
    result("pin_names", not extra and not missing,
           f"{len(pins)} in the LEF, {len(gds_pins)} labelled in the GDS"
           + (f"; only in the GDS {extra[:5]}" if extra else "") + (f"; only in the LEF {missing[:5]}" if missing else ""))
    moved = 0
    for name in sorted(set(pins) & set(gds_pins)):
        lef_shapes = sorted(pins[name]["rects"])
        gds_shapes = sorted(gds_pins[name])
        if lef_shapes != gds_shapes:
            moved += 1
            result(f"pin {name}", False, f"LEF {lef_shapes[:2]}, GDS {gds_shapes[:2]} (nm)")
    result("pin_places", moved == 0, f"{len(set(pins) & set(gds_pins)) - moved} pins on the same layer and box in both")

    # EDGES
    # Signal pins lie on the die's edge, on the edge's own layer.
    wrong = []
    sides = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["rects"]:
            edge = edge_of(box, width, height)
            expected = settings["horizontal"] if edge in ("west", "east") else settings["vertical"]
            if edge is None or layer != expected:
                wrong.append(f"{name} on {layer} at {edge or 'no edge'}")
            else:
                sides[edge] = sides.get(edge, 0) + 1
    result("pin_edges", not wrong and bool(sides),
           ", ".join(f"{edge} {count}" for edge, count in sorted(sides.items())) + (f"; off: {wrong[:5]}" if wrong else ""))

    # SUPPLY TAPS
    taps = {"north": [], "south": []}
    bad = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, box in pin["rects"]:
            edge = edge_of(box, width, height)
            if layer != "TopMetal2" or edge not in taps:
                bad.append(f"{name} on {layer} at {edge}")
            else:
                taps[edge].append((box[0], name))
    for edge in ("north", "south"):
        found = [name for _, name in sorted(taps[edge])]
        result(f"taps_{edge}", found == settings[edge] and not bad,
               f"{' '.join(found)} west to east on TopMetal2, the floorplan's {' '.join(settings[edge])}"
               + (f"; off: {bad}" if bad else ""))

    # OBSTRUCTIONS
    # Metal1 to Metal5 are blocked over the whole core, and every wire that the GDS draws at the
    # top level lies under an obstruction or a pin of its layer.
    core = kdb.Region(kdb.Box(settings["margin"][0], settings["margin"][1],
                              width - settings["margin"][0], height - settings["margin"][1]))
    for name in ROUTING_LAYERS + GRID_LAYERS:
        blocked = region_of(obstructions.get(name, []))
        if name in ROUTING_LAYERS:
            open_core = core - blocked
            result(f"core_{name}", open_core.is_empty(),
                   f"{open_core.area() * DBU * DBU:.1f} um2 of the core not blocked")
        covered = blocked + region_of([box for pin in pins.values() for layer, box in pin["rects"] if layer == name])
        bare = drawn[name] - covered
        result(f"drawn_{name}", bare.is_empty() and not drawn[name].is_empty(),
               f"{drawn[name].count()} top-level shapes, {bare.count()} pieces outside obstructions and pins"
               + (f", first at {bare.bbox()}" if not bare.is_empty() else ""))

    failures = 0
    for passed, line in results:
        print(line)
        failures += not passed
    print(f"LEF CHECK FAILED ({failures})" if failures else "LEF CHECK PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
