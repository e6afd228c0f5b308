#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from pending import excuses, rows_for

STAGES_WITH_CONSTRAINTS = ["place", "cts", "route", "eco"]
COUNTS = {
    "global route overflow": "flow_overflow",
    "router violations": "flow_drc",
    "unrouted nets": "flow_unrouted",
    "antenna nets": "flow_antenna",
    "supply pins unconnected": "flow_supply",
    "illegal macros": "flow_macros",
}
TABLE_HEAD = "mode corner setup_wns setup_tns failing hold_wns hold_tns failing".split()
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*( not found\.| does nothing)")
UNCLOCKED = re.compile(r"Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.")
# The spare flops hang below spare_clock_gate, whose enables are tied low. The flow's timer does
# not pass a clock through a gate that never opens, so it lists their clock pins as unclocked.
SPARE_FLOP_CLOCK = re.compile(r"^(spare_c\d{3}_sdfrbpq_\d+)/CLK$")


def used_flops(path):
    flops, lines = set(), 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("spare", "base", "revision"):
            raise SystemExit(f"flow gate: {path} line {number} unparsed: {line[:80]}")
        lines += 1
        if fields[0] == "spare" and re.fullmatch(r"spare_c\d{3}_sdfrbpq_\d+", fields[1]):
            flops.add(fields[1])
    if not lines:
        raise SystemExit(f"flow gate: {path} holds no patch line")
    return flops


def route_report(path, problems):
    counts = {}
    rows = []
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines):
        match = re.fullmatch(r"([a-z ]+?) (\d+)", line)
        if match and match.group(1) in COUNTS:
            if match.group(1) in counts:
                raise SystemExit(f"flow gate: {path} gives '{match.group(1)}' twice")
            counts[match.group(1)] = int(match.group(2))
        if line.split() == TABLE_HEAD:
            for row in lines[number + 1:]:
                fields = row.split()
                if len(fields) != 8 or not re.fullmatch(r"[a-z]+", fields[0]):
                    break
                try:
                    rows.append((fields[0], fields[1], float(fields[2]), float(fields[5])))
                except ValueError:
                    raise SystemExit(f"flow gate: {path} has a slack row it can't read: {row}")
    for name, key in COUNTS.items():
        if name not in counts:
            raise SystemExit(f"flow gate: {path} has no line '{name} N'")
        if counts[name]:
            problems.append((key, f"{name} {counts[name]}"))
    if not rows:
        raise SystemExit(f"flow gate: {path} has no slack table")
    for side, column, key in (("setup", 2, "flow_setup_slack"), ("hold", 3, "flow_hold_slack")):
        failing = [f"{row[0]} {row[1]} {row[column]:.3f}" for row in rows if row[column] < 0]
        if failing:
            problems.append((key, f"negative {side} slack: " + ", ".join(failing)))
    return {row[0] for row in rows}


# The unclocked pins follow their warning, one an indented line.
def unclocked_pins(path, lines, number):
    expected = int(UNCLOCKED.match(lines[number]).group(1))
    pins = []
    for line in lines[number + 1:]:
        if not line.startswith(" ") or not line.strip():
            break
        pins.append(line.strip())
    if len(pins) != expected:
        raise SystemExit(f"flow gate: {path} announces {expected} unclocked pins and lists {len(pins)}")
    return pins


def constraint_checks(flow_dir, stage, modes, used, problems, notes):
    spares = {}
    for mode in sorted(modes):
        path = flow_dir / stage / f"check_setup_{mode}.rpt"
        if not path.is_file():
            raise SystemExit(f"flow gate: {path} is missing")
        lines = path.read_text().splitlines()
        spares[mode] = 0
        for number, line in enumerate(lines):
            match = re.match(r"Warning: There (?:is|are) (\d+) unconstrained endpoints?", line)
            if match:
                problems.append(("flow_unconstrained", f"{mode}: {match.group(1)} unconstrained endpoints"))
            elif UNCLOCKED.match(line):
                for pin in unclocked_pins(path, lines, number):
                    spare = SPARE_FLOP_CLOCK.match(pin)
                    if spare and spare.group(1) in used:
                        problems.append(("flow_constraints", f"{mode}: {pin} is unclocked, but the patch uses that spare flop"))
                    elif spare:
                        spares[mode] += 1
                    else:
                        problems.append(("flow_constraints", f"{mode}: {pin} is unclocked"))
            elif line.startswith("Warning"):
                problems.append(("flow_constraints", f"{mode}: {line}"))
    counts = sorted(set(spares.values()))
    notes["flow_constraints"] = (f"{' or '.join(map(str, counts))} unclocked register pins in each mode, every one a "
                                 f"spare flop's CLK" + (f", none of the {len(used)} flops that the patch uses" if used else ""))
    stages = STAGES_WITH_CONSTRAINTS + ([stage] if stage not in STAGES_WITH_CONSTRAINTS else [])
    for name in stages:
        path = flow_dir / name / f"{name}.log"
        if not path.is_file():
            raise SystemExit(f"flow gate: {path} is missing")
        unmatched = sorted({line.strip() for line in path.read_text().splitlines() if UNMATCHED.search(line)})
        for line in unmatched:
            problems.append(("flow_sdc_unmatched", f"{name}: {line}"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow_dir", type=Path)
    parser.add_argument("pending", type=Path)
    parser.add_argument("--release", required=True, help="the release whose rows of the pending list apply")
    parser.add_argument("--stage", default="eco", help="the routed stage whose reports are judged")
    parser.add_argument("--patch", type=Path, help="a metal revision's patch, whose spare flops must be clocked")
    args = parser.parse_args()
    report = args.flow_dir / args.stage / f"{args.stage}.rpt"
    for path in (report, args.pending) + ((args.patch,) if args.patch else ()):
        if not path.is_file():
            raise SystemExit(f"flow gate: {path} is missing")
    pending = rows_for(args.pending, args.release)
    used = used_flops(args.patch) if args.patch else set()
    problems, notes = [], {}
    modes = route_report(report, problems)
    constraint_checks(args.flow_dir, args.stage, modes, used, problems, notes)

    failed = 0
    # A row excuses an item of its own releases with the figure that it gives, and nothing else.
    for key, text in problems:
        reason = excuses(pending.get(key, []), text)
        if reason:
            print(f"PENDING {key}: {text} (listed for release {args.release}: {reason[len(text) + 1:].strip()})")
        elif key in pending:
            print(f"FAIL    {key}: {text} (release {args.release}'s row lists another figure: "
                  + "; ".join(r.split(":", 1)[0] for r in pending[key]) + ")")
            failed += 1
        else:
            print(f"FAIL    {key}: {text}")
            failed += 1
    seen = {key for key, _ in problems}
    for key in sorted(set(COUNTS.values()) | {"flow_setup_slack", "flow_hold_slack", "flow_unconstrained",
                                              "flow_constraints", "flow_sdc_unmatched"}):
        if key not in seen:
            print(f"PASS    {key}" + (f": {notes[key]}" if key in notes else ""))
    print("FLOW GATE FAILED" if failed else "FLOW GATE PASSED")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
