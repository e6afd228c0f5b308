#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import time
from pathlib import Path

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp(q)?_\d+$")
LOCKUP = re.compile(r"sg13g2_dllrq_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_(s)?lgcp_\d+$")
RESET_SYNC = re.compile(r"^u_apb\.u_prst\.")
SPARE_FLOP = re.compile(r"^spare_c(\d{3})_sdfrbpq_\d+$")


# NETLIST
def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_models(paths):
    """Output pins of every cell and macro model."""
    outputs = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            pins = set()
            for decl in re.finditer(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", match.group(2), re.M):
                pins.update(part.strip() for part in decl.group(1).split(","))
            outputs[match.group(1)] = pins
    if not outputs:
        raise SystemExit("no cell models read")
    return outputs


class Netlist:
    def __init__(self, path, models):
        self.path = Path(path)
        self.cells = {}        # instance -> (master, {pin: [nets]})
        self.driver = {}       # net -> (instance, pin), ("assign", source net) or ("port", net)
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        text = self.path.read_text()
        body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule\b", text, re.S)
        if not body:
            raise SystemExit(f"{path} holds no module")
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("wire "):
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                self.ports(head, statement)
            elif head == "assign":
                match = re.fullmatch(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(.+)", statement, re.S)
                if not match:
                    raise SystemExit(f"unparsed assign in {path}: {statement[:120]}")
                self.aliases[plain(match.group(1))] = plain(match.group(2))
            else:
                self.instance(statement, models)
        for net, source in self.aliases.items():
            self.driver[net] = ("assign", source)
        for port in self.inputs:
            self.driver[port] = ("port", port)

    def ports(self, kind, statement):
        match = re.fullmatch(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
        if not match:
            raise SystemExit(f"unparsed port declaration: {statement[:120]}")
        names = [plain(name) for name in match.group(4).split(",")]
        target = self.inputs if kind == "input" else self.outputs
        for name in names:
            if match.group(2) is None:
                target.add(name)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add(f"{name}[{bit}]")

    def instance(self, statement, models):
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not match or match.group(1) not in models:
            raise SystemExit(f"unparsed statement in {self.path}: {statement[:120]}")
        master, name = match.group(1), plain(match.group(2))
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            expr = pin.group(2).strip()
            nets = [plain(part) for part in expr.strip("{}").split(",")] if expr else []
            pins[pin.group(1)] = nets
            if pin.group(1) in models[master]:
                for net in nets:
                    self.driver[net] = (name, pin.group(1))
        self.cells[name] = (master, pins)

    def net(self, name, pin):
        nets = self.cells[name][1].get(pin)
        return nets[0] if nets and len(nets) == 1 else None

    def clock_root(self, net):
        """Port or clock gate that a clock pin hangs from, through buffers and inverters."""
        for _ in range(200):
            source = self.driver.get(net)
            if source is None:
                return f"undriven:{net}"
            if source[0] == "port":
                return net
            if source[0] == "assign":
                net = source[1]
                continue
            master = self.cells[source[0]][0]
            if CLOCK_GATE.match(master):
                return source[0]
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.net(source[0], "A")
                continue
            return f"{master}:{source[0]}"
        return f"loop:{net}"

    def clock_domain(self, root):
        """The port that a root finally comes from."""
        while root in self.cells:
            root = self.clock_root(self.net(root, "CLK"))
        return root


# TRACE
def trace_chain(netlist, chain):
    """Walk back from scan_out[k] to scan_in[k]; the list comes out in shift order."""
    elements = []
    inversions = 0
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        if net in seen:
            return None, f"loop at net {net}"
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            return None, f"net {net} has no driver"
        if source[0] == "port":
            if net != f"scan_in[{chain}]":
                return None, f"reaches port {net}, not scan_in[{chain}]"
            break
        if source[0] == "assign":
            net = source[1]
            continue
        name, pin = source
        master = netlist.cells[name][0]
        if SCAN_FLOP.match(master) and pin in ("Q", "Q_N"):
            inversions += pin == "Q_N"
            elements.append(("flop", name))
            net = netlist.net(name, "SCD")
        elif LOCKUP.match(master) and pin == "Q":
            elements.append(("lockup", name))
            net = netlist.net(name, "D")
        elif BUFFER.match(master):
            net = netlist.net(name, "A")
        elif INVERTER.match(master):
            inversions += 1
            net = netlist.net(name, "A")
        else:
            return None, f"driven by {master} {name} pin {pin}, which is no scan element"
        if net is None:
            return None, f"{master} {name} has no scan input net"
    elements.reverse()
    return {"elements": elements, "inversions": inversions % 2}, None


def flow_report(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise SystemExit(f"{path} line {number} unparsed: {line}")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].replace("\\", ""), fields[3]))
    return {chain: [name for _, name, _ in sorted(rows)] for chain, rows in chains.items()}


def patch_flops(path):
    """Spare flops that a metal revision's patch uses."""
    flops, lines = set(), 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("spare", "base", "revision"):
            raise SystemExit(f"{path} line {number} unparsed: {line[:80]}")
        lines += 1
        if fields[0] == "spare" and SPARE_FLOP.match(fields[1]):
            flops.add(fields[1])
    if not lines:
        raise SystemExit(f"{path} holds no patch line")
    return flops


def file_stamp(path):
    path = Path(path)
    digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12]
    date = time.strftime("%Y-%m-%d %H:%M", time.localtime(path.stat().st_mtime))
    return f"{path} ({date}, sha256 {digest})"


