#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

# A cluster is spare_c and three digits. The shared clock cells also begin with spare_c but
# belong to no cluster.
CLUSTER_CELL = re.compile(r"^spare_c(\d{3})_(.+)$")
CLOCK_GATE, CLOCK_TIE = "spare_clock_gate", "spare_clock_tie"
GATED_CLOCK, GATE_LOW = "spare_clock", "spare_clock_low"
COVERED = re.compile(r"^(u_(?:front[0-3]|smp_regs|merge|apb|tap|mbist))[./]|^(u_ch[0-3])[./](?!u_)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PAIR_MARGIN = 5.0                      # um around a revision pair for the wiring report

# Each revision driver has a partner <driver>_alt of the other value.
# The revision bits and the tie that drives each on the base layers. Release 1.3's base layers read
# ID[7:0] 0x00 and IDCODE[31:28] 0x1; a grade built from later RTL reads that RTL's values
# (--revision).
def revision_bits(id_bits=0x00, idcode_bits=0x1):
    tie = {0: "sg13g2_tielo", 1: "sg13g2_tiehi"}
    return [(f"ID[{bit}]", f"u_apb.u_revision.u_tie{bit}", tie[id_bits >> bit & 1]) for bit in range(8)] + [
        (f"IDCODE[{28 + bit}]", f"u_tap.u_version.u_tie{bit}", tie[idcode_bits >> bit & 1]) for bit in range(4)]


REVISION_BITS = revision_bits()
OTHER_TIE = {"sg13g2_tielo": "sg13g2_tiehi", "sg13g2_tiehi": "sg13g2_tielo"}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def is_buffer(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_inv_"))


# SETTINGS
def read_settings(path):
    with open(path) as stream:
        text = stream.read()
    found = re.search(r"^set spare_mix \{([^}]*)\}", text, re.M)
    if not found:
        raise Unreadable(f"no spare_mix in {path}")
    words = found.group(1).split()
    if not words or len(words) % 2:
        raise Unreadable(f"spare_mix in {path} is not a list of master and count")
    mix = []
    for master, count in zip(words[0::2], words[1::2]):
        kind = re.match(r"^sg13g2_(.+)_[0-9]+$", master)
        if not kind or not count.isdigit() or int(count) < 1:
            raise Unreadable(f"spare_mix entry '{master} {count}' not read")
        mix.append((kind.group(1), master, int(count)))
    settings = {"mix": mix}
    for key in ("spare_clock_gate", "spare_clock", "spare_tie", "spare_tie_fanout"):
        found = re.search(rf"^set {key} (\S+)\s*(?:;#.*)?$", text, re.M)
        if not found:
            raise Unreadable(f"no {key} in {path}")
        settings[key] = found.group(1)
    if not settings["spare_tie_fanout"].isdigit():
        raise Unreadable(f"spare_tie_fanout {settings['spare_tie_fanout']} is not a count")
    settings["spare_tie_fanout"] = int(settings["spare_tie_fanout"])
    return settings


# PATCH
# A metal revision names, one line each, a pin and the net that it takes ("-" leaves it open).
PATCH_KINDS = ("spare", "base", "revision")


def read_patch(path):
    lines, seen = [], set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != 4 or fields[0] not in PATCH_KINDS or not all(field.strip() for field in fields):
                raise Unreadable(f"{path} line {number} not read: {text[:80]}")
            if tuple(fields[1:3]) in seen:
                raise Unreadable(f"{path} line {number} names {fields[1]} {fields[2]} a second time")
            seen.add(tuple(fields[1:3]))
            lines.append(tuple(fields))
    if not lines:
        raise Unreadable(f"{path} holds no patch line")
    return lines


# LEF MACROS
def read_lefs(paths):
    macros, macro, pin = {}, None, None
    for path in paths:
        with open(path) as lines:
            for line in lines:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    macro = macros.setdefault(words[1], {"size": None, "class": [], "direction": {}, "shapes": defaultdict(list)})
                    pin = None
                elif not words or macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1:]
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


def orient(x, y, width, height, orientation):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x),
    }[orientation]


