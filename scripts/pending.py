#!/usr/bin/env python3
"""The project's own rows of signoff/pending, release by release.

Rows whose key holds a ':' are the sign-off command's. Every other row belongs to one of the
project's own checks, and its key names the releases whose builds miss that check:

    CHECK@RELEASES REASON

RELEASES is a comma-separated list (1.3, 1.3.1, 1.4). A row excuses a miss of those releases
only. Where the check counts or measures an item (the flow gate), the reason begins with the
item as the check prints it, then a colon, and the row excuses that figure only:

    flow_overflow@1.3,1.3.1 global route overflow 1: ...

Run as a command, it prints the row of CHECK that covers RELEASE and exits 0, or exits 1 if
there is none; a file with a row it can't read ends it with exit 2.
"""
import argparse
import re
import sys
from pathlib import Path

RELEASES = ("1.3", "1.3.1", "1.4")
KEY = re.compile(r"([a-z0-9_]+)@([0-9.,]+)")


def project_rows(path):
    """(check, releases, reason) of every project row; SystemExit on one that can't be read."""
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" in key:
            continue
        match = KEY.fullmatch(key)
        if not match:
            raise SystemExit(f"pending: {path} line {number}: the key '{key}' names no release (CHECK@RELEASES)")
        releases = match.group(2).split(",")
        unknown = [release for release in releases if release not in RELEASES]
        if unknown:
            raise SystemExit(f"pending: {path} line {number}: unknown release {', '.join(unknown)}")
        if not reason.strip():
            raise SystemExit(f"pending: {path} line {number}: the row gives no reason")
        rows.append((match.group(1), set(releases), reason.strip()))
    return rows


def rows_for(path, release):
    """check -> reasons of the rows that cover one release."""
    if release not in RELEASES:
        raise SystemExit(f"pending: unknown release {release}")
    covered = {}
    for check, releases, reason in project_rows(path):
        if release in releases:
            covered.setdefault(check, []).append(reason)
    return covered


def excuses(reasons, item):
    """The reason among a check's rows that lists exactly this item, or None."""
    for reason in reasons:
        if reason.startswith(item + ":"):
            return reason
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pending", type=Path)
    parser.add_argument("check")
    parser.add_argument("--release", required=True, choices=RELEASES)
    args = parser.parse_args()
    if not args.pending.is_file():
        raise SystemExit(f"pending: {args.pending} is missing")
    reasons = rows_for(args.pending, args.release).get(args.check)
    if not reasons:
        sys.exit(1)
    for reason in reasons:
        print(f"{args.check}@{args.release} {reason}")


if __name__ == "__main__":
    try:
        main()
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code, file=sys.stderr)
            sys.exit(2)
        raise
