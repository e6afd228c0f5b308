#!/usr/bin/env python3
# Usage: flow_gate.py FLOW_DIR PENDING
import re
import sys
from pathlib import Path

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


def pending_items(path):
    items = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, text = line.strip().partition(" ")
        if ":" not in key:
            items[key] = text.strip()
    return items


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


def constraint_checks(flow_dir, modes, problems):
    for mode in sorted(modes):
        path = flow_dir / "eco" / f"check_setup_{mode}.rpt"
        if not path.is_file():
            raise SystemExit(f"flow gate: {path} is missing")
        for line in path.read_text().splitlines():
            match = re.match(r"Warning: There (?:is|are) (\d+) unconstrained endpoints?", line)
            if match:
                problems.append(("flow_unconstrained", f"{mode}: {match.group(1)} unconstrained endpoints"))
            elif line.startswith("Warning"):
                problems.append(("flow_constraints", f"{mode}: {line}"))
    for stage in STAGES_WITH_CONSTRAINTS:
        path = flow_dir / stage / f"{stage}.log"
        if not path.is_file():
            raise SystemExit(f"flow gate: {path} is missing")
        unmatched = sorted({line.strip() for line in path.read_text().splitlines() if UNMATCHED.search(line)})
        for line in unmatched:
            problems.append(("flow_sdc_unmatched", f"{stage}: {line}"))


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: flow_gate.py FLOW_DIR PENDING")
    flow_dir = Path(sys.argv[1])
    pending_path = Path(sys.argv[2])
    report = flow_dir / "eco" / "eco.rpt"
    for path in (report, pending_path):
        if not path.is_file():
            raise SystemExit(f"flow gate: {path} is missing")
    pending = pending_items(pending_path)
    problems = []
    modes = route_report(report, problems)
    constraint_checks(flow_dir, modes, problems)

    failed = 0
    for key, text in problems:
        if key in pending:
            print(f"PENDING {key}: {text} (listed: {pending[key]})")
        else:
            print(f"FAIL    {key}: {text}")
            failed += 1
    seen = {key for key, _ in problems}
    for key in sorted(set(COUNTS.values()) | {"flow_setup_slack", "flow_hold_slack", "flow_unconstrained",
                                              "flow_constraints", "flow_sdc_unmatched"}):
        if key not in seen:
            print(f"PASS    {key}")
    print("FLOW GATE FAILED" if failed else "FLOW GATE PASSED")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