# DEF COMPONENTS AND NETS
# Routing is kept only for the nets that touch an instance in keep, since the final DEF holds
# some 2.4 million lines of wiring.
def read_def(path, keep=frozenset()):
    layout = {"units": None, "components": {}, "nets": {}, "routes": {}, "vias": {}, "ports": {}}
    section, statement, net = None, [], None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["units"] = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS", "VIAS", "PINS"):
                    if layout["units"] is None:
                        raise Unreadable(f"no UNITS DISTANCE MICRONS before {words[0]}")
                    section, statement = words[0], []
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement or net:
                    raise Unreadable(f"{section} ends inside a statement")
                section = None
                continue

            if section in ("COMPONENTS", "VIAS", "PINS"):
                statement.extend(words)
                if not statement[-1].endswith(";"):
                    continue
                words, statement = statement, []
                if words[0] != "-" or len(words) < 3:
                    raise Unreadable(f"{section} statement not read: {' '.join(words[:6])}")
                if section == "VIAS":
                    if "LAYERS" in words:
                        at = words.index("LAYERS")
                        layout["vias"][words[1]] = words[at + 1:at + 4]
                    continue
                if section == "PINS":
                    if "DIRECTION" in words:
                        layout["ports"][words[1]] = words[words.index("DIRECTION") + 1]
                    continue
                status = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
                if status is None or words[status + 1] != "(":
                    layout["components"][words[1]] = (words[2], None, None)
                else:
                    units = layout["units"]
                    point = (float(words[status + 2]) / units, float(words[status + 3]) / units)
                    layout["components"][words[1]] = (words[2], point, words[status + 5])
                continue

            # NETS: connections up to the first "+", wiring after it
            if words[0] == "-" and net is None:
                net = {"name": words[1], "pins": [], "open": True, "route": None}
                words = words[2:]
            elif net is None:
                raise Unreadable(f"NETS line outside a statement: {line.strip()[:60]}")
            if net["open"]:
                cut = next((index for index, word in enumerate(words) if word in ("+", ";")), None)
                net["pins"].extend(CONNECTION.findall(" ".join(words if cut is None else words[:cut])))
                if cut is not None:
                    net["open"] = False
                    if any(plain(instance) in keep for instance, _ in net["pins"]):
                        net["route"] = [" ".join(words[cut:])]
            elif net["route"] is not None:
                net["route"].append(line)
            if words and words[-1].endswith(";"):
                layout["nets"][net["name"]] = net["pins"]
                if net["route"] is not None:
                    layout["routes"][net["name"]] = " ".join(net["route"])
                net = None
    if section:
        raise Unreadable(f"{path} ends inside its {section}")
    if not layout["components"] or not layout["nets"]:
        raise Unreadable(f"{path} has no {'COMPONENTS' if not layout['components'] else 'NETS'}")
    return layout


class Layout:
    def __init__(self, layout, macros):
        self.components, self.nets, self.routes = layout["components"], layout["nets"], layout["routes"]
        self.vias, self.units, self.ports, self.macros = layout["vias"], layout["units"], layout["ports"], macros
        self.net_of = {connection: name for name, connections in self.nets.items() for connection in connections}
        self.by_plain = {plain(name): name for name in self.components}

    def master(self, instance):
        return self.components[instance][0] if instance in self.components else None

    def lef(self, instance):
        if instance not in self.components:
            raise Unreadable(f"{instance} is on a net but is no component")
        master = self.master(instance)
        if master not in self.macros:
            raise Unreadable(f"no LEF for {instance} ({master})")
        return self.macros[master]

    # An input port drives its net as a cell output does.
    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), "INOUT")
        return self.lef(instance)["direction"].get(pin, "")

    def pins(self, instance, direction):
        return [pin for pin, way in self.lef(instance)["direction"].items() if way == direction]

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if self.direction(instance, pin) in ("OUTPUT", "INOUT")]

    def box(self, instance):
        master, point, orientation = self.components[instance]
        if point is None:
            return None
        width, height = self.lef(instance)["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return point[0], point[1], point[0] + width, point[1] + height

    def centre(self, instance):
        box = self.box(instance)
        return None if box is None else ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def pin_shapes(self, instance, pin):
        master, origin, orientation = self.components[instance]
        lef = self.lef(instance)
        shapes = []
        for x1, y1, x2, y2 in lef["shapes"][pin]:
            (ax, ay), (bx, by) = orient(x1, y1, *lef["size"], orientation), orient(x2, y2, *lef["size"], orientation)
            shapes.append((origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by)))
        return shapes


def count(number):
    return f"{number:,}"


def item(verdict, name, text, problems=(), shown=6):
    line = f"{verdict} spare_check/{name} {text}"
    if problems:
        line += "; " + "; ".join(problems[:shown])
        if len(problems) > shown:
            line += f"; and {len(problems) - shown} more"
    return line


# CLUSTERS
def gather(layout):
    clusters = defaultdict(dict)
    for name in layout.components:
        found = CLUSTER_CELL.match(name)
        if found:
            clusters[f"spare_c{found.group(1)}"][found.group(2)] = name
    return dict(sorted(clusters.items()))


def tied_inputs(macros, settings):
    total = 0
    for _, master, number in settings["mix"]:
        total += number * sum(1 for pin, way in macros[master]["direction"].items() if way == "INPUT" and pin != "CLK")
    return total


def mix_members(layout, settings, members):
    for kind, master, number in settings["mix"]:
        for index in range(number):
            if f"{kind}_{index}" in members:
                yield kind, master, members[f"{kind}_{index}"]