def command_trace(args):
    started = time.time()
    netlist = Netlist(args.netlist, read_models(args.models))
    report = flow_report(args.chains)
    chains = sorted(int(re.search(r"\[(\d+)\]", port).group(1)) for port in netlist.outputs if port.startswith("scan_out["))
    origin = args.origin or [None, None]
    lines = [f"INFO netlist {file_stamp(args.netlist)}" + (f", copied from {origin[0]}" if origin[0] else ""),
             f"INFO flow report {file_stamp(args.chains)}" + (f", copied from {origin[1]}" if origin[1] else ""),
             f"INFO {len(netlist.cells)} cells read in {time.time() - started:.1f} s"]
    if not chains:
        lines.append("FAIL scan_ports the netlist has no scan_out port")
    chained = {}
    result = {"chains": {}}
    for chain in chains:
        item = f"chain{chain}"
        traced, problem = trace_chain(netlist, chain)
        if problem:
            lines.append(f"FAIL {item} trace: {problem}")
            fallback = len(report.get(chain, []))
            result["chains"][chain] = {"length": fallback, "inversions": 0, "traced": False, "lockups": []}
            continue
        flops = [name for kind, name in traced["elements"] if kind == "flop"]
        for name in flops:
            chained[name] = chain
        roots = [netlist.clock_root(netlist.net(name, "CLK")) for name in flops]
        domains = [netlist.clock_domain(root) for root in roots]
        lockups = []
        for index, (kind, name) in enumerate(traced["elements"]):
            if kind != "lockup":
                continue
            before = sum(1 for element in traced["elements"][:index] if element[0] == "flop")
            lockups.append({"name": name, "after": before, "d": netlist.net(name, "D"), "q": netlist.net(name, "Q"),
                            "gate_n": netlist.net(name, "GATE_N"),
                            "from_root": roots[before - 1] if before else None,
                            "to_root": roots[before] if before < len(roots) else None})
        ends = f"{domains[0] if domains else '-'} .. {domains[-1] if domains else '-'}"
        crossings = sum(1 for left, right in zip(roots, roots[1:]) if left != right)
        unguarded = sum(1 for index, (left, right) in enumerate(zip(roots, roots[1:]), 1)
                        if left != right and not any(lock["after"] == index for lock in lockups))
        result["chains"][chain] = {"length": len(flops), "inversions": traced["inversions"], "traced": True,
                                   "lockups": lockups, "ends": ends}
        listed = report.get(chain)
        if listed is None:
            agreement = "absent from the flow report"
        elif listed == flops:
            agreement = f"flow report {len(listed)}, same order"
        else:
            first = next((index for index, (left, right) in enumerate(zip(listed, flops)) if left != right),
                         min(len(listed), len(flops)))
            agreement = f"flow report {len(listed)}, differs from position {first}"
        spread = ", ".join(f"{domain} {domains.count(domain)}" for domain in sorted(set(domains)))
        verdict = "PASS" if listed == flops and not unguarded and flops else "FAIL"
        lines.append(f"{verdict} {item} traced {len(flops)} flops, {len(lockups)} lockups, "
                     f"{crossings} root changes ({unguarded} without lockup), inversions {traced['inversions']}; "
                     f"{agreement}; clocks {spread}; ends {ends}")
    stray = [f"chain{chain} {entry['ends']}" for chain, entry in sorted(result["chains"].items())
             if entry.get("ends") and entry["ends"] != "clk_smp .. clk_smp"]
    if stray:
        lines.append(f"FAIL chain_ends not on clk_smp flops at both ends: {', '.join(stray)}")
    else:
        lines.append("PASS chain_ends every chain begins and ends on a clk_smp flop")

    # Scan flops on no chain must be spare flops whose scan input and enable stay on a tie net of
    # their cluster. The patch's flops are counted apart.
    used = patch_flops(args.patch) if args.patch else set()
    spare, taken, strays = 0, 0, []
    strays += [f"{name} is not in the netlist" for name in sorted(used - set(netlist.cells))]
    strays += [f"{name} on chain{chained[name]}" for name in sorted(used & set(chained))]
    for name, (master, _) in sorted(netlist.cells.items()):
        if not SCAN_FLOP.match(master) or name in chained:
            continue
        found = SPARE_FLOP.match(name)
        nets = {pin: netlist.net(name, pin) or "no net" for pin in ("SCD", "SCE")}
        if not found or not all(re.fullmatch(rf"spare_c{found.group(1)}_low_\d+", net) for net in nets.values()):
            strays.append(f"{name} (SCD on {nets['SCD']}, SCE on {nets['SCE']})")
        elif name in used:
            taken += 1
        else:
            spare += 1
    text = f"{spare} spare flops" + (f" and {taken} used spare flops" if args.patch else "") + \
        " off the chains, each with SCD and SCE on a tie net of its cluster"
    if strays:
        more = f" and {len(strays) - 4} more" if len(strays) > 4 else ""
        lines.append(f"FAIL off_chain {', '.join(strays[:4])}{more}; {text}")
    else:
        lines.append(f"PASS off_chain {text}")
    tap = [name for name in chained if name.startswith("u_tap.")]
    if tap:
        lines.append(f"FAIL tap_unscanned {len(tap)} TAP flops in chains, first {tap[0]}")
    else:
        lines.append("PASS tap_unscanned no TAP flop in a chain")
    unscanned = [name for name in netlist.cells if RESET_SYNC.match(name) and name in chained]
    if unscanned:
        lines.append(f"FAIL reset_sync_unscanned {', '.join(f'{name} in chain{chained[name]}' for name in unscanned)}")
    else:
        lines.append("PASS reset_sync_unscanned no u_apb.u_prst flop in a chain")
    cleared = {}
    for name, chain in chained.items():
        net = netlist.net(name, "RESET_B")
        for _ in range(50):
            source = netlist.driver.get(net)
            if source is None or source[0] == "port":
                break
            if source[0] == "assign":
                net = source[1]
                continue
            master = netlist.cells[source[0]][0]
            if source[0] in chained:
                cleared.setdefault(source[0], []).append(name)
                break
            if not (BUFFER.match(master) or INVERTER.match(master)):
                break
            net = netlist.net(source[0], "A")
    if cleared:
        text = "; ".join(f"{source} clears {len(names)} chained flops in "
                         + ", ".join(f"chain{chain}" for chain in sorted({chained[name] for name in names}))
                         for source, names in sorted(cleared.items()))
        lines.append(f"FAIL chain_reset_sources {text}")
    else:
        lines.append("PASS chain_reset_sources no chained flop drives the asynchronous reset of another")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.txt").write_text("".join(f"{chain} {entry['length']} {entry['inversions']}\n"
                                             for chain, entry in sorted(result["chains"].items())))
    (out / "trace.json").write_text(json.dumps(result, indent=1))
    (out / "trace.txt").write_text("\n".join(lines) + "\n")
    return 0


