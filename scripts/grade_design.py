#!/usr/bin/env python3
"""Writes a grade's design file from design.json: the same RTL and bench runs, with one clock's
period and target set to the grade's, and the flow's constraints taken from the grade's folder.
The 150 MHz grade (release 1.4) sets clk_smp to 6.667 ns, so that sign-off runs the bench at it."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the project's design.json")
    parser.add_argument("output", help="the grade's design file")
    parser.add_argument("--clock", required=True, help="PORT=PERIOD_NS of the clock that the grade changes")
    parser.add_argument("--sdc-dir", required=True, help="the grade's constraints folder")
    args = parser.parse_args()
    port, _, period = args.clock.partition("=")
    period = float(period)
    with open(args.source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == port]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design: {args.source} has {len(clocks)} clocks on port {port}, not one")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    sdc = design.get("flow", {}).get("sdc")
    if not sdc:
        raise SystemExit(f"grade_design: {args.source} names no flow constraints")
    design["flow"]["sdc"] = [f"{args.sdc_dir}/{path.rsplit('/', 1)[-1]}" for path in sdc]
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
