#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import BUFFER, INVERTER, LOCKUP, Netlist, file_stamp, read_models, vcd_changes  # noqa: E402

CONTROL_OUTPUTS = ["ret_valid", "apb_pready", "apb_pslverr", "apb_irq", "tap_tdo"]
DATA_CHECKS = ["apb_prdata", "ret_data"]
FLOP = re.compile(r"sg13g2_s?dfr\w*_\d+$")
SRAM = re.compile(r"RM_IHPSG13_")


# UNCLEARED REGISTER
def output_register(netlist, port):
    """The flop behind an output port, through buffers and assignments."""
    net = port
    for _ in range(50):
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            return None, net
        if source[0] == "assign":
            net = source[1]
            continue
        master = netlist.cells[source[0]][0]
        if FLOP.match(master) and source[1] == "Q":
            return source[0], net
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return None, f"{master} {source[0]}"
        net = netlist.net(source[0], "A")
    return None, net


def command_mutate(args):
    netlist = Netlist(args.netlist, read_models(args.models))
    flop, last = output_register(netlist, args.output)
    if flop is None:
        raise SystemExit(f"{args.output} is not driven by a flop through buffers (stops at {last})")
    q = netlist.net(flop, "Q")
    text = Path(args.netlist).read_text()
    head = re.search(r"^ *\S+ \\?" + re.escape(flop) + r" *\(", text, re.M)
    if not head:
        raise SystemExit(f"{flop} not found in {args.netlist}")
    end = text.index(";", head.end())
    cell = text[head.start():end]
    escaped = q if re.fullmatch(r"\w+(\[\d+\])?", q) else f"\\{q} "
    cell, data = re.subn(r"\.D\([^()]*\)", lambda _: f".D({escaped})", cell)
    cell, reset = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", cell)
    if data != 1 or reset != 1:
        raise SystemExit(f"{flop} has {data} D pins and {reset} RESET_B pins")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:head.start()] + cell + text[end:])
    print(f"{flop}, which drives {args.output}, now holds its own output and has no reset, in {args.out}")
    return 0


# JUDGEMENT
def command_judge(args):
    lines = [f"INFO netlist {file_stamp(args.netlist)}" + (f", copied from {args.origin}" if args.origin else "")]
    logs = sorted(Path(args.log_dir).glob("*.log"))
    if len(logs) != 1:
        lines.append(f"FAIL reset_run expected one simulation log in {args.log_dir}, found {len(logs)}")
        text = ""
    else:
        text = logs[0].read_text(errors="replace")
    if args.time and Path(args.time).is_file():
        lines.append("INFO simulation " + "; ".join(Path(args.time).read_text().strip().splitlines()))
    for name in CONTROL_OUTPUTS + DATA_CHECKS:
        match = re.search(rf"^XCHECK (PASS|FAIL) {name} (.*)$", text, re.M)
        lines.append(f"{match.group(1)} {name} {match.group(2)}" if match else f"FAIL {name} no result in the log")
    for match in re.finditer(r"^XCHECK (PASS|FAIL) (read_\w+) (.*)$", text, re.M):
        lines.append(f"{match.group(1)} {match.group(2)} {match.group(3)}")
    if "read_IDCODE" not in text or "read_ID " not in text:
        lines.append("FAIL reset_reads the register reads are missing from the log")
    for match in re.finditer(r"^XCHECK INFO (.*)$", text, re.M):
        lines.append(f"INFO {match.group(1)}")
    if not re.search(r"^BENCH PASS", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        lines.append(f"FAIL reset_run the bench did not pass ({logs[0] if len(logs) == 1 else args.log_dir})")

    # Unknown state after reset, for information only
    netlist = Netlist(args.netlist, read_models(args.models))
    groups = {}
    for name, (master, pins) in netlist.cells.items():
        if FLOP.match(master):
            kind = "scan flops" if "SCE" in pins else "flops"
            outputs = ["Q"]
        elif LOCKUP.match(master):
            kind, outputs = "latches", ["Q"]
        elif SRAM.match(master):
            kind, outputs = "SRAM outputs", [pin for pin in pins if "DOUT" in pin]
        else:
            continue
        for pin in outputs:
            for net in pins.get(pin, []):
                groups[net] = (kind, name)
    vcd = Path(args.vcd)
    if not vcd.is_file():
        lines.append(f"FAIL state_dump no dump {vcd}")
    else:
        values = {net: history[0][1] for net, history in vcd_changes(vcd, set(groups)).items() if history}
        missing = len(groups) - len(values)
        if missing:
            lines.append(f"FAIL state_dump {missing} register outputs are not in {vcd}")
        totals = Counter(kind for kind, _ in groups.values())
        unknown = Counter(groups[net][0] for net, value in values.items() if value in "xz")
        units = Counter(groups[net][1].split(".")[0] for net, value in values.items()
                        if value in "xz" and groups[net][0] != "SRAM outputs")
        for kind in sorted(totals):
            lines.append(f"INFO unknown after reset: {unknown[kind]} of {totals[kind]} {kind}")
        if units:
            lines.append("INFO unknown registers by unit: " + ", ".join(f"{unit} {count}" for unit, count in units.most_common()))
        few = sorted(groups[net][1] for net, value in values.items() if value in "xz" and groups[net][0] != "SRAM outputs"
                     and units[groups[net][1].split(".")[0]] <= 16 and not groups[net][1].startswith("scan_lockup"))
        if few:
            lines.append("INFO unknown registers of the small units: " + ", ".join(few))
    failed = any(line.startswith("FAIL") for line in lines)
    print("\n".join(lines))
    print("FAIL reset from X" if failed else "PASS reset from X")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    mutate = commands.add_parser("mutate")
    mutate.add_argument("--netlist", default="build/flow/final/naranjilla_cor.v")
    mutate.add_argument("--models", nargs="+", required=True)
    mutate.add_argument("--output", default="ret_valid", choices=CONTROL_OUTPUTS)
    mutate.add_argument("--out", required=True)
    judge = commands.add_parser("judge")
    judge.add_argument("--netlist", default="build/flow/final/naranjilla_cor.v")
    judge.add_argument("--origin")
    judge.add_argument("--models", nargs="+", required=True)
    judge.add_argument("--log-dir", required=True)
    judge.add_argument("--vcd", required=True)
    judge.add_argument("--time")
    args = parser.parse_args()

    # A run that cannot finish fails with the reason, like any item
    try:
        if not Path(args.netlist).is_file():
            raise SystemExit(f"{args.netlist} is missing")
        return {"mutate": command_mutate, "judge": command_judge}[args.command](args)
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(f"FAIL reset_{args.command} {stop.code}")
            print("FAIL reset from X")
            return 1
        raise


if __name__ == "__main__":
    sys.exit(main())
