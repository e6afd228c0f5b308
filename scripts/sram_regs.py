#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

GROUPS = {
    "data_out": re.compile(r"[AB]_DOUT\["),
    "address": re.compile(r"[AB]_(?:BIST_)?ADDR\["),
    "data_in": re.compile(r"[AB]_(?:BIST_)?(?:DIN|BM)\["),
    "enable": re.compile(r"[AB]_(?:MEN|WEN|REN|BIST_EN|BIST_MEN|BIST_WEN|BIST_REN)$"),
}
SRAM = re.compile(r"RM_IHPSG13_")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_END = re.compile(r"(?:^|\s)[+;](?:\s|$)")
TIED, UNLOADED = "(tied)", "(unloaded)"

# The wrappers register every bit of one read port. The two-port macro is read on port B alone, so
# its A_DOUT pins stay open.
READ_PORTS = {
    "RM_IHPSG13_1P_512x32_c2_bm_bist": "A_DOUT",
    "RM_IHPSG13_1P_256x32_c2_bm_bist": "A_DOUT",
    "RM_IHPSG13_2P_512x32_c2_bm_bist": "B_DOUT",
}
READ_BITS = 32


class Unreadable(Exception):
    pass


def is_flop(master):
    return "dfrbp" in master


# Hold repair puts delay cells on the macro inputs, so they are followed as buffers too.
def is_buffer(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))


# LEF MACROS
def read_lefs(paths):
    macros, macro, pin = {}, None, None
    for path in paths:
        with open(path) as lines:
            for line in lines:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    macro = macros.setdefault(words[1], {"size": None, "direction": {}, "shapes": defaultdict(list)})
                elif not words or macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    macro["direction"][pin] = words[1]
                elif words[0] == "RECT" and pin:
                    x1, y1, x2, y2 = map(float, words[-4:])
                    macro["shapes"][pin].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in macros:
                        macro = None
    if not macros:
        raise Unreadable("no MACRO in the LEF files")
    return macros


# DEF ORIENTATIONS
# The point is in the macro's own frame, the result relative to the lower left of the placed box.
def orient(x, y, width, height, orientation):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x),
    }[orientation]


def place_rect(rect, size, origin, orientation):
    (ax, ay), (bx, by) = orient(rect[0], rect[1], *size, orientation), orient(rect[2], rect[3], *size, orientation)
    return origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by)


