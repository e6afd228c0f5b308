#!/usr/bin/env python3
# Usage: load_check.py LIMITS SIGNOFF_RUN OTHER_RUN
import json
import sys
import tomllib
from pathlib import Path


def figures(run, names, failures):
    """The named figures of a sign-off run, or None where one is missing."""
    path = Path(run) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        failures.append(f"load/{Path(run).name} cannot read {path}: {error}")
        return None
    found = report.get("figures", {})
    missing = [name for name in names if not isinstance(found.get(name), (int, float))]
    if missing:
        failures.append(f"load/{Path(run).name} {path} has no {', '.join(missing)}")
        return None
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: load_check.py LIMITS SIGNOFF_RUN OTHER_RUN")
    limits_path, signoff_run, other_run = sys.argv[1:]
    failures = []

    try:
        limit = tomllib.loads(Path(limits_path).read_text())["limits"]["ir_drop_pct"]
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"ir_limit cannot read ir_drop_pct from {limits_path}: {error}")
        limit = None

    # SIGN-OFF LOAD
    main_load = figures(signoff_run, ["power_mw"], failures)
    other = figures(other_run, ["power_mw", "ir_drop_pct"], failures)
    if main_load and other:
        line = (f"signoff_load {Path(signoff_run).name} {main_load['power_mw']:.3f} mW, "
                f"{Path(other_run).name} {other['power_mw']:.3f} mW")
        if main_load["power_mw"] >= other["power_mw"]:
            print("PASS " + line)
        else:
            failures.append(line + f": the sign-off configuration must take the {Path(other_run).name} load")

    # OTHER LOAD
    if other and limit is not None:
        line = f"ir/{Path(other_run).name} {other['ir_drop_pct']:.3f} % (at most {limit:g} %)"
        if other["ir_drop_pct"] <= limit:
            print("PASS " + line)
        else:
            failures.append(line)

    for failure in failures:
        print("FAIL " + failure)
    print(f"load check: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


main()
