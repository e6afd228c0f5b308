#!/usr/bin/env python3
# Usage: cells_by_unit.py NETLIST.v LAYOUT.def
# Counts the cells of a synthesized netlist by unit, those that the layout keeps, and the cells
# that the layout adds, by kind. Fill cells and macros are left out.
import re
import sys
from collections import Counter, defaultdict

UNITS = [(r"^u_ch(\d)[./]", "channel"), (r"^u_front(\d)[./]", "front end"), (r".", "shared")]
# Cells that the layout adds, by the names that the flow and the router give them.
KINDS = [
    (r"^scan_en_buf_", "scan_en tree"),
    (r"^scan_lockup_", "lockup latches and their tie cells"),
    (r"^clk(buf|load)_", "clock tree"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"(^|[./])(hold|rebuffer|split|gate_sizing|wire|fanout|load_slew|max_length|max_cap)\d*", "timing and electrical repair"),
    (r"^ANTENNA_", "antenna diodes"),
    (r"tie(hi|lo)|_\d+$", "tie cells"),
]
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_")


def unit_of(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return f"{unit} {match.group(1)}" if match.groups() else unit
    raise ValueError(name)


def netlist_cells(path):
    cells = {}
    text = open(path).read()
    for master, name in re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(", text, re.M):
        cells[name.lstrip("\\")] = master
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells


def layout_cells(path):
    cells, inside = {}, False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            cells[words[1].replace("\\", "")] = words[2]
    if not cells:
        sys.exit(f"{path}: no COMPONENTS")
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cells_by_unit.py NETLIST.v LAYOUT.def")
    synthesized = {name: master for name, master in netlist_cells(sys.argv[1]).items() if not master.startswith("RM_")}
    placed = {name: master for name, master in layout_cells(sys.argv[2]).items()
              if not master.startswith("RM_") and not PHYSICAL.match(master)}
    by_unit = defaultdict(Counter)
    for name, master in synthesized.items():
        counts = by_unit[unit_of(name)]
        counts["synthesis"] += 1
        counts["kept" if name in placed else "removed"] += 1
    added = Counter()
    for name in placed:
        if name in synthesized:
            continue
        for pattern, kind in KINDS:
            if re.search(pattern, name):
                added[kind] += 1
                break
        else:
            added["other"] += 1
    print("unit\tsynthesized\tkept in the layout\tremoved or replaced by the flow")
    for unit in sorted(by_unit):
        counts = by_unit[unit]
        print(f"{unit}\t{counts['synthesis']}\t{counts['kept']}\t{counts['removed']}")
    kept = sum(counts["kept"] for counts in by_unit.values())
    print(f"total\t{len(synthesized)}\t{kept}\t{len(synthesized) - kept}")
    print()
    print("added by the flow\tcells")
    for kind, count in added.most_common():
        print(f"{kind}\t{count}")
    print(f"total added\t{sum(added.values())}")
    print(f"layout cells\t{len(placed)}")


main()