# DEF COMPONENTS AND NETS
def read_def(path):
    units, section, statement = None, None, []
    components, nets = {}, {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            elif section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    if units is None:
                        raise Unreadable(f"no UNITS DISTANCE MICRONS before {words[0]}")
                    section, statement = words[0], []
            elif words[0] == "END" and words[1:2] == [section]:
                if statement:
                    raise Unreadable(f"{section} ends inside the statement {' '.join(statement[:4])}")
                section = None
            elif section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                words, statement = statement, []
                if words[0] != "-" or len(words) < 3:
                    raise Unreadable(f"component statement not read: {' '.join(words[:6])}")
                status = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
                if status is None or words[status + 1] != "(":
                    components[words[1]] = (words[2], None, None)
                else:
                    point = (float(words[status + 2]) / units, float(words[status + 3]) / units)
                    components[words[1]] = (words[2], point, words[status + 5])

            # Only the connections are kept, so the routing after the first "+" is skipped.
            elif words[0] == "-" or statement:
                if words[0] == "-":
                    if statement:
                        raise Unreadable(f"net {statement[0]} has no end")
                    statement = [words[1], line.split(None, 2)[2] if len(words) > 2 else ""]
                else:
                    statement[1] += " " + line
                if "+" in statement[1].split() or ";" in statement[1].split():
                    nets[statement[0]] = CONNECTION.findall(NET_END.split(statement[1], 1)[0])
                    statement = []
    if section:
        raise Unreadable(f"{path} ends inside its {section}")
    if not components or not nets:
        raise Unreadable(f"{path} has no {'COMPONENTS' if not components else 'NETS'}")
    return components, nets


class Netlist:
    def __init__(self, components, nets, macros):
        self.components, self.nets, self.macros = components, nets, macros
        self.net_of = {connection: net for net, connections in nets.items() for connection in connections}

    def master(self, instance):
        return self.components[instance][0] if instance in self.components else None

    def direction(self, instance, pin):
        lef = self.macros.get(self.master(instance)) or {}
        if not lef:
            raise Unreadable(f"no LEF for {instance} ({self.master(instance)})")
        return lef["direction"].get(pin, "")

    # Data out: forward through buffers to every flop's D pin
    def capture(self, net, buffers=0, seen=None):
        seen = seen if seen is not None else set()
        found = []
        seen.add(net)
        for instance, pin in self.nets[net]:
            master = self.master(instance)
            if master is None or self.direction(instance, pin) != "INPUT":
                continue
            if is_flop(master) and pin == "D":
                found.append((instance, buffers))
            elif is_buffer(master):
                for output, way in self.macros[master]["direction"].items():
                    onward = self.net_of.get((instance, output))
                    if way == "OUTPUT" and onward and onward not in seen:
                        found += self.capture(onward, buffers + 1, seen)
        return found

    # Inputs: backward through buffers to the driving flop's Q, as (flop or TIED, buffers) or (None, reason)
    def launch(self, net, buffers=0):
        drivers = [(instance, pin) for instance, pin in self.nets[net]
                   if instance == "PIN" or self.direction(instance, pin) == "OUTPUT"]
        if "1'b" in net or not drivers:
            return TIED, buffers
        if len(drivers) > 1:
            return None, f"net {net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        master = self.master(instance) or "top-level pin"
        if master.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
            return TIED, buffers
        if is_flop(master) and pin.startswith("Q"):
            return instance, buffers
        if is_buffer(master) and buffers < 100 and (instance, "A") in self.net_of:
            return self.launch(self.net_of[instance, "A"], buffers + 1)
        return None, f"net {net} is driven by {instance} {pin} ({master})"

    def centre(self, flop):
        master, point, orientation = self.components[flop]
        if point is None:
            raise Unreadable(f"flop {flop} is not placed")
        width, height = self.macros[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return point[0] + width / 2, point[1] + height / 2


def distance(rects, point):
    x, y = point
    return min(max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2) for x1, y1, x2, y2 in rects)


# PINS OF ONE MACRO
# Each entry is (pin, flop, distance, buffers, problem), with the farthest flop of a pin.
def measure(netlist, sram):
    master, origin, orientation = netlist.components[sram]
    if master not in netlist.macros or origin is None:
        raise Unreadable(f"{sram} ({master}) has no LEF or is not placed")
    lef = netlist.macros[master]
    results = defaultdict(list)
    for pin in lef["direction"]:
        group = next((name for name, pattern in GROUPS.items() if pattern.match(pin)), None)
        if group is None:
            continue
        net = netlist.net_of.get((sram, pin))
        if net is None or (group == "data_out" and len(netlist.nets[net]) == 1):
            results[group].append((pin, UNLOADED if group == "data_out" else TIED, None, 0, None))
            continue
        if group == "data_out":
            found = [(flop, buffers, None) for flop, buffers in netlist.capture(net)]
            found = found or [(None, 0, f"net {net} reaches no flop")]
        else:
            flop, detail = netlist.launch(net)
            found = [(flop, detail, None) if flop else (None, 0, detail)]
        rects = [place_rect(rect, lef["size"], origin, orientation) for rect in lef["shapes"][pin]]
        if not rects:
            raise Unreadable(f"{master} pin {pin} has no RECT")
        entries = [(pin, flop, None if flop in (None, TIED) else distance(rects, netlist.centre(flop)), buffers, problem)
                   for flop, buffers, problem in found]
        results[group].append(max(entries, key=lambda entry: -1 if entry[2] is None else entry[2]))
    return results


# READ PINS OF ONE MACRO
# A read pin counts when its own net holds the D pin of exactly one flop, with no buffer between.
def judge_capture(netlist, sram):
    master = netlist.master(sram)
    line = f"sram_regs/data_out_count/{sram}"
    if master not in READ_PORTS:
        return f"FAIL {line} no read port is known for {master}"
    missing = []
    for bit in range(READ_BITS):
        pin = f"{READ_PORTS[master]}[{bit}]"
        net = netlist.net_of.get((sram, pin))
        if net is None:
            missing.append(f"{pin} (unconnected)")
            continue
        flops = [instance for instance, name in netlist.nets[net]
                 if name == "D" and is_flop(netlist.master(instance) or "")]
        if len(flops) != 1:
            missing.append(f"{pin} ({len(flops)} flops on net {net})")
    line += f" {READ_BITS - len(missing)} of {READ_BITS} read pins captured by one flop each"
    if missing:
        return f"FAIL {line}; not captured: {', '.join(missing)}"
    return f"PASS {line}"


def judge(group, sram, entries, limit):
    problems = [f"{pin}: {problem}" for pin, _, _, _, problem in entries if problem]
    measured = [entry for entry in entries if entry[2] is not None]
    line = f"sram_regs/{group}/{sram}"
    if measured:
        pin, flop, span, buffers, _ = max(measured, key=lambda entry: entry[2])
        line += f" worst {span:.1f} um ({pin} -> {flop}, {buffers} buffers)"
    skipped = UNLOADED if group == "data_out" else TIED
    line += f", {len(measured)} pins measured, {sum(entry[1] == skipped for entry in entries)} {skipped.strip('()')}"
    if group == "data_out" and not measured:
        problems.append("no data-out pin is loaded")
    elif group == "data_out" and span > limit:
        problems.append(f"over the limit of {limit:g} um")
    verdict = "FAIL" if problems else "PASS" if group == "data_out" else "NOTE"
    return f"{verdict} {line}" + "".join(f"; {text}" for text in problems[:4])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="standard-cell and SRAM LEF")
    parser.add_argument("--limit", type=float, default=150.0, help="largest data-out pin to capture flop distance, um")
    parser.add_argument("--tsv", help="one row per SRAM pin")
    args = parser.parse_args()

    # INPUTS
    rows, items = [], []
    try:
        netlist = Netlist(*read_def(args.def_file), read_lefs(args.lef))
        srams = sorted(name for name, (master, _, _) in netlist.components.items() if SRAM.match(master))
        if not srams:
            raise Unreadable(f"{args.def_file} has no SRAM macro")
        for sram in srams:
            results = measure(netlist, sram)
            for group in GROUPS:
                rows += [(sram, group) + entry[:4] for entry in results[group]]
                items.append(judge(group, sram, results[group], args.limit))
                if group == "data_out":
                    items.append(judge_capture(netlist, sram))
    except (OSError, ValueError, IndexError, KeyError, Unreadable) as error:
        print(f"FAIL sram_regs cannot read its inputs: {error}")
        print("sram_regs: FAIL (1 items)")
        sys.exit(1)

    # REPORT
    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write("macro\tgroup\tpin\tflop\tdistance_um\tbuffers\n")
            for sram, group, pin, flop, span, buffers in rows:
                shown = "-" if span is None else f"{span:.2f}"
                table.write(f"{sram}\t{group}\t{pin}\t{flop or '(none)'}\t{shown}\t{buffers}\n")
    print("\n".join(items))
    failures = sum(line.startswith("FAIL ") for line in items)
    print(f"sram_regs: FAIL ({failures} items)" if failures else "sram_regs: PASS")
    sys.exit(1 if failures else 0)


main()