def check_clusters(layout, settings, clusters):
    for master in [entry[1] for entry in settings["mix"]] + [settings["spare_clock_gate"], settings["spare_tie"]]:
        if master not in layout.macros:
            raise Unreadable(f"no LEF for the spare master {master}")
    ties = math.ceil(tied_inputs(layout.macros, settings) / settings["spare_tie_fanout"])
    cells = sum(entry[2] for entry in settings["mix"])
    if not clusters:
        return item("FAIL", "clusters", "no spare_c cluster in the layout"), set()
    problems, complete = [], set()
    for prefix, members in clusters.items():
        wrong = []
        expected = {f"{kind}_{index}": master for kind, master, number in settings["mix"] for index in range(number)}
        mix_whole = True
        for role, master in expected.items():
            if role not in members:
                wrong.append(f"no {role}")
                mix_whole = False
            elif layout.master(members[role]) != master:
                wrong.append(f"{role} is {layout.master(members[role])}")
                mix_whole = False
            elif layout.box(members[role]) is None:
                wrong.append(f"{role} not placed")
                mix_whole = False
        if mix_whole:
            complete.add(prefix)
        expected.update({f"tie_{index}": settings["spare_tie"] for index in range(ties)})
        for role in [f"tie_{index}" for index in range(ties)]:
            if role not in members:
                wrong.append(f"no {role}")
            elif layout.master(members[role]) != expected[role]:
                wrong.append(f"{role} is {layout.master(members[role])}")
            elif layout.box(members[role]) is None:
                wrong.append(f"{role} not placed")
        wrong += [f"unexpected {role}" for role in sorted(set(members) - set(expected))]
        if wrong:
            problems.append(f"{prefix}: {', '.join(wrong[:4])}")
    text = (f"{len(clusters) - len(problems)} of {len(clusters)} clusters whole, each {cells} cells of the mix "
            f"and {ties} ties ({count(sum(len(members) for members in clusters.values()))} cells)")
    return item("FAIL" if problems else "PASS", "clusters", text, problems), complete


# TIES AND CLOCK
def tree_buffer(layout, instance):
    return instance != "PIN" and is_buffer(layout.master(instance) or "") and not CLUSTER_CELL.match(instance)


def name_pin(layout, instance, pin):
    if instance == "PIN":
        return f"port {pin}"
    master = layout.master(instance)
    return f"{instance} {pin} ({master})" if master else f"{instance} {pin}"


# The cell pin or port at the head of a clock net, through buffers and inverters
def clock_root(layout, net):
    for _ in range(200):
        drivers = layout.drivers(net)
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        if not tree_buffer(layout, instance):
            return drivers[0], None
        if (instance, "A") not in layout.net_of:
            return None, f"{instance} A is unconnected"
        net = layout.net_of[instance, "A"]
    return None, f"net {net}: no root after 200 buffers"


def clock_problem(layout, net, root):
    found, problem = clock_root(layout, net)
    if problem or found == root:
        return problem
    return f"on {net} from {name_pin(layout, *found)}, not {name_pin(layout, *root)}"


# Every load below a net, through buffers and inverters
def clock_loads(layout, net):
    pending, nets, loads = [net], set(), []
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for instance, pin in layout.nets.get(net, []):
            if layout.direction(instance, pin) in ("OUTPUT", "INOUT"):
                continue
            if tree_buffer(layout, instance) and pin == "A":
                pending += [layout.net_of[instance, output] for output in layout.pins(instance, "OUTPUT")
                            if (instance, output) in layout.net_of]
            else:
                loads.append((instance, pin))
    return loads


# Clock gate of all spare flops
def check_clock_gate(layout, settings, flops, rows):
    gate, problems, tied = CLOCK_GATE, [], []
    if gate not in layout.components:
        return [f"no {gate}"], 0, []
    master = layout.master(gate)
    if master != settings["spare_clock_gate"]:
        problems.append(f"{gate} is {master}, not {settings['spare_clock_gate']}")
    elif layout.box(gate) is None:
        problems.append(f"{gate} not placed")

    for pin in layout.pins(gate, "INPUT"):
        net = layout.net_of.get((gate, pin))
        problem = None
        if net is None:
            problem = "unconnected"
        elif pin == "CLK":
            problem = clock_problem(layout, net, ("PIN", settings["spare_clock"]))
        elif net != GATE_LOW:
            problem = f"on {net}, not {GATE_LOW}"
        else:
            tied.append(pin)
        rows.append(("-", gate, "clock gate", master, pin, "INPUT", net or "-", problem or "ok"))
        if problem:
            problems.append(f"{gate} {pin} {problem}")
    enables = [pin for pin in layout.pins(gate, "INPUT") if pin != "CLK"]

    held = []
    if GATE_LOW not in layout.nets:
        problems.append(f"no net {GATE_LOW}")
    else:
        drivers = layout.drivers(GATE_LOW)
        others = sorted(set(layout.nets[GATE_LOW]) - set(drivers) - {(gate, pin) for pin in tied})
        if [instance for instance, _ in drivers] != [CLOCK_TIE] or layout.master(CLOCK_TIE) != settings["spare_tie"]:
            problems.append(f"{GATE_LOW} is driven by {', '.join(name_pin(layout, *driver) for driver in drivers) or 'nothing'}")
        elif layout.box(CLOCK_TIE) is None:
            problems.append(f"{CLOCK_TIE} not placed")
        else:
            held = tied if enables and tied == enables else []
        if others:
            problems.append(f"{GATE_LOW} also loads {', '.join(name_pin(layout, *load) for load in others)}")

    below = 0
    output = layout.net_of.get((gate, "GCLK"))
    if output is None:
        problems.append(f"{gate} GCLK unconnected")
    else:
        if output != GATED_CLOCK:
            problems.append(f"{gate} GCLK drives {output}, not {GATED_CLOCK}")
        loads = clock_loads(layout, output)
        strays = [load for load in loads if load[1] != "CLK" or load[0] not in flops]
        below = len(loads) - len(strays)
        problems += [f"{name_pin(layout, *load)} hangs below {gate}" for load in strays]
        rows.append(("-", gate, "clock gate", master, "GCLK", "OUTPUT", output,
                     f"{below} flops" + (f", {len(strays)} other loads" if strays else "")))
    return problems, below, held


