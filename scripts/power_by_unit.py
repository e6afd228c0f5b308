#!/usr/bin/env python3
# Usage: power_by_unit.py POWER_RUN_DIR [POWER_RUN_DIR ...]
# Sums sign-off's power/instances.tsv by unit and by clock branch, and by cell class.
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

# Clock tree buffers carry the name of the net at their root: clk_smp, pclk, tck, or a gated
# branch behind a clock gate, which may carry its module's name.
TREE = re.compile(r"^clk(?:buf|load)_(?:leaf_)?[0-9_]*?(?:_f)?_(clk_smp|pclk|tck|(?:u_\w+?_)?_[0-9]+_)$")
# Spare cells and revision partners are matched before the clock-gate and tie rules, which would
# otherwise take the spare clock gates and ties.
SPARES = re.compile(r"^spare_c|_alt$")
UNITS = [
    (r"^u_front\d[./]u_fifo[./](even|odd)_entry", "result FIFO storage"),
    (r"^u_front\d[./]u_fifo[./]", "result FIFO pointers and counters"),
    (r"^u_front\d[./]rec_data_q", "record input register"),
    (r"^u_front\d[./]u_shot[./]", "trigger acceptance"),
    (r"^u_front\d[./]u_req[./]", "request crossing"),
    (r"^u_front\d[./]", "front end, other"),
    (r"^u_ch\d[./]u_capture[./]", "capture"),
    (r"^u_ch\d[./]u_win[01][./]", "window reads"),
    (r"^u_ch\d[./]u_corr[./]", "correlator"),
    (r"^u_ch\d[./](u_bg|u_thr)[./]", "background and threshold"),
    (r"^u_ch\d[./]", "channel core, other"),
    (r"^u_mbist[./]", "memory BIST"),
    (r"^u_merge[./]", "return merger"),
    (r"^u_apb[./]", "APB"),
    (r"^u_tap[./]", "TAP"),
    (r"^u_smp_regs[./]", "configuration registers"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"", "top, other"),
]


def unit_of(name, cell):
    if SPARES.search(name):
        return "spares"
    match = TREE.match(name)
    if match:
        root = match.group(1)
        return f"clock tree: {root if root in ('clk_smp', 'pclk', 'tck') else 'gated branches'}"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    raise ValueError(name)


CLASSES = [
    (r"^RM_IHPSG13_", None, "SRAM macros"),
    (r"^sg13g2_s?dfrbpq?_", None, "flops"),
    (r"^sg13g2_s?lgcp_", None, "clock gates"),
    (r"^sg13g2_dllrq_", None, "scan lockup latches"),
    (r"", r"^(input|output)\d+$", "port buffers"),
    (r"", r"^hold\d+$", "hold buffers"),
    (r"", r"^(rebuffer|fanout|load|max|split|wire)\d+$", "repair buffers and inverters"),
    (r"", r"^scan_en_buf_", "scan enable tree"),
    (r"^sg13g2_(fill|decap|antennanp|tiehi|tielo)", None, "fill, antenna and tie cells"),
    (r"^sg13g2_", None, "logic"),
]


def class_of(name, cell):
    if SPARES.search(name):
        return "spares"
    if TREE.match(name):
        return "clock tree"
    for cell_pattern, name_pattern, kind in CLASSES:
        if re.match(cell_pattern, cell) and (name_pattern is None or re.match(name_pattern, name)):
            return kind
    raise ValueError(f"{name} {cell}")


def summary(run, by=None):
    path = Path(run) / "power" / "instances.tsv"
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"{path}: no instances with a total_w column")
    units = defaultdict(lambda: [0.0, 0])
    for row in rows:
        unit = (by or unit_of)(row["instance"], row["cell"])
        units[unit][0] += float(row["total_w"]) * 1e3
        units[unit][1] += 1
    return units


def main():
    runs = sys.argv[1:]
    if not runs:
        sys.exit("usage: power_by_unit.py POWER_RUN_DIR ...")
    for heading, by in (("unit", unit_of), ("class", class_of)):
        tables = [summary(run, by) for run in runs]
        names = sorted({unit for table in tables for unit in table}, key=lambda unit: -tables[0].get(unit, [0.0])[0])
        print(heading + "".join(f"\t{Path(run).name} mW\tcells" for run in runs))
        for unit in names:
            print(unit + "".join(f"\t{table.get(unit, [0.0, 0])[0]:.3f}\t{table.get(unit, [0.0, 0])[1]}" for table in tables))
        print("total" + "".join(f"\t{sum(v[0] for v in table.values()):.3f}\t{sum(v[1] for v in table.values())}" for table in tables))
        print()


main()