# BROKEN CHAIN
def command_break(args):
    """Tie the scan input of one flop in the middle of a chain to a constant."""
    report = flow_report(args.chains)
    flops = report.get(args.chain)
    if not flops:
        raise SystemExit(f"chain {args.chain} is not in {args.chains}")
    victim = flops[len(flops) // 2]
    text = Path(args.netlist).read_text()
    head = re.search(r"^ *sg13g2_sdfrbpq?_\d+ \\?" + re.escape(victim) + r" *\(", text, re.M)
    if not head:
        raise SystemExit(f"{victim} not found in {args.netlist}")
    end = text.index(";", head.end())
    cell = text[head.start():end]
    broken, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", cell)
    if count != 1:
        raise SystemExit(f"{victim} has {count} SCD pins")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:head.start()] + broken + text[end:])
    print(f"scan input of {victim} (chain {args.chain}, position {len(flops) // 2}) tied to 0 in {args.out}")
    return 0


# JUDGEMENT
def vcd_changes(path, wanted):
    """Values of the named top-level nets, as (time, value) lists from the start of the dump."""
    codes = {}
    changes = {name: [] for name in wanted}
    now = 0
    scope = []
    with open(path) as vcd:
        for line in vcd:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$dumpoff":
                break
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var" and len(scope) == 2:
                width = int(fields[2])
                name = plain(fields[4])
                bus = re.fullmatch(r"\[(\d+):(\d+)\]", fields[5]) if len(fields) > 6 else None
                if width == 1 and not bus:
                    if name in wanted:
                        codes.setdefault(fields[3], []).append((name, 0, 1))
                    continue
                msb, lsb = (int(bus.group(1)), int(bus.group(2))) if bus else (width - 1, 0)
                # A bit of an escaped bus reads "\name [2]" in the netlist, and plain() keeps the space,
                # so that it stays apart from an escaped scalar "\name[2]".
                space = " " if fields[4].startswith("\\") else ""
                for offset in range(width):
                    bit = msb - offset if msb >= lsb else msb + offset
                    if f"{name}{space}[{bit}]" in wanted:
                        codes.setdefault(fields[3], []).append((f"{name}{space}[{bit}]", offset, width))
            elif fields[0].startswith("#"):
                now = int(fields[0][1:])
            elif fields[0][0] in "01xzXZ" and fields[0][1:] in codes:
                for name, _, _ in codes[fields[0][1:]]:
                    record(changes[name], now, fields[0][0].lower())
            elif fields[0][0] in "bB" and len(fields) == 2 and fields[1] in codes:
                for name, offset, width in codes[fields[1]]:
                    value = fields[0][1:].lower()
                    value = value.rjust(width, value[0] if value[0] in "xz" else "0")
                    record(changes[name], now, value[offset])
    return changes