def check_ties(layout, settings, clusters, rows, moved=frozenset()):
    flops = {instance for members in clusters.values() for _, _, instance in mix_members(layout, settings, members)
             if "CLK" in layout.lef(instance)["direction"]}
    clocked = {flop for flop in flops if (flop, "CLK") not in moved}
    first = len(rows)
    problems, below, held = check_clock_gate(layout, settings, clocked, rows)
    inputs, nets = sum(1 for row in rows[first:] if row[5] == "INPUT"), set()
    patched = sum(1 for instance, pin in moved
                  if instance in layout.components and layout.direction(instance, pin) == "INPUT")

    for prefix, members in clusters.items():
        tie_net = re.compile(rf"^{prefix}_low_\d+$")
        for member, instance in sorted(members.items()):
            if member.startswith("tie_"):
                continue
            for pin in layout.pins(instance, "INPUT"):
                if (instance, pin) in moved:
                    continue
                inputs += 1
                net = layout.net_of.get((instance, pin))
                problem = None
                if net is None:
                    problem = "unconnected"
                elif pin == "CLK":
                    problem = clock_problem(layout, net, (CLOCK_GATE, "GCLK"))
                elif not tie_net.match(net):
                    problem = f"on {net}, not a tie net of {prefix}"
                else:
                    nets.add(net)
                role = "flop" if instance in flops else "gate"
                rows.append((prefix, instance, role, layout.master(instance), pin, "INPUT", net or "-", problem or "ok"))
                if problem:
                    problems.append(f"{instance} {pin} {problem}")

    # Every tie net of a cluster, whether or not a spare input is on it
    nets |= {name for name in layout.nets if re.match(r"^spare_c\d{3}_low_\d+$", name)}
    fanout = settings["spare_tie_fanout"]
    for net in sorted(nets):
        prefix = net.split("_low_")[0]
        drivers = layout.drivers(net)
        if len(drivers) != 1 or not re.match(rf"^{prefix}_tie_\d+$", drivers[0][0]) \
                or layout.master(drivers[0][0]) != settings["spare_tie"]:
            problems.append(f"{net} is driven by {' '.join(f'{i} {p}' for i, p in drivers) or 'nothing'}")
        loads = len(layout.nets[net]) - len(drivers)
        if loads > fanout:
            problems.append(f"{net} loads {loads} pins, more than {fanout}")
    if not inputs:
        return item("FAIL", "ties", "no spare cell input to judge")
    enables = f"its {' and '.join(held)} tied low by {CLOCK_TIE}" if held else "its enables not tied low"
    text = (f"{count(inputs)} inputs of spare cells{f' and {count(patched)} moved by the patch' if moved else ''}, "
            f"{count(len(nets))} tie nets of at most {fanout} loads, "
            f"{count(below)} of {count(len(clocked))} spare flops below {CLOCK_GATE} on {settings['spare_clock']}, {enables}")
    return item("FAIL" if problems else "PASS", "ties", text, problems)


# OUTPUTS AND SCAN
def check_outputs(layout, settings, clusters, rows, moved=frozenset()):
    problems, outputs, flops, named, used = [], 0, 0, 0, 0
    for prefix, members in clusters.items():
        for kind, master, instance in mix_members(layout, settings, members):
            for pin in layout.pins(instance, "OUTPUT"):
                if (instance, pin) in moved:
                    named += 1
                    continue
                outputs += 1
                net = layout.net_of.get((instance, pin))
                loads = 0 if net is None else len(layout.nets[net]) - 1
                role = "flop" if "CLK" in layout.lef(instance)["direction"] else "gate"
                rows.append((prefix, instance, role, master, pin, "OUTPUT", net or "-", "ok" if not loads else f"{loads} loads"))
                if loads:
                    problems.append(f"{instance} {pin} loads {loads} pins on {net}")
            if "SCD" in layout.lef(instance)["direction"]:
                flops += 1
                used += any(connection[0] == instance for connection in moved)
                if (instance, "SCD") in moved:
                    continue
                net = layout.net_of.get((instance, "SCD"))
                if net is None or not re.match(rf"^{prefix}_low_\d+$", net):
                    problems.append(f"{instance} SCD on {net or 'no net'}, so it may be on a scan chain")
    if not outputs:
        return item("FAIL", "outputs", "no spare gate or flop output to judge")
    text = (f"{count(outputs)} outputs of spare gates and flops open"
            f"{f' and {count(named)} named by the patch' if moved else ''}, "
            f"{count(flops)} scan flops off the chains{f', {count(used)} of them used' if moved else ''}")
    return item("FAIL" if problems else "PASS", "outputs", text, problems)


