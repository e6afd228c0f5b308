#!/usr/bin/env python3
# Usage: handoff_check_lib.py compare --tolerance NS CORNER=FLAT_TSV,TOP_TSV ...
#        handoff_check_lib.py slow --pin PIN --timing-type TYPE --add NS IN_LIB OUT_LIB
import argparse
import re
import sys
from pathlib import Path


def read_table(path):
    """{port: (setup, hold)}, each a float or None where no path is timed."""
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "setup", "hold"]:
        raise ValueError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 3:
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
        values = []
        for word in words[1:]:
            if word == "none":
                values.append(None)
            else:
                try:
                    values.append(float(word))
                except ValueError:
                    raise ValueError(f"{path}:{number}: unparsed slack {word!r}") from None
        rows[words[0]] = tuple(values)
    if not rows:
        raise ValueError(f"{path}: no ports")
    return rows


def compare(args):
    failures = 0
    for entry in args.tables:
        corner, _, paths = entry.partition("=")
        flat_path, _, top_path = paths.partition(",")
        try:
            flat = read_table(flat_path)
            top = read_table(top_path)
        except (OSError, ValueError) as error:
            print(f"FAIL {corner} tables: {error}")
            failures += 1
            continue
        misses = []
        missing = sorted(set(flat) ^ set(top))
        if missing:
            misses.append(f"FAIL {corner} ports: {len(missing)} ports timed on one side only, such as {missing[:3]}")
        timed = sum(1 for values in flat.values() if values[0] is not None)
        if timed < len(flat) / 2:
            misses.append(f"FAIL {corner} ports: only {timed} of {len(flat)} ports have a timed path in the block")
        worst = (0.0, None)
        compared = 0
        for port in sorted(set(flat) & set(top)):
            for index, side in enumerate(("setup", "hold")):
                block, view = flat[port][index], top[port][index]
                if (block is None) != (view is None):
                    misses.append(f"FAIL {corner} {port} {side}: block {block}, view {view}")
                    continue
                if block is None:
                    continue
                compared += 1
                difference = view - block
                if abs(difference) >= abs(worst[0]):
                    worst = (difference, f"{port} {side}")
                if abs(difference) > args.tolerance:
                    misses.append(f"FAIL {corner} {port} {side}: block {block:.4f} ns, view {view:.4f} ns, "
                                  f"{difference * 1000:+.1f} ps (at most {args.tolerance * 1000:.0f} ps)")
        if not compared:
            misses.append(f"FAIL {corner} no port slack to compare")
        for line in misses:
            print(line)
        if compared and not misses:
            print(f"PASS {corner} {len(flat)} ports, {compared} slacks within {args.tolerance * 1000:.0f} ps, "
                  f"worst {worst[0] * 1000:+.1f} ps at {worst[1]}")
        failures += len(misses)
    print("LIBERTY CHECK FAILED" if failures else "LIBERTY CHECK PASSED")
    return 1 if failures else 0


def slow(args):
    """Adds a delay to every value of one timing group of one pin."""
    text = Path(args.input).read_text()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        raise SystemExit(f"slow: no pin {args.pin} in {args.input}")
    group = text.find(f"timing_type : {args.timing_type};", start)
    end = text.find("timing()", group)
    next_pin = text.find("pin(", start + 1)
    if group < 0 or (0 <= next_pin < group):
        raise SystemExit(f"slow: pin {args.pin} has no {args.timing_type} arc")
    if end < 0 or (0 <= next_pin < end):
        end = next_pin
    block = text[group:end]

    def shifted(match):
        rows = re.sub(r'"([^"]*)"', lambda row: '"' + ",".join(
            f"{float(value) + args.add:.5f}" for value in row.group(1).split(",")) + '"', match.group(1))
        return f"values({rows})"

    edited = re.sub(r"values\(([^)]*)\)", shifted, block)
    if edited == block:
        raise SystemExit(f"slow: the {args.timing_type} arc of {args.pin} has no values")
    Path(args.output).write_text(text[:group] + edited + text[end:])
    print(f"slow: {args.timing_type} of {args.pin} later by {args.add} ns in {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--tolerance", type=float, required=True)
    check.add_argument("tables", nargs="+")
    edit = commands.add_parser("slow")
    edit.add_argument("--pin", required=True)
    edit.add_argument("--timing-type", required=True)
    edit.add_argument("--add", type=float, required=True)
    edit.add_argument("input")
    edit.add_argument("output")
    args = parser.parse_args()
    sys.exit(compare(args) if args.command == "compare" else slow(args))


if __name__ == "__main__":
    main()
