#!/usr/bin/env python3
"""Table of the timing summaries of scripts/timing_summary.tcl.

Each argument is one summary, named timing_LEVEL_MODE_CORNER.rpt. A file
that is missing, or lacks one of the figures, stops the table with an
error, since a summary that cannot be read gives no figure.
"""

import re
import sys
from pathlib import Path

FIELDS = ("setup_wns_ps", "setup_tns_ps", "setup_missing_endpoints",
          "hold_wns_ps", "hold_tns_ps", "hold_missing_endpoints")
NAME = re.compile(r"timing_(slice|top)_(func|shift|capture|scan_enable)_(SS|TT|FF)\.rpt$")


def read_summary(path):
    match = NAME.search(path.name)
    if not match:
        raise ValueError(f"{path}: not a summary name")
    figures = {}
    for line in path.read_text().splitlines():
        if line.startswith("## "):
            break
        if not line or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        figures[key] = value.strip()
    missing = [field for field in FIELDS if field not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    for field in FIELDS:
        if figures[field] != "none":
            try:
                float(figures[field])
            except ValueError:
                raise ValueError(f"{path}: {field} reads '{figures[field]}'") from None
    return match.groups(), figures


def main(argv):
    if not argv:
        print("usage: timing_table.py SUMMARY...", file=sys.stderr)
        return 2
    rows = []
    for name in argv:
        path = Path(name)
        if not path.is_file():
            print(f"timing_table.py: missing summary {path}", file=sys.stderr)
            return 1
        try:
            rows.append(read_summary(path))
        except ValueError as error:
            print(f"timing_table.py: {error}", file=sys.stderr)
            return 1
    print("# Setup and hold per level, mode and corner, in ps (scripts/timing_table.py).")
    print("# Figures from the flow's timer on the final databases; the verdicts are sign-off's.")
    header = ("level", "mode", "corner", "setup_wns", "setup_tns", "setup_miss",
              "hold_wns", "hold_tns", "hold_miss")
    print("%-6s %-11s %-6s %10s %10s %10s %10s %10s %10s" % header)
    for (level, mode, corner), figures in rows:
        print("%-6s %-11s %-6s %10s %10s %10s %10s %10s %10s" % (
            level, mode, corner, *(figures[field] for field in FIELDS)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