# PATCHED PINS
# Spare and base lines of the patch against the DEF. Revision lines are judged with their bits.
def check_patch(layout, settings, clusters, patch, source, rows):
    mix = {instance: prefix for prefix, members in clusters.items()
           for _, _, instance in mix_members(layout, settings, members)}
    net_names = {name: plain(name) for name in layout.nets}
    problems, lines, used = [], defaultdict(int), set()
    for kind, name, pin, net in patch:
        if kind == "revision":
            continue
        lines[kind] += 1
        instance = layout.by_plain.get(name)
        if instance is None:
            problems.append(f"no cell {name}")
            continue
        if kind == "spare" and instance not in mix:
            problems.append(f"{name} is no cell of a cluster's mix")
            continue
        if kind == "base" and (CLUSTER_CELL.match(name) or name in (CLOCK_GATE, CLOCK_TIE)):
            problems.append(f"{name} is a spare cell")
            continue
        direction = layout.lef(instance)["direction"].get(pin)
        if direction is None:
            problems.append(f"{name} has no pin {pin}")
            continue
        found = layout.net_of.get((instance, pin))
        problem = None
        if net == "-":
            if found is not None and len(layout.nets[found]) > 1:
                problem = f"on {net_names[found]}, not open"
        elif found is None:
            problem = f"unconnected, not on {net}"
        elif net_names[found] != net:
            problem = f"on {net_names[found]}, not {net}"
        if kind == "spare":
            used.add(instance)
            role = "flop" if "CLK" in layout.lef(instance)["direction"] else "gate"
            rows.append((mix[instance], instance, role, layout.master(instance), pin, direction, found or "-",
                         problem or "patched"))
        if problem:
            problems.append(f"{name} {pin} {problem}")
    flops = sum(1 for instance in used if "CLK" in layout.lef(instance)["direction"])
    text = (f"{lines['spare']} pins of {len(used)} spare cells ({flops} flops, {len(used) - flops} gates) in "
            f"{len({mix[instance] for instance in used})} clusters and {lines['base']} base pins on the nets of {source}")
    return item("FAIL" if problems else "PASS", "patch", text, problems)


# COVERAGE
# The farthest cell of a cluster from a point is found from the extremes of x + y and x - y of
# its cells, which give the largest Manhattan distance exactly.
def covered_cells(layout):
    cells = []
    for name, (master, point, _) in layout.components.items():
        found = COVERED.match(plain(name))
        if found and point is not None:
            cells.append((found.group(1) or found.group(2), name, layout.centre(name)))
    return cells


def check_coverage(layout, settings, clusters, complete, limit, table, used=frozenset()):
    extremes = {}
    for prefix in sorted(complete):
        points = [layout.centre(instance) for _, _, instance in mix_members(layout, settings, clusters[prefix])]
        sums, differences = [x + y for x, y in points], [x - y for x, y in points]
        extremes[prefix] = (min(sums), max(sums), min(differences), max(differences))
    cells = covered_cells(layout)
    if not cells:
        return [item("FAIL", "coverage", "no placed cell of the covered units")]
    if not extremes:
        return [item("FAIL", "coverage", f"no complete cluster for {count(len(cells))} cells of the covered units")]

    nearest_count, sole, units = defaultdict(int), defaultdict(int), defaultdict(list)
    beyond = 0
    for unit, name, (x, y) in cells:
        reach = {}
        for prefix, (low_sum, high_sum, low_difference, high_difference) in extremes.items():
            reach[prefix] = max(x + y - low_sum, high_sum - x - y, x - y - low_difference, high_difference - x + y)
        nearest = min(reach, key=reach.get)
        span = reach[nearest]
        nearest_count[nearest] += 1
        within = [prefix for prefix, value in reach.items() if value <= limit]
        if len(within) == 1:
            sole[within[0]] += 1
        if span > limit:
            beyond += 1
        units[unit].append((span, name, nearest))

    for prefix in clusters:
        taken = sum(1 for instance in clusters[prefix].values() if instance in used)
        table.append((prefix, "yes" if prefix in complete else "no", nearest_count[prefix], sole[prefix], taken))
    span, name, nearest = max(max(entries) for entries in units.values())
    text = (f"worst {span:.1f} um ({plain(name)} -> {nearest}), {count(len(cells))} cells of the covered units, "
            f"{len(extremes)} complete clusters, {count(beyond)} cells beyond {limit:g} um")
    lines = [item("FAIL" if beyond else "PASS", "coverage", text)]
    for unit, entries in sorted(units.items()):
        span, name, nearest = max(entries)
        lines.append(f"NOTE spare_check/coverage/{unit} worst {span:.1f} um ({plain(name)} -> {nearest}), {count(len(entries))} cells")
    return lines


