import argparse
import glob
import hashlib
import os
import re
import sys

from views_placement import read_layout, read_regions, resolve_by_nets, unit_by_name

# SELECTION
# Mode, corner, side and the number of paths. Each report holds the five worst paths of every
# path group, so the worst few over all groups are always among them.
SELECTION = [
    ("func", "slow", "setup", 5),
    ("mbist", "slow", "setup", 3),
    ("shift", "slow", "setup", 3),
    ("*", "fast", "hold", 3),
]
BUFFER_MASTERS = r"^sg13g2_(buf|dlygate|dlyg)"


def read_paths(path):
    """Paths of one report_checks report, each a dict with its pin lines in order."""
    text = open(path).read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        arrival = re.search(r"^\s*(-?[0-9.]+)\s+data arrival time", block, re.M)
        if not (start and end and group and slack and arrival):
            raise ValueError(f"{path}: unread path {block.splitlines()[0]!r}")
        pins = []
        for line in block[:arrival.start()].splitlines():
            tokens = line.split()
            edge = next((index for index, token in enumerate(tokens) if token in ("^", "v")), None)
            if edge is None or edge + 2 >= len(tokens):
                continue
            pins.append({"name": tokens[edge + 1], "master": tokens[edge + 2].strip("()"),
                         "delay": float(tokens[edge - 2]), "time": float(tokens[edge - 1]), "output": edge >= 5})
        paths.append({"start": start.group(1), "end": end.group(1), "group": group.group(1),
                      "slack": float(slack.group(1)), "pins": pins})
    return paths


def data_pins(path):
    """The pins from the startpoint on: after the clock network of a register, or from the port."""
    pins = path["pins"]
    for index, pin in enumerate(pins):
        if pin["name"] == path["start"] or pin["name"].startswith(path["start"] + "/"):
            return pins[index:] if pin["master"] == "in" or pin["output"] else pins[index + 1:]
    raise ValueError(f"no pin of the startpoint {path['start']} in its path")


