#!/usr/bin/env python3
# Usage: em_check.py --lef TECH_LEF --cell-lef LEF ... --def DEF [--scale 1.25] [--share 0.5] LOAD=RUN_DIR ...
#
# Limits. The kit's SG13G2 Process Specification (Rev. 1.2), section 2.15 "Maximum Current
# Densities", gives the limits for 11 years at 105 C: metal lines in mA per um of width, contacts and
# vias in mA per via (its appendix note "Maximum Current Density of Metal Lines, Contacts and Vias"
# states the basis, under 0.01% failures). The technology LEF's DCCURRENTDENSITY carries the same
# values, so a cut layer's value is a limit per via (per cut), whatever LEF's usual convention for cut
# layers. The check first compares every LEF value with the document's table below and fails on any
# difference. The mission profile (15 years at 125 C junction) allows half of each limit (--share).
import argparse
import csv
import sys
from collections import Counter, defaultdict
from pathlib import Path

NETS = ("VDD", "VSS")
# SG13G2 Process Specification, section 2.15: mA per um of width above the narrow-line width for
# metals, mA per via for cuts. Below 0.36 um (Metal1) and 0.3 um (Metal2 to Metal5) the document
# allows 0.36 and 0.6 mA a line, more than the LEF's per-width figure there, so the LEF is the
# stricter for narrow lines; the grid's wires are all wider.
DOCUMENT_LIMITS = {
    "Metal1": 1.0, "Metal2": 2.0, "Metal3": 2.0, "Metal4": 2.0, "Metal5": 2.0, "TopMetal1": 15.0, "TopMetal2": 16.0,
    "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0,
}
BUCKET_UM = 50.0
# Nodes of the grid solver lie on shape edges, rounded to the nanometre.
SLACK_NM = 2
# The solver joins a via to nodes of its two layers that can lie a few microns outside its cuts.
VIA_REACH_UM = 5.0


class Unreadable(Exception):
    pass


# LEF
BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE")
SECTIONS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")


def lef_blocks(path):
    """(keyword, name, words) of each top-level block of a LEF file."""
    block = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        keyword = words[0].upper()
        if block is None:
            if keyword in BLOCKS and len(words) > 1:
                block = (keyword, words[1], [])
            elif keyword in SECTIONS:
                block = (keyword, keyword, [])
        elif keyword == "END" and words[1:2] == [block[1]]:
            yield block
            block = None
        else:
            block[2].extend(words)
    if block is not None:
        raise Unreadable(f"{path}: {block[0]} {block[1]} has no END")


def density_rule(layer, body):
    """None, one value, or the (keys, values) of a WIDTH or CUTAREA table."""
    if "DCCURRENTDENSITY" not in body:
        return None
    words = []
    for word in body[body.index("DCCURRENTDENSITY") + 1:]:
        if word.rstrip(";"):
            words.append(word.rstrip(";"))
        if word.endswith(";"):
            break
    try:
        if words[0] == "AVERAGE" and len(words) == 2:
            return float(words[1])
        if words[0] == "AVERAGE" and words[1] in ("WIDTH", "CUTAREA") and "TABLEENTRIES" in words:
            split = words.index("TABLEENTRIES")
            keys, values = [float(word) for word in words[2:split]], [float(word) for word in words[split + 1:]]
            if keys and len(keys) == len(values):
                return keys, values
    except (IndexError, ValueError):
        pass
    raise Unreadable(f"{layer}: DCCURRENTDENSITY {' '.join(words)}")


def read_tech_lef(path):
    """Layers {name: (type, density rule)} in stack order, and fixed vias {name: Via}."""
    layers, bodies = {}, {}
    for keyword, name, body in lef_blocks(path):
        if keyword == "LAYER" and "TYPE" in body:
            layers[name] = (body[body.index("TYPE") + 1].rstrip(";"), density_rule(name, body))
        elif keyword == "VIA":
            bodies[name] = body
    return layers, {name: lef_via(name, body, layers) for name, body in bodies.items()}


