#!/usr/bin/env python3
# Usage: power_ratio.py FULL_RUN IDLE_RUN BOUND_PCT
import json
import sys
from pathlib import Path


def cell_power(run, failures):
    """Standard-cell power of a sign-off run in mW (total less the SRAMs), or None."""
    path = Path(run) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        failures.append(f"power/{Path(run).name} cannot read {path}: {error}")
        return None
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        failures.append(f"power/{Path(run).name} the power check of {path} is {status or 'missing'}")
        return None
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "macro_power_mw") if not isinstance(figures.get(name), (int, float))]
    if missing:
        failures.append(f"power/{Path(run).name} {path} has no {', '.join(missing)}")
        return None
    cells = figures["power_mw"] - figures["macro_power_mw"]
    print(f"PASS power/{Path(run).name} {cells:.3f} mW standard cells "
          f"({figures['power_mw']:.3f} mW total, {figures['macro_power_mw']:.3f} mW SRAM) from {path}")
    return cells


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: power_ratio.py FULL_RUN IDLE_RUN BOUND_PCT")
    full_run, idle_run, bound = sys.argv[1], sys.argv[2], float(sys.argv[3])
    failures = []
    full = cell_power(full_run, failures)
    idle = cell_power(idle_run, failures)

    if full is not None and idle is not None:
        if full <= 0:
            failures.append(f"idle_ratio full-load standard-cell power is {full:.3f} mW")
        else:
            ratio = 100 * idle / full
            line = f"idle_ratio {ratio:.2f} % of full load (at most {bound:g} %)"
            if ratio <= bound:
                print("PASS " + line)
            else:
                failures.append(line)
    else:
        failures.append("idle_ratio not computed, for want of a figure")

    for failure in failures:
        print("FAIL " + failure)
    print(f"idle power: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


main()
