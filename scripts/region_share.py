#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CHANNELS = range(4)
# The router writes hierarchy as "." or "/", and may escape the dot.
CHANNEL_NAME = re.compile(r"u_(?:ch|front)([0-9]+)(?:\\?\.|/)")
PHYSICAL = re.compile(r"sg13g2_(?:fill_|decap_|antennanp$)")
MACRO = re.compile(r"RM_IHPSG13_")
SWAPPED = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


# LEF SIZES
def cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split("#", 1)[0].split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro and len(words) >= 4 and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    if not sizes:
        raise Unreadable(f"no SIZE in {', '.join(paths)}")
    return sizes


# REGIONS
def read_regions(path):
    regions = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if words[:1] != ["region"]:
            continue
        if len(words) != 6:
            raise Unreadable(f"{path} line {number}: {line.strip()}")
        x1, y1, x2, y2 = map(float, words[2:])
        regions[words[1]].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not regions:
        raise Unreadable(f"{path} has no region lines")
    return regions


def inside(point, boxes):
    x, y = point
    return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in boxes)


# DEF COMPONENTS
def channel_cells(path, sizes):
    """Centres in microns of the standard cells of each channel, and the names of those not read."""
    units, section, statement = None, False, []
    cells, unread = defaultdict(list), defaultdict(list)
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    if units is None:
                        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS before its COMPONENTS")
                    section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return cells, unread
            statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            words, statement = statement, []
            match = CHANNEL_NAME.match(words[1]) if words[0] == "-" and len(words) > 2 else None
            if not match or int(match.group(1)) not in CHANNELS or MACRO.match(words[2]) or PHYSICAL.match(words[2]):
                continue
            channel, name, master = int(match.group(1)), words[1], words[2]
            status = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
            if status is None or words[status + 1] != "(":
                unread[channel].append(f"{name} (not placed)")
                continue
            if master not in sizes:
                unread[channel].append(f"{name} (no LEF size for {master})")
                continue
            width, height = sizes[master]
            if words[status + 5] in SWAPPED:
                width, height = height, width
            x, y = float(words[status + 2]) / units, float(words[status + 3]) / units
            cells[channel].append((x + width / 2, y + height / 2))
    raise Unreadable(f"{path} has {'no END' if section else 'no'} COMPONENTS")


def where(point, regions):
    return next((name for name, boxes in regions.items() if inside(point, boxes)), "(no region)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--regions", required=True, help="the floorplan's regions.txt")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells' SIZE")
    parser.add_argument("--min", type=float, default=0.97, help="least share of a channel's cells in its region")
    args = parser.parse_args()

    # INPUTS
    if not args.lef and os.environ.get("FLOW_HOME"):
        args.lef = [os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
    failures = []
    try:
        if not args.lef:
            raise Unreadable("no --lef given and FLOW_HOME is not set")
        sizes = cell_sizes(args.lef)
        regions = read_regions(args.regions)
        cells, unread = channel_cells(args.def_file, sizes)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"FAIL region_share cannot read its inputs: {error}")
        print("region share: FAIL")
        sys.exit(1)

    # SHARE OF EACH CHANNEL
    for channel in CHANNELS:
        region = f"channel{channel}"
        centres = cells.get(channel, [])
        boxes = regions.get(region, [])
        held = sum(inside(point, boxes) for point in centres)
        outside = Counter(where(point, regions) for point in centres if not inside(point, boxes))
        share = held / len(centres) if centres else 0.0
        places = ", ".join(f"{name} {count}" for name, count in outside.most_common()) or "none"
        line = (f"region_share/{region} {held} of {len(centres)} cells inside, share {share:.4f} (min {args.min:.2f}); "
                f"outside: {places}")
        problems = [f"{len(unread[channel])} cells not read: " + ", ".join(unread[channel][:5])] if unread[channel] else []
        if not boxes:
            problems.append(f"the regions file has no region {region}")
        elif not centres:
            problems.append(f"the DEF has no standard cells of channel {channel}")
        elif share < args.min:
            problems.append("share under the minimum")
        if problems:
            failures.append(line + "; " + "; ".join(problems))
        else:
            print("PASS " + line)

    for failure in failures:
        print("FAIL " + failure)
    print(f"region share: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


main()
