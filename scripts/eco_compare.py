#!/usr/bin/env python3
"""Compares a metal revision's final layout with its start: cells, nets rerouted and masks."""
import argparse
import hashlib
import re
import sys
from collections import defaultdict


def def_sections(path):
    """COMPONENTS as name -> (master, place), NETS as name -> (pins, wiring) from a DEF."""
    cells, nets = {}, {}
    units = None
    section = None
    entry = []
    with open(path) as source:
        for line in source:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word == "UNITS":
                units = int(line.split()[3])
            if word in ("COMPONENTS", "NETS"):
                section = word
                continue
            if word == "END" and line.split()[1:2] in (["COMPONENTS"], ["NETS"]):
                section = None
                continue
            if section is None:
                continue
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            name = text.split()[1]
            if section == "COMPONENTS":
                fields = text.split()
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                cells[name] = (fields[2], place.groups() if place else None)
            else:
                head, _, wiring = text.partition(" + ROUTED ")
                pins = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", head)))
                nets[name] = (pins, wiring)
    if not cells or not nets or not units:
        raise SystemExit(f"eco_compare: {path} has no UNITS, COMPONENTS or NETS")
    return cells, nets, units


def wiring_layers(wiring):
    layers = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", wiring))
    layers |= {via.split("_")[0] for via in re.findall(r"\b((?:Via\d|TopVia\d)\w*)", wiring)}
    return layers


def wiring_length(wiring, units):
    """Microns of wire, from the points of each path of a net's wiring."""
    total = 0
    for path in re.split(r"\bNEW\b", wiring):
        previous = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return total / units


def held_segments(wiring, held):
    """The paths of a net's wiring that lie on, or hold a via of, a held layer."""
    segments = []
    for path in re.split(r"\bNEW\b", wiring):
        path = " ".join(path.split())
        layers = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", path))
        layers |= {via.split("_")[0] for via in re.findall(r"\b((?:Via\d|TopVia\d)\w*)", path)}
        if layers & held:
            segments.append(path)
    return sorted(segments)


def compare_def(start, final, report, held=frozenset()):
    cells_start, nets_start, _ = def_sections(start)
    cells_final, nets_final, units = def_sections(final)
    added = sorted(set(cells_final) - set(cells_start))
    removed = sorted(set(cells_start) - set(cells_final))
    resized = sorted(n for n in cells_start if n in cells_final and cells_start[n][0] != cells_final[n][0])
    moved = sorted(n for n in cells_start if n in cells_final and cells_start[n][1] != cells_final[n][1])
    report.write(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}\n")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:20]:
            report.write(f"  {label} {name}\n")
    rows = []
    held_changed = []
    by_layer = defaultdict(int)
    for name in sorted(set(nets_start) | set(nets_final)):
        before = nets_start.get(name, ((), ""))
        after = nets_final.get(name, ((), ""))
        if before == after:
            continue
        layers = wiring_layers(before[1]) | wiring_layers(after[1])
        for layer in layers:
            by_layer[layer] += 1
        state = "new" if name not in nets_start else "gone" if name not in nets_final else \
            "pins" if before[0] != after[0] else "wiring"
        if held_segments(before[1], held) != held_segments(after[1], held):
            held_changed.append(name)
        rows.append((name, state, ",".join(sorted(layers)), f"{wiring_length(after[1], units):.1f}"))
    report.write(f"nets changed {len(rows)} ({sum(1 for row in rows if row[1] == 'wiring')} with the same pins)\n")
    report.write("nets changed by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())) + "\n")
    report.write(f"nets changed on held layers ({','.join(sorted(held)) or 'none held'}) {len(held_changed)}\n")
    for name in held_changed[:20]:
        report.write(f"  held layer changed: {name}\n")
    return rows, (added, removed, resized, moved), held_changed


def gds_layers(path):
    """A digest of the top cell's own shapes on each layer, and of its instances."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"eco_compare: {path} has {len(tops)} top cells")
    top = tops[0]
    digests = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)
                        for shape in top.shapes(index).each())
        if shapes:
            digests[(info.layer, info.datatype)] = (len(shapes), hashlib.sha256("\n".join(shapes).encode()).hexdigest())
    # Vias come from the DEF as cells of their own (VIA_*): each counts on the layers it draws.
    via_layers = {}
    placed, on_layer = [], defaultdict(list)
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        text = f"{cell.name} {inst.trans}"
        if not cell.name.startswith("VIA_"):
            placed.append(text)
            continue
        if cell.cell_index() not in via_layers:
            via_layers[cell.cell_index()] = [index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        for index in via_layers[cell.cell_index()]:
            on_layer[index].append(text)
    for index, texts in on_layer.items():
        info = layout.get_info(index)
        count, digest = digests.get((info.layer, info.datatype), (0, ""))
        texts.sort()
        digests[(info.layer, info.datatype)] = (count + len(texts), hashlib.sha256((digest + "\n".join(texts)).encode()).hexdigest())
    placed.sort()
    digests["cells"] = (len(placed), hashlib.sha256("\n".join(placed).encode()).hexdigest())
    return digests


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--start-gds")
    parser.add_argument("--final-gds")
    parser.add_argument("--layer-map", help="KLayout layer map, to name GDS layers")
    parser.add_argument("--nets", required=True, help="TSV of the nets that changed")
    parser.add_argument("--masks", help="TSV of the GDS layers, changed or not")
    parser.add_argument("--held", default="", help="layers whose wiring must not change, comma-separated")
    args = parser.parse_args()

    held = frozenset(layer for layer in args.held.split(",") if layer)
    rows, cells, held_changed = compare_def(args.start_def, args.final_def, sys.stdout, held)
    with open(args.nets, "w") as out:
        out.write("net\tchange\tlayers\tlength_um\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    if args.start_gds and args.final_gds:
        names = {}
        if args.layer_map:
            for line in open(args.layer_map):
                fields = line.split()
                if len(fields) >= 3 and not line.startswith("#") and fields[2].isdigit():
                    names.setdefault((int(fields[2]), int(fields[3]) if len(fields) > 3 and fields[3].isdigit() else 0),
                                     fields[0])
        start, final = gds_layers(args.start_gds), gds_layers(args.final_gds)
        changed = []
        with open(args.masks, "w") as out:
            out.write("layer\tname\tshapes_start\tshapes_final\tchanged\n")
            for key in sorted(set(start) | set(final), key=str):
                before, after = start.get(key, (0, "")), final.get(key, (0, ""))
                label = key if isinstance(key, str) else f"{key[0]}/{key[1]}"
                name = names.get(key, "") if not isinstance(key, str) else "standard cells and macros placed"
                out.write(f"{label}\t{name}\t{before[0]}\t{after[0]}\t{'yes' if before != after else 'no'}\n")
                if before != after:
                    changed.append(f"{label} {name}".strip())
        print(f"GDS layers changed {len(changed)}: " + "; ".join(changed))
    faults = sum(len(names) for names in cells) + len(held_changed)
    print(f"{'FAIL' if faults else 'PASS'} eco_compare: {sum(len(names) for names in cells)} cells added, removed, resized "
          f"or moved, {len(held_changed)} nets changed on held layers")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