# WHAT IS LEFT
# Spares that a patch has not used, by kind, and how far a covered cell may be from the nearest
# of each kind. Manhattan distance is the larger of the differences in x + y and x - y, so the
# cells are binned on that rotated grid and searched ring by ring.
class Nearest:
    def __init__(self, points, step=100.0):
        self.step, self.bins = step, defaultdict(list)
        for name, (x, y) in points:
            self.bins[int((x + y) // step), int((x - y) // step)].append((x + y, x - y, name))
        columns, rows = zip(*self.bins) if self.bins else ((0,), (0,))
        self.box = (min(columns), max(columns), min(rows), max(rows))

    def find(self, x, y):
        u, v = x + y, x - y
        column, row = int(u // self.step), int(v // self.step)
        last = max(column - self.box[0], self.box[1] - column, row - self.box[2], self.box[3] - row)
        best, name = math.inf, None
        for ring in range(last + 1):
            for across in range(column - ring, column + ring + 1):
                rows = range(row - ring, row + ring + 1) if abs(across - column) == ring else (row - ring, row + ring)
                for down in rows:
                    for pu, pv, point in self.bins.get((across, down), ()):
                        span = max(abs(pu - u), abs(pv - v))
                        if span < best:
                            best, name = span, point
            if best <= ring * self.step:
                break
        return best, name


def report_left(layout, settings, clusters, used):
    cells = covered_cells(layout)
    lines, worst = [], None
    total = taken = 0
    for kind, master, number in settings["mix"]:
        instances = [members[f"{kind}_{index}"] for members in clusters.values() for index in range(number)
                     if f"{kind}_{index}" in members]
        left = [(instance, layout.centre(instance)) for instance in instances if instance not in used]
        left = [(instance, point) for instance, point in left if point is not None]
        total += len(instances)
        taken += len(instances) - len(left)
        if not left:
            lines.append(f"NOTE spare_check/left/{kind} {len(instances)} cells, none left")
            continue
        if not cells:
            continue
        search = Nearest(left)
        span, spare, cell = max((search.find(*point) + (name,) for _, name, point in cells), key=lambda entry: entry[0])
        lines.append(f"NOTE spare_check/left/{kind} {len(instances)} cells, {len(instances) - len(left)} used, "
                     f"{len(left)} left, worst {span:.1f} um ({plain(cell)} -> {spare})")
        if worst is None or span > worst[0]:
            worst = (span, kind)
    whole = sum(1 for members in clusters.values() if not any(instance in used for instance in members.values()))
    reach = f", every covered cell within {worst[0]:.1f} um of a left cell of each kind (worst {worst[1]})" if worst else ""
    return [f"NOTE spare_check/left {count(taken)} of {count(total)} spare cells used, {count(total - taken)} left, "
            f"{whole} of {len(clusters)} clusters untouched{reach}"] + lines


# AREA
def is_standard_cell(lef, master):
    return lef["class"][:1] == ["CORE"] and not set(lef["class"][1:]) & {"SPACER", "ANTENNACELL"} \
        and not master.startswith(("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antenna"))


def check_area(layout, limit):
    spares = base = 0.0
    spare_cells = 0
    for name, (master, point, _) in layout.components.items():
        lef = layout.lef(name)
        area = lef["size"][0] * lef["size"][1]
        if CLUSTER_CELL.match(name) or name in (CLOCK_GATE, CLOCK_TIE):
            spares += area
            spare_cells += 1
        if point is not None and is_standard_cell(lef, master):
            base += area
    if not spare_cells or not base:
        return item("FAIL", "area", f"nothing to judge: {spare_cells} spare cells, {base:,.0f} um2 of standard cells")
    share = 100 * spares / base
    text = (f"{spares:,.0f} um2 in {count(spare_cells)} spare cells (the clusters, {CLOCK_GATE} and {CLOCK_TIE}), "
            f"{share:.2f}% of {base:,.0f} um2 of standard cells "
            f"(every placed core cell but fill, decap and antenna cells, the spares included), limit {limit:g}%")
    return item("FAIL" if share > limit else "PASS", "area", text)


# REVISION BITS
def gap(first, second):
    return min(math.hypot(max(0.0, b[0] - a[2], a[0] - b[2]), max(0.0, b[1] - a[3], a[1] - b[3]))
               for a in first for b in second)


def route_shapes(layout, text):
    units = layout.units
    statements = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", text)
    for statement in statements:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] not in METALS:
            continue
        layer, points, index, via, rect = words[0], [], 1, None, None
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if rect is not None:
                    rect = [float(value) for value in values]
                else:
                    last = points[-1] if points else (0.0, 0.0)
                    x = last[0] if values[0] == "*" else float(values[0])
                    y = last[1] if values[1] == "*" else float(values[1])
                    points.append((x, y))
                index = end + 1
            elif word == "RECT":
                rect = []
                index += 1
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif word in (";", "+", "TAPER", "VIRTUAL") or word.startswith("+"):
                break
            else:
                via = word
                index += 1
        if not points:
            continue
        if len(points) > 1:
            xs, ys = [point[0] for point in points], [point[1] for point in points]
            yield layer, (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
        if rect:
            x, y = points[0]
            yield layer, ((x + rect[0]) / units, (y + rect[1]) / units, (x + rect[2]) / units, (y + rect[3]) / units)
        if via:
            x, y = points[-1]
            for name in via_layers(layout, via, layer):
                yield name, (x / units, y / units, x / units, y / units)


def via_layers(layout, via, layer):
    if via in layout.vias:
        return layout.vias[via]
    if re.match(r"^(?:Top)?Via\d", via, re.I) and layer in METALS:
        below = METALS.index(layer)
        cut = CUTS[below] if below < len(CUTS) else via
        return [layer, cut, METALS[min(below + 1, len(METALS) - 1)]]
    return [layer, via]


def check_revision(layout, patch=()):
    listed = {(name, pin): net for kind, name, pin, net in patch if kind == "revision"}
    names = {name for _, driver_name, _ in REVISION_BITS for name in (driver_name, driver_name + "_alt")}
    lines, failed, values = [], [], {"ID": 0, "IDCODE": 0}
    strays = [f"{name} {pin} is no revision cell's" for name, pin in listed if name not in names]
    for bit, driver_name, master in REVISION_BITS:
        problems, details = [], []
        driver = layout.by_plain.get(driver_name)
        partner = layout.by_plain.get(driver_name + "_alt")
        if driver is None:
            problems.append("no driver")
        elif layout.master(driver) != master:
            problems.append(f"driver is {layout.master(driver)}, not {master}")
        if partner is None:
            problems.append(f"no partner {driver_name}_alt")
        elif layout.master(partner) != OTHER_TIE.get(master):
            problems.append(f"partner is {layout.master(partner)}, not {OTHER_TIE.get(master)}")

        # The patch hands a bit to the partner by naming a net for the partner's output.
        net = None
        if not problems:
            cells = {driver_name: driver, driver_name + "_alt": partner}
            outputs = {name: layout.pins(cell, "OUTPUT")[0] for name, cell in cells.items()}
            for (name, pin), wanted in listed.items():
                if name not in cells:
                    continue
                found = layout.net_of.get((cells[name], pin))
                if pin != outputs[name]:
                    problems.append(f"{name} has no output {pin}")
                elif wanted == "-" and found is not None and len(layout.nets[found]) > 1:
                    problems.append(f"{name} {pin} on {plain(found)}, not open")
                elif wanted != "-" and (found is None or plain(found) != wanted):
                    problems.append(f"{name} {pin} on {plain(found) if found else 'no net'}, not {wanted}")
            moved = listed.get((driver_name + "_alt", outputs[driver_name + "_alt"]), "-") != "-"
            (source, source_role), (idle, idle_role) = ((partner, "partner"), (driver, "driver")) if moved \
                else ((driver, "driver"), (partner, "partner"))
            net = layout.net_of.get((source, layout.pins(source, "OUTPUT")[0]))
            if net is None:
                problems.append(f"{source_role} output unconnected")
            else:
                drivers = layout.drivers(net)
                others = {instance for instance, _ in layout.nets[net] if instance not in (source, "PIN")}
                if len(drivers) != 1:
                    problems.append(f"net {net} has {len(drivers)} drivers")
                if not others:
                    problems.append(f"net {net} loads no other cell")
                details.append(f"net {net} loads {len(others)} other cell{'' if len(others) == 1 else 's'}")
            idle_net = layout.net_of.get((idle, layout.pins(idle, "OUTPUT")[0]))
            idle_loads = 0 if idle_net is None else len(layout.nets[idle_net]) - 1
            if idle_loads:
                problems.append(f"{idle_role} output loads {idle_loads} pins on {idle_net}")
            if moved:
                details.insert(0, f"driven by its partner {layout.master(partner)}")

            # The value is read from the cell whose output has loads in the layout.
            reading = idle if idle_loads and (net is None or len(layout.nets[net]) < 2) else source
            register, index = re.match(r"^(\w+)\[(\d+)\]$", bit).groups()
            offset = int(index) - (28 if register == "IDCODE" else 0)
            values[register] |= (layout.master(reading) == "sg13g2_tiehi") << offset
        if not problems:
            driver_box, partner_box = layout.box(driver), layout.box(partner)
            if driver_box is None or partner_box is None:
                problems.append("not placed")
            else:
                height = driver_box[3] - driver_box[1]
                step = partner_box[1] - driver_box[1]
                if abs(partner_box[0] - driver_box[0]) > 1e-3:
                    problems.append(f"partner at x {partner_box[0]:.2f}, driver at {driver_box[0]:.2f}")
                if abs(abs(step) - height) > 1e-3:
                    problems.append(f"partner {step:+.2f} um from the driver's row, not one row")
                details.insert(0, f"partner one row {'above' if step > 0 else 'below'} at x {driver_box[0]:.2f}")
                pins = (layout.pin_shapes(driver, layout.pins(driver, "OUTPUT")[0]),
                        layout.pin_shapes(partner, layout.pins(partner, "OUTPUT")[0]))
                details.append(f"output pins {gap(*pins):.2f} um apart")
                area = (min(driver_box[0], partner_box[0]) - PAIR_MARGIN, min(driver_box[1], partner_box[1]) - PAIR_MARGIN,
                        max(driver_box[2], partner_box[2]) + PAIR_MARGIN, max(driver_box[3], partner_box[3]) + PAIR_MARGIN)
                layers = set()
                if net in layout.routes:
                    for layer, (x1, y1, x2, y2) in route_shapes(layout, layout.routes[net]):
                        if x1 <= area[2] and area[0] <= x2 and y1 <= area[3] and area[1] <= y2:
                            layers.add(layer)
                if not layers:
                    problems.append(f"no routed wiring of {net} within {PAIR_MARGIN:g} um of the pair")
                stack = [name for pair in zip(METALS, CUTS + [None]) for name in pair if name]
                ordered = sorted(layers, key=lambda name: (stack.index(name) if name in stack else len(stack), name))
                details.append(f"wiring near the pair on {' '.join(ordered) or 'no layer'}")
        text = ", ".join(details)
        lines.append(f"NOTE spare_check/revision/{bit} {driver_name} {master}" + (f", {text}" if text else "")
                     + "".join(f"; {problem}" for problem in problems))
        if problems:
            failed.append(f"{bit} ({problems[0]})")
    text = (f"{len(REVISION_BITS) - len(failed)} of {len(REVISION_BITS)} bits in order, ID[7:0] 0x{values['ID']:02X} and "
            f"IDCODE[31:28] 0x{values['IDCODE']:X}" + (f", {len(listed)} revision pins of the patch" if listed else ""))
    failed = strays + failed
    return [item("FAIL" if failed else "PASS", "revision", text, failed, shown=12)] + lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="standard-cell and SRAM LEF")
    parser.add_argument("--settings", required=True, help="flow settings with the spare mix")
    parser.add_argument("--limit", type=float, default=150.0, help="largest distance from a covered cell to a cluster, um")
    parser.add_argument("--area-limit", type=float, default=2.0, help="largest share of standard-cell area, %%")
    parser.add_argument("--clusters", help="one row per cluster: complete, cells nearest, cells it alone covers, cells used")
    parser.add_argument("--pins", help="one row per spare input and output pin")
    parser.add_argument("--patch", help="a metal revision's patch, whose spare pins are judged against it")
    parser.add_argument("--revision", help="ID[7:0] and IDCODE[31:28] of the base layers' ties, as ID=0x01,IDCODE=0x2 "
                        "(default: release 1.3's, 0x00 and 0x1)")
    args = parser.parse_args()
    global REVISION_BITS
    if args.revision:
        fields = dict(part.split("=", 1) for part in args.revision.split(","))
        if set(fields) != {"ID", "IDCODE"}:
            parser.error(f"--revision needs ID and IDCODE, not {args.revision}")
        REVISION_BITS = revision_bits(int(fields["ID"], 0), int(fields["IDCODE"], 0))

    # INPUTS
    items, rows, table, patch = [], [], [], []
    try:
        settings = read_settings(args.settings)
        macros = read_lefs(args.lef)
        if args.patch:
            patch = read_patch(args.patch)
        keep = frozenset(name for _, driver, _ in REVISION_BITS for name in (driver, driver + "_alt"))
        layout = Layout(read_def(args.def_file, keep), macros)
    except (OSError, ValueError, IndexError, KeyError, Unreadable) as error:
        print(f"FAIL spare_check cannot read its inputs: {error}")
        print("spare_check: FAIL (1 items)")
        sys.exit(1)

    # ITEMS
    try:
        clusters = gather(layout)
        moved = {(layout.by_plain.get(name, name), pin) for kind, name, pin, _ in patch if kind == "spare"}
        used = {instance for instance, _ in moved}
        line, complete = check_clusters(layout, settings, clusters)
        items.append(line)
        items.append(check_ties(layout, settings, clusters, rows, moved))
        items.append(check_outputs(layout, settings, clusters, rows, moved))
        if args.patch:
            items.append(check_patch(layout, settings, clusters, patch, args.patch, rows))
        items += check_coverage(layout, settings, clusters, complete, args.limit, table, used)
        items += report_left(layout, settings, clusters, used)
        items.append(check_area(layout, args.area_limit))
        items += check_revision(layout, patch)
    except (ValueError, IndexError, KeyError, Unreadable) as error:
        items.append(f"FAIL spare_check cannot judge the layout: {error}")

    # REPORT
    if args.clusters:
        with open(args.clusters, "w") as stream:
            stream.write("cluster\tcomplete\tnearest\talone\tused\n")
            stream.writelines("\t".join(map(str, row)) + "\n" for row in table)
    if args.pins:
        with open(args.pins, "w") as stream:
            stream.write("cluster\tinstance\trole\tmaster\tpin\tdirection\tnet\tstatus\n")
            stream.writelines("\t".join(row) + "\n" for row in rows)
    print("\n".join(items))
    failures = sum(line.startswith("FAIL ") for line in items)
    print(f"spare_check: FAIL ({failures} items)" if failures else "spare_check: PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
