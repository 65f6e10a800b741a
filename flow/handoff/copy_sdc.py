#!/usr/bin/env python3
# ============================================================================
# copy_sdc.py : mode constraints with every file they source
# ============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

SOURCE_COMMAND = re.compile(r"(?:^|[;{\[])\s*source\s")
SOURCE_LINE    = re.compile(r"^\s*source\s+(\S+)\s*$")


def fail(message):
    print(f"copy_sdc.py: {message}", file=sys.stderr)
    sys.exit(1)


def sourced_files(sdc):
    found = []
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        if line.lstrip().startswith("#") or not SOURCE_COMMAND.search(line):
            continue
        match = SOURCE_LINE.match(line)
        if not match or re.search(r"[$\[\]{}\"]", match.group(1)):
            fail(f"{sdc}:{number}: cannot follow '{line.strip()}'")
        path = Path(match.group(1))
        if not path.is_file():
            fail(f"{sdc}:{number}: sources {path}, which does not exist")
        found.append(path)
    return found


def copy_path(out, path):
    # Repository paths keep their place; an absolute path goes below the
    # folder without its leading slash.
    return out / (path.relative_to("/") if path.is_absolute() else path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--entries", type=Path, required=True)
    parser.add_argument("sdc", nargs="+", type=Path)
    args = parser.parse_args()

    # Sources, followed to the end
    sources = {}
    pending = list(args.sdc)
    while pending:
        sdc = pending.pop(0)
        if sdc in sources:
            continue
        if not sdc.is_file():
            fail(f"missing {sdc}")
        sources[sdc] = sourced_files(sdc)
        pending.extend(sources[sdc])

    sourced_by = {}
    for sdc, children in sources.items():
        for child in children:
            sourced_by.setdefault(child, []).append(sdc)

    # Copies and their entries
    if args.out.exists():
        shutil.rmtree(args.out)
    lines = []
    for sdc in sources:
        target = copy_path(args.out, sdc)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(sdc, target)

        notes = []
        if sdc in args.sdc:
            notes.append(f"{sdc.parent.name} {sdc.stem} mode")
        if sources[sdc]:
            notes.append("sources " + ", ".join(map(str, sources[sdc])))
        if sdc in sourced_by:
            notes.append("sourced by " + ", ".join(map(str, sourced_by[sdc])))
        if sdc.is_absolute():
            notes.append(f"sourced by its absolute path: the reader puts this copy at {sdc}")
        elif sources[sdc]:
            notes.append(f"read with {args.out.relative_to(args.root)} as the working folder, "
                         "where its sources on repository paths resolve")
        lines.append(f"{target.relative_to(args.root)} | {sdc} | {'; '.join(notes)}")

    args.entries.parent.mkdir(parents=True, exist_ok=True)
    args.entries.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
