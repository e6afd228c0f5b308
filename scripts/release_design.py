#!/usr/bin/env python3
"""Writes release 1.3's design file from design.json: release 1.3's RTL, and its bench runs with
+release=1.3, under which the bench expects release 1.3's registers."""
import json
import sys


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: release_design.py DESIGN_JSON OUTPUT RTL_FILE...")
    source, output, files = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        design = json.load(handle)
    if not design.get("files") or not design.get("bench", {}).get("plusargs"):
        raise SystemExit(f"release_design: {source} has no files or no bench runs")
    design["files"] = files
    design["bench"]["plusargs"] = [f"{run} +release=1.3" for run in design["bench"]["plusargs"]]
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