def main():
    parser = argparse.ArgumentParser(description="Excerpts of the worst paths in sign-off's timing reports.")
    parser.add_argument("signoff", help="a sign-off folder with timing/MODE/CORNER/{setup,hold}.rpt")
    parser.add_argument("def_file", help="the final DEF, which sign-off must have timed")
    parser.add_argument("layout", help="cells.tsv, nets.tsv and pins.tsv of the final DEF")
    parser.add_argument("regions", help="the floorplan stage's regions.txt")
    parser.add_argument("out")
    args = parser.parse_args()

    # Sign-off keeps the DEF that it timed, so reports of another layout are refused. Its copy is
    # written again by the timer, which orders the members of each group its own way, so the
    # GROUPS section is left out of the comparison.
    timed = f"{args.signoff}/layout/final.def"
    if not os.path.exists(timed):
        raise SystemExit(f"views_paths: {timed} is missing, so the reports can't be matched to {args.def_file}")
    digests = []
    for path in (timed, args.def_file):
        digest = hashlib.sha256()
        in_groups = False
        with open(path, "rb") as file:
            for line in file:
                if line.startswith(b"GROUPS "):
                    in_groups = True
                if not in_groups:
                    digest.update(line)
                if line.startswith(b"END GROUPS"):
                    in_groups = False
        digests.append(digest.hexdigest())
    if digests[0] != digests[1]:
        raise SystemExit(f"views_paths: {args.signoff} timed another layout than {args.def_file}")

    die, cells, macros, pins = read_layout(args.layout)
    where = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, master, box in cells + macros}
    where.update({name: (x, y) for name, x, y in pins})
    units = {name: unit_by_name(name) for name, master, box in cells + macros}
    resolve_by_nets(args.layout, units)
    regions = read_regions(args.regions)

    def instance(pin_name):
        return pin_name if pin_name in where else pin_name.rsplit("/", 1)[0]

    def unit(pin_name):
        key = units.get(instance(pin_name))
        if key is None:
            return "port" if pin_name in where and instance(pin_name) not in units else "no unit"
        return key[1] if key[0] in ("", "shared") else f"ch{key[0]} {key[1]}"

    def region(pin_name):
        x, y = where[instance(pin_name)]
        return next((name for name, box in regions if box[0] <= x <= box[2] and box[1] <= y <= box[3]), "die edge")

    def place(pin_name):
        x, y = where[instance(pin_name)]
        return f"({x:.0f}, {y:.0f}) {region(pin_name)}"

    def steps(names):
        """The names in order, each run of one name once."""
        return " > ".join(name for index, name in enumerate(names) if index == 0 or names[index - 1] != name)

    lines = [f"# Generated by scripts/views_paths.py from the timing reports of {os.path.normpath(args.signoff)}",
             f"# and the placement of {os.path.normpath(args.def_file)}, which it timed.",
             "# Times in ns, places and distances in um (Manhattan).",
             "# The cells of a path are those after its startpoint, buffers included. Units are those of the",
             "# placement pictures: capture, windows, tracker (and coefficients), correlator, bins (and peak",
             "# picker), background (and threshold), control (channel registers), fifo, front (end) and shared."]
    for mode, corner, side, count in SELECTION:
        reports = sorted(glob.glob(f"{args.signoff}/timing/{mode}/{corner}_*/{side}.rpt"))
        if not reports:
            raise SystemExit(f"views_paths: no {side} report for mode {mode} at the {corner} corner in {args.signoff}")
        found = []
        for report in reports:
            report_mode = report.split("/")[-3]
            found += [dict(path, mode=report_mode) for path in read_paths(report)]
        if not found:
            raise SystemExit(f"views_paths: no paths in {' '.join(reports)}")
        found.sort(key=lambda path: path["slack"])
        # A path that several modes time alike is listed once, with its modes.
        unique = {}
        for path in found:
            key = (path["start"], path["end"], path["group"])
            if key in unique:
                if path["mode"] not in unique[key]["modes"]:
                    unique[key]["modes"].append(path["mode"])
            else:
                unique[key] = dict(path, modes=[path["mode"]])
        found = list(unique.values())
        lines.append("")
        lines.append(f"{side.upper()} {mode if mode != '*' else 'every mode'}, {corner} corner "
                     f"({', '.join(os.path.relpath(report, args.signoff) for report in reports)})")
        for rank, path in enumerate(found[:count], 1):
            chain = data_pins(path)
            stages = [pin for pin in chain[1:] if pin["output"]]
            buffers = sum(1 for pin in stages if re.match(BUFFER_MASTERS, pin["master"]))
            points = [where[instance(pin["name"])] for pin in chain if instance(pin["name"]) in where]
            along = sum(abs(x2 - x1) + abs(y2 - y1) for (x1, y1), (x2, y2) in zip(points, points[1:]))
            span = abs(points[-1][0] - points[0][0]) + abs(points[-1][1] - points[0][1])
            located = [pin["name"] for pin in chain if instance(pin["name"]) in where]
            data = chain[-1]["time"] - chain[0]["time"] + chain[0]["delay"]
            start_pin = chain[0]["name"]
            end_pin = chain[-1]["name"]
            lines.append(f"{rank}. slack {path['slack']:+.4f}, {' and '.join(path['modes'])}, group {path['group']}, "
                         f"data path {data:.3f} over {len(stages)} cell{'' if len(stages) == 1 else 's'} "
                         f"({buffers} buffer{'' if buffers == 1 else 's'})")
            lines.append(f"   from {start_pin}  {unit(start_pin)}  {place(start_pin)}")
            lines.append(f"   to   {end_pin}  {unit(end_pin)}  {place(end_pin)}")
            lines.append(f"   runs {along:.0f} um ({span:.0f} um start to end) through {steps([region(name) for name in located])}")
            lines.append(f"   units {steps([unit(pin['name']) for pin in chain])}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