def lef_via(name, body, layers, units=1000):
    metals, cut, cuts, current, one_cut = [], None, 0, None, None
    for index, word in enumerate(body):
        if word == "LAYER":
            current = body[index + 1].rstrip(";")
            kind = layers.get(current, (None,))[0]
            if kind == "CUT":
                cut = current
            elif kind == "ROUTING":
                metals.append(current)
        elif word == "RECT" and current == cut:
            cuts += 1
            x0, y0, x1, y1 = (float(value.rstrip(";")) for value in body[index + 1:index + 5])
            one_cut = (round(abs(x1 - x0) * units), round(abs(y1 - y0) * units))
    if not cuts or len(metals) != 2:
        raise Unreadable(f"LEF via {name}")
    return Via(metals[0], cut, metals[1], cuts, None, [], one_cut)


def read_cell_sizes(paths, units):
    """{macro: (width, height)} in database units."""
    sizes = {}
    for path in paths:
        for keyword, name, body in lef_blocks(path):
            if keyword == "MACRO" and "SIZE" in body:
                at = body.index("SIZE")
                sizes[name] = (round(float(body[at + 1]) * units), round(float(body[at + 3].rstrip(";")) * units))
    return sizes


def limit_of(rule, key):
    """The rule at a width or cut area; between two table entries the lower value holds."""
    if isinstance(rule, float):
        return rule
    keys, values = rule
    below = [value for edge, value in zip(keys, values) if edge <= key] or values[:1]
    above = [value for edge, value in zip(keys, values) if edge >= key] or values[-1:]
    return min(below[-1], above[0])


# DEF
class Via:
    def __init__(self, bottom, cut, top, cuts, cut_box, enclosures, one_cut=None):
        self.bottom, self.cut, self.top, self.cuts = bottom, cut, top, cuts
        self.cut_box = cut_box          # around the origin, database units
        self.enclosures = enclosures    # (layer, box) around the origin
        self.one_cut = one_cut          # width and height of one cut, database units

    def cut_area(self, units):
        if not self.cut_box:
            return 0.0
        return (self.cut_box[2] - self.cut_box[0]) * (self.cut_box[3] - self.cut_box[1]) / units ** 2

    def one_cut_area(self, units):
        if not self.one_cut:
            raise Unreadable(f"a via on {self.cut} has no cut size")
        return self.one_cut[0] * self.one_cut[1] / units ** 2


def read_def(path):
    """The database units and the lines of the VIAS, COMPONENTS, PINS and SPECIALNETS sections."""
    sections, current, units = defaultdict(list), None, None
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 2)
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(line.split()[3])
            elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS") and current is None:
                current = words[0]
            elif current and words[0] == "END" and words[1:2] == [current]:
                current = None
            elif current:
                sections[current].append(line)
            elif words[0] == "NETS":
                break
    if units is None:
        raise Unreadable(f"{path} has no UNITS")
    return units, sections


def statements(lines):
    """Each '- NAME ... ;' statement of a section, as its words."""
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words[:-1]
            words = []
    if words:
        raise Unreadable(f"a DEF statement has no end: {' '.join(words[:8])}")


def options(words, start):
    """{key: [values, ...]} of the '+ KEY values' options from start on."""
    found, index = defaultdict(list), start
    while index < len(words):
        if words[index] != "+":
            raise Unreadable(f"unexpected '{words[index]}' in {' '.join(words[:6])}")
        end = index + 2
        while end < len(words) and words[end] != "+":
            end += 1
        found[words[index + 1]].append(words[index + 2:end])
        index = end
    return found