def record(history, now, value):
    if not history or history[-1][1] != value:
        history.append((now, value))


def command_judge(args):
    out = Path(args.out)
    lines = []
    failed = False
    trace_text = out / "trace.txt"
    if not trace_text.is_file():
        raise SystemExit(f"{trace_text} is missing")
    for line in trace_text.read_text().splitlines():
        print(line)
        failed |= line.startswith("FAIL")
    result = json.loads((out / "trace.json").read_text())
    logs = sorted(Path(args.log_dir).glob("*.log"))
    if len(logs) != 1:
        print(f"FAIL shift_run expected one simulation log in {args.log_dir}, found {len(logs)}")
        print("FAIL scan shift")
        return 1
    log = logs[0]
    text = log.read_text(errors="replace")
    if args.time and Path(args.time).is_file():
        lines.append("INFO simulation " + "; ".join(Path(args.time).read_text().strip().splitlines()))
    for chain, entry in sorted(result["chains"].items(), key=lambda item: int(item[0])):
        match = re.search(rf"^SHIFT (PASS|FAIL) chain{chain} (.*)$", text, re.M)
        if not match:
            lines.append(f"FAIL chain{chain} shift: no result in {log}")
        else:
            lines.append(f"{match.group(1)} chain{chain} shift over {entry['length']} flops: {match.group(2)}")
    if not re.search(r"^BENCH PASS", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        lines.append(f"FAIL shift_run the bench did not pass ({log})")

    # Each lockup latch must change only at a falling edge of the clock that launches into it, so
    # it passes a value on half a cycle after launch and adds no cycle of its own.
    lockups = [lock for entry in result["chains"].values() for lock in entry["lockups"]]
    vcd = Path(args.vcd)
    if lockups and not vcd.is_file():
        lines.append(f"FAIL lockup_half_cycle no waveform {vcd}")
    elif lockups:
        wanted = {net for lock in lockups for net in (lock["d"], lock["q"], lock["gate_n"])}
        changes = vcd_changes(vcd, wanted)
        bad = []
        moves = 0
        for lock in lockups:
            q = [(time_ps, value) for time_ps, value in changes[lock["q"]][1:]]
            d = changes[lock["d"]]
            gate = changes[lock["gate_n"]]
            if len(gate) < 4 or len(q) == 0:
                bad.append(f"{lock['name']} (no activity in the window)")
                continue
            falls = {time_ps for time_ps, value in gate if value == "0"}
            for time_ps, value in q:
                moves += 1
                held = [v for t, v in d if t <= time_ps]
                if time_ps not in falls or not held or held[-1] != value:
                    bad.append(f"{lock['name']} at {time_ps}")
                    break
        if bad:
            lines.append(f"FAIL lockup_half_cycle {len(bad)} of {len(lockups)} latches: {', '.join(bad[:4])}")
        else:
            lines.append(f"PASS lockup_half_cycle {len(lockups)} latches, {moves} output changes, every one at a "
                         f"falling clock edge and equal to the value launched at the rising edge before")
    failed |= any(line.startswith("FAIL") for line in lines)
    print("\n".join(lines))
    print("FAIL scan shift" if failed else "PASS scan shift")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", default="build/flow/final/naranjilla_cor.v")
    trace.add_argument("--chains", default="build/flow/place/scan_chains.txt")
    trace.add_argument("--models", nargs="+", required=True)
    trace.add_argument("--origin", nargs=2, metavar=("NETLIST", "CHAINS"))
    trace.add_argument("--patch", help="a metal revision's patch, whose spare flops are counted apart")
    trace.add_argument("--out", default="build/gates/scan")
    broken = commands.add_parser("break")
    broken.add_argument("--netlist", default="build/flow/final/naranjilla_cor.v")
    broken.add_argument("--chains", default="build/flow/place/scan_chains.txt")
    broken.add_argument("--chain", type=int, default=3)
    broken.add_argument("--out", required=True)
    judge = commands.add_parser("judge")
    judge.add_argument("--out", default="build/gates/scan")
    judge.add_argument("--log-dir", required=True)
    judge.add_argument("--vcd", required=True)
    judge.add_argument("--time")
    args = parser.parse_args()

    # A run that cannot finish fails with the reason, like any item
    try:
        for path in [getattr(args, name) for name in ("netlist", "chains", "patch") if getattr(args, name, None)]:
            if not os.path.isfile(path):
                raise SystemExit(f"{path} is missing")
        return {"trace": command_trace, "break": command_break, "judge": command_judge}[args.command](args)
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(f"FAIL scan_{args.command} {stop.code}")
            print("FAIL scan shift")
            return 1
        raise


if __name__ == "__main__":
    sys.exit(main())