def read_def_vias(lines, vias, layers):
    vias = dict(vias)
    for words in statements(lines):
        name, fields = words[1], options(words, 2)
        if "VIARULE" in fields:
            if "OFFSET" in fields or "PATTERN" in fields:
                raise Unreadable(f"DEF via {name}: OFFSET or PATTERN")
            bottom, cut, top = fields["LAYERS"][0]
            rows, columns = (int(value) for value in fields.get("ROWCOL", [["1", "1"]])[0])
            width, height = (int(value) for value in fields["CUTSIZE"][0])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"][0])
            shift_x, shift_y = (int(value) for value in fields.get("ORIGIN", [["0", "0"]])[0])
            span_x, span_y = columns * width + (columns - 1) * space_x, rows * height + (rows - 1) * space_y
            box = (shift_x - span_x // 2, shift_y - span_y // 2, shift_x + span_x // 2, shift_y + span_y // 2)
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"][0])
            enclosures = [(bottom, (box[0] - bottom_x, box[1] - bottom_y, box[2] + bottom_x, box[3] + bottom_y)),
                          (top, (box[0] - top_x, box[1] - top_y, box[2] + top_x, box[3] + top_y))]
            vias[name] = Via(bottom, cut, top, rows * columns, box, enclosures, (width, height))
        elif "RECT" in fields:
            rects = [(values[0], tuple(int(value) for value in values[1:] if value not in "()")) for values in fields["RECT"]]
            cuts = [rect for rect in rects if layers.get(rect[0], (None,))[0] == "CUT"]
            metals = sorted({rect[0] for rect in rects} - {rect[0] for rect in cuts}, key=list(layers).index)
            if not cuts or len(metals) != 2 or len({rect[0] for rect in cuts}) != 1:
                raise Unreadable(f"DEF via {name}")
            first = cuts[0][1]
            vias[name] = Via(metals[0], cuts[0][0], metals[1], len(cuts), None,
                             [rect for rect in rects if rect[0] in metals],
                             (abs(first[2] - first[0]), abs(first[3] - first[1])))
        else:
            raise Unreadable(f"DEF via {name}: {' '.join(words)}")
    return vias


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_supply_pins(lines, nets):
    """(net, layer, box) of each pin shape on a supply net."""
    shapes = []
    for words in statements(lines):
        if "NET" not in words or words[words.index("NET") + 1] not in nets:
            continue
        net, pending = words[words.index("NET") + 1], []
        for index, word in enumerate(words):
            if word == "POLYGON":
                raise Unreadable(f"a pin of {net} is a polygon")
            if word == "LAYER":
                pending.append((words[index + 1], [int(words[index + k]) for k in (3, 4, 7, 8)]))
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for layer, (x0, y0, x1, y1) in pending:
                    (ax, ay), (bx, by) = ORIENT[orient](x0, y0), ORIENT[orient](x1, y1)
                    shapes.append((net, layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
                pending = []
        if pending:
            raise Unreadable(f"a pin of {net} is not placed")
    return shapes


def read_components(lines, sizes):
    """The box of each placed instance, in database units."""
    boxes, unknown = [], set()
    for words in statements(lines):
        macro = words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                if macro not in sizes:
                    unknown.add(macro)
                    break
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                width, height = sizes[macro] if orient in ("N", "S", "FN", "FS") else sizes[macro][::-1]
                boxes.append((x, y, x + width, y + height))
                break
    if unknown:
        raise Unreadable(f"no LEF gives the size of {', '.join(sorted(unknown)[:5])}")
    return boxes


def read_special_nets(lines, nets, vias):
    """Wire boxes (net, layer, box) and placed vias (net, via, x, y) of the supply nets."""
    wires, placed = [], []
    for words in statements(lines):
        net = words[1]
        if net not in nets:
            continue
        index = 2
        while index < len(words):
            if not (words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD")):
                index += 1
                continue
            index += 3 if words[index + 1] == "SHIELD" else 2
            while True:
                if words[index] == "+":
                    raise Unreadable(f"special net {net}: + {words[index + 1]}")
                layer, width, points = words[index], int(words[index + 1]), []
                index += 2
                while index < len(words) and words[index] != "NEW":
                    word = words[index]
                    if word == "+" and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                        index += 3
                    elif word == "+":
                        break
                    elif word == "(":
                        close = words.index(")", index)
                        values = words[index + 1:close]
                        x = points[-1][0] if values[0] == "*" else int(values[0])
                        y = points[-1][1] if values[1] == "*" else int(values[1])
                        points.append((x, y, int(values[2]) if len(values) > 2 else None))
                        index = close + 1
                    elif word in vias and points:
                        placed.append((net, vias[word], points[-1][0], points[-1][1]))
                        index += 1
                    else:
                        raise Unreadable(f"special net {net}: '{word}' in {' '.join(words[index - 6:index + 3])}")
                wires.extend((net, layer, box) for box in path_boxes(net, layer, width, points))
                if index < len(words) and words[index] == "NEW":
                    index += 1
                    continue
                break
    return wires, placed


def path_boxes(net, layer, width, points):
    """The boxes of a special wire's path, each end extended by half the width unless stated."""
    half = width // 2
    for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
        if x0 != x1 and y0 != y1:
            raise Unreadable(f"special net {net}: a diagonal wire on {layer}")
        a0, a1 = half if e0 is None else e0, half if e1 is None else e1
        if y0 == y1:
            left, right = (x0 - a0, x1 + a1) if x0 <= x1 else (x1 - a1, x0 + a0)
            yield (left, y0 - half, right, y0 + half)
        else:
            low, high = (y0 - a0, y1 + a1) if y0 <= y1 else (y1 - a1, y0 + a0)
            yield (x0 - half, low, x0 + half, high)


class Index:
    """Boxes in square buckets, found by a point."""

    def __init__(self, units):
        self.step = int(BUCKET_UM * units)
        self.buckets = defaultdict(list)

    def add(self, key, box, item):
        for bx in range(box[0] // self.step, box[2] // self.step + 1):
            for by in range(box[1] // self.step, box[3] // self.step + 1):
                self.buckets[key, bx, by].append((box, item))

    def at(self, key, point):
        x, y = point
        return [(box, item) for box, item in self.buckets.get((key, x // self.step, y // self.step), ())
                if box[0] - SLACK_NM <= x <= box[2] + SLACK_NM and box[1] - SLACK_NM <= y <= box[3] + SLACK_NM]


class Grid:
    def __init__(self, args):
        self.layers, lef_vias = read_tech_lef(args.lef)
        self.order = [name for name, (kind, _) in self.layers.items() if kind in ("ROUTING", "CUT")]
        self.units, sections = read_def(args.def_file)
        # The LEF's vias were sized at 1,000 units a micron.
        for via in lef_vias.values():
            if via.one_cut:
                via.one_cut = tuple(round(size * self.units / 1000) for size in via.one_cut)
        vias = read_def_vias(sections["VIAS"], lef_vias, self.layers)
        wires, placed = read_special_nets(sections["SPECIALNETS"], NETS, vias)
        wires += read_supply_pins(sections["PINS"], NETS)
        if not wires or not placed:
            raise Unreadable(f"{args.def_file} has no supply wires or vias on {', '.join(NETS)}")
        self.wires, self.vias, self.cells = Index(self.units), Index(self.units), Index(self.units)
        for net, layer, box in wires:
            self.wires.add((net, layer), box, None)
        for net, via, x, y in placed:
            for layer, (x0, y0, x1, y1) in via.enclosures:
                self.wires.add((net, layer), (x + x0, y + y0, x + x1, y + y1), None)
            x0, y0, x1, y1 = via.cut_box or (0, 0, 0, 0)
            box = (x + x0, y + y0, x + x1, y + y1)
            reach = round(VIA_REACH_UM * self.units)
            self.vias.add((net, via.bottom, via.top), (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach),
                          (via, x, y, box))
        for box in read_components(sections["COMPONENTS"], read_cell_sizes(args.cell_lef, self.units)):
            self.cells.add(None, box, None)

    def width(self, net, layer, p0, p1):
        """The width of the supply metal under a segment, or None where an end lies on none."""
        along_x = abs(p1[0] - p0[0]) >= abs(p1[1] - p0[1])
        spans = [[(box[3] - box[1]) if along_x else (box[2] - box[0]) for box, _ in self.wires.at((net, layer), point)]
                 for point in (p0, p1)]
        if not spans[0] or not spans[1]:
            return None
        return min(max(spans[0]), max(spans[1])) / self.units

    def via(self, net, bottom, top, p0, p1):
        """The placed via nearest to both ends of a segment, or None."""
        found = {item for point in (p0, p1) for _, item in self.vias.at((net, bottom, top), point)}

        def distance(item):
            box = item[3]
            return sum(abs(point[0] - min(max(point[0], box[0]), box[2])) + abs(point[1] - min(max(point[1], box[1]), box[3]))
                       for point in (p0, p1))

        return min(found, key=lambda item: (distance(item), item[0].cuts), default=None)

    def in_cell(self, point):
        return bool(self.cells.at(None, point))


# CURRENTS
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def read_currents(path):
    with open(path) as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            raise Unreadable(f"{path} does not begin with the columns {','.join(HEADER)}")
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])))
            except (IndexError, ValueError):
                raise Unreadable(f"{path} line {number}: {','.join(row)}")
    if not rows:
        raise Unreadable(f"{path} has no segments")
    return rows


def judge_load(load, run, grid, args, failures):
    """The worst (ratio, text) of each layer, and a note of what was left out."""
    worst, left_out, area_worst = {}, Counter(), {}
    cuts_seen, spread = defaultdict(list), {}
    units = grid.units

    def keep(layer, ratio, text):
        if ratio > worst.get(layer, (-1.0,))[0]:
            worst[layer] = (ratio, text)

    for net in NETS:
        path = Path(run) / "ir" / f"{net}.current.csv"
        try:
            rows = read_currents(path)
        except (OSError, Unreadable) as error:
            failures.append(f"em/{load}/{net} {error}")
            continue
        through, unmatched = defaultdict(float), []
        for layer0, x0, y0, layer1, x1, y1, amperes in rows:
            p0, p1 = (round(x0 * units), round(y0 * units)), (round(x1 * units), round(y1 * units))
            if layer0 == layer1:
                width = grid.width(net, layer0, p0, p1)
                if width is None:
                    # Pin shapes inside standard cells and SRAMs are the cells' own metal.
                    if all(grid.in_cell(point) or grid.wires.at((net, layer0), point) for point in (p0, p1)):
                        left_out[layer0] += 1
                    else:
                        unmatched.append(f"{layer0} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                    continue
                rule = grid.layers.get(layer0, (None, None))[1]
                if rule is None:
                    failures.append(f"em/{load}/{layer0} the technology LEF gives no DCCURRENTDENSITY")
                    continue
                limit = args.share * limit_of(rule, width)
                density = abs(amperes) * 1e3 * args.scale / width
                keep(layer0, density / limit, f"{density:.3g} mA/um in {width:g} um of {net} at ({x0:g}, {y0:g}), "
                                              f"limit {limit:g} mA/um")
                continue
            bottom, top = sorted((layer0, layer1), key=lambda layer: grid.order.index(layer) if layer in grid.order else -1)
            found = grid.via(net, bottom, top, p0, p1)
            if not found:
                unmatched.append(f"{layer0} to {layer1} at ({x0:g}, {y0:g})")
                continue
            # The solver splits a via array into several resistors, so the current is summed over the array.
            through[found[:3]] += abs(amperes)
        if unmatched:
            failures.append(f"em/{load}/{net} {len(unmatched)} of {len(rows)} segments lie on no supply wire, via or cell "
                            f"of the DEF, such as {'; '.join(unmatched[:3])}")
        # A cut layer's DCCURRENTDENSITY is mA a via (SG13G2 Process Specification, section 2.15), and
        # each array is judged per cut. The value read per square micron of one cut is printed beside
        # it for a reader and judges nothing.
        for (via, x, y), amperes in through.items():
            rule = grid.layers.get(via.cut, (None, None))[1]
            if rule is None:
                failures.append(f"em/{load}/{via.cut} the technology LEF gives no DCCURRENTDENSITY")
                continue
            value = limit_of(rule, via.cut_area(units))
            try:
                area = via.one_cut_area(units)
            except Unreadable as error:
                failures.append(f"em/{load}/{via.cut} {error}")
                continue
            per_cut = amperes * 1e3 * args.scale / via.cuts
            cut_limit, area_limit = args.share * value, args.share * value * area
            ratios = (per_cut / cut_limit, per_cut / area_limit)
            cuts_seen[via.cut].append(per_cut)
            if args.via_table:
                args.via_table.write(f"{load}\t{net}\t{via.cut}\t{x / units:g}\t{y / units:g}\t{via.cuts}\t{per_cut:.5g}\t"
                                     f"{ratios[0]:.4f}\t{ratios[1]:.4f}\n")
            keep(via.cut, ratios[0], f"{per_cut:.3g} mA a cut in {via.cuts} cuts of {net} at "
                                     f"({x / units:g}, {y / units:g}), limit {cut_limit:g} mA a cut")
            if ratios[1] > area_worst.get(via.cut, (-1.0,))[0]:
                area_worst[via.cut] = (ratios[1], f"{per_cut:.3g} mA a cut at ({x / units:g}, {y / units:g}) against "
                                                  f"{area_limit:.3g} mA ({value:g} mA/um2 x {area:.4g} um2)")
    for cut, currents in cuts_seen.items():
        currents.sort()
        mean = sum(currents) / len(currents)
        spread[cut] = (len(currents), mean, currents[int(0.99 * (len(currents) - 1))], currents[-1])
    return worst, left_out, spread, area_worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF of cells and macros, for their sizes")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--scale", type=float, default=1.25, help="current against the run's")
    parser.add_argument("--share", type=float, default=0.5, help="share of DCCURRENTDENSITY allowed")
    parser.add_argument("--via-table", type=argparse.FileType("w"), help="writes every via array's current")
    parser.add_argument("runs", nargs="+", metavar="LOAD=RUN_DIR")
    args = parser.parse_args()
    if args.via_table:
        args.via_table.write("load\tnet\tcut\tx_um\ty_um\tcuts\tma_per_cut\tper_cut_share\tper_area_share\n")
    failures = []

    try:
        grid = Grid(args)
    except (OSError, Unreadable, IndexError, KeyError, ValueError) as error:
        print(f"FAIL em/inputs {error}")
        print("em check: FAIL")
        sys.exit(1)
    for layer, stated in DOCUMENT_LIMITS.items():
        rule = grid.layers.get(layer, (None, None))[1]
        if not isinstance(rule, float) or abs(rule - stated) > 1e-9:
            failures.append(f"em/limits/{layer} the technology LEF gives {rule}, the process specification {stated:g}")
    if not failures:
        print(f"PASS em/limits the technology LEF's DCCURRENTDENSITY equals the process specification's table "
              f"on all {len(DOCUMENT_LIMITS)} layers")

    for spec in args.runs:
        load, _, run = spec.partition("=")
        if not run:
            parser.error(f"{spec} is not LOAD=RUN_DIR")
        worst, left_out, spread, area_worst = judge_load(load, run, grid, args, failures)
        if not worst:
            failures.append(f"em/{load} no wire or via was judged")
        for layer in sorted(worst, key=grid.order.index):
            ratio, text = worst[layer]
            line = f"em/{load}/{layer} {ratio:.3f} of the limit: {text}"
            if ratio <= 1:
                print("PASS " + line)
            else:
                failures.append(line)
        for cut in sorted(spread, key=grid.order.index):
            count, mean, high, top = spread[cut]
            print(f"note: em/{load}/{cut} {count} via arrays, mA a cut at {args.scale:g} times the load: mean {mean:.3g}, "
                  f"99th percentile {high:.3g}, worst {top:.3g} ({top / mean:.1f} times the mean)")
        for cut in sorted(area_worst, key=grid.order.index):
            ratio, text = area_worst[cut]
            print(f"note: em/{load}/{cut} not judged: read per square micron of cut, as LEF's convention for cut "
                  f"layers would have it, the worst array stands at {ratio:.3f} of half the value: {text}; the kit's "
                  f"process specification gives the value per via")
        if left_out:
            print(f"note: em/{load} not judged, as pin metal inside cells: "
                  + ", ".join(f"{count} segments on {layer}" for layer, count in sorted(left_out.items())))

    for failure in failures:
        print("FAIL " + failure)
    print(f"em check: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


main()
