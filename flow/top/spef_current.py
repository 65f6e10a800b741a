#!/usr/bin/env python3
"""Drops from a SPEF file the nets whose pins no longer match the database.

An ECO session reads the parasitics that were extracted before its edits.
A net that an edit split, joined or gave a new pin keeps its old RC network
in that file, and the timer then drops the pins that the file does not
know, so the net reads lighter than it is. This script writes a copy of
the SPEF without those nets, so that the session times them on its
placement estimate instead, and lists them.

Usage: spef_current.py SPEF DB_PINS OUT_SPEF OUT_LIST

DB_PINS holds one line a net, the net name and then its pins as INST:PIN
or, for a port, the port name, separated by tabs, with the names as the
database gives them. A net of the database that the SPEF lacks is listed
too. OUT_LIST names each net as DB_PINS does, escapes included, so that
the database finds it by that name. Any line of the SPEF's net sections that this script does not parse
stops it with an error.
"""

import sys


def unescape(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 5:
        sys.exit(__doc__)
    spef_name, pins_name, out_name, list_name = argv[1:]

    db_nets = {}
    db_names = {}
    with open(pins_name) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if not fields[0]:
                sys.exit(f"{pins_name}:{number}: empty net name")
            net = unescape(fields[0])
            db_nets[net] = frozenset(unescape(f) for f in fields[1:] if f)
            db_names[net] = fields[0]

    with open(spef_name) as handle:
        lines = handle.read().split("\n")

    name_map = {}
    index = 0
    while index < len(lines) and not lines[index].startswith("*D_NET"):
        line = lines[index]
        if line.startswith("*") and not line.startswith("*NAME_MAP"):
            parts = line.split(" ", 1)
            if parts[0][1:].isdigit():
                if len(parts) != 2:
                    sys.exit(f"{spef_name}:{index + 1}: unparsed name map line: {line}")
                name_map[parts[0]] = unescape(parts[1])
        index += 1
    head_end = index

    def mapped(token):
        if token.startswith("*"):
            if token not in name_map:
                sys.exit(f"{spef_name}: name {token} is not in the name map")
            return name_map[token]
        return unescape(token)

    def pin_name(token):
        # *123:A for a cell pin, a port name or *123 for a port
        if ":" in token:
            inst, pin = token.rsplit(":", 1)
            return f"{mapped(inst)}:{pin}"
        return mapped(token)

    blocks = []
    while index < len(lines):
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        if not line.startswith("*D_NET "):
            sys.exit(f"{spef_name}:{index + 1}: unparsed line outside a net: {line}")
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{spef_name}:{index + 1}: unparsed net head: {line}")
        net = mapped(fields[1])
        start = index
        pins = set()
        section = None
        index += 1
        while index < len(lines) and lines[index] != "*END":
            text = lines[index]
            if text in ("*CONN", "*CAP", "*RES"):
                section = text
            elif section == "*CONN":
                parts = text.split()
                if len(parts) < 3 or parts[0] not in ("*I", "*P"):
                    sys.exit(f"{spef_name}:{index + 1}: unparsed connection: {text}")
                pins.add(pin_name(parts[1]))
            elif section is None and text.strip():
                sys.exit(f"{spef_name}:{index + 1}: unparsed line in net {net}: {text}")
            index += 1
        if index >= len(lines):
            sys.exit(f"{spef_name}: net {net} has no *END")
        index += 1
        blocks.append((net, frozenset(pins), start, index))

    stale = []
    seen = set()
    with open(out_name, "w") as out:
        out.write("\n".join(lines[:head_end]))
        out.write("\n")
        for net, pins, start, end in blocks:
            seen.add(net)
            if net in db_nets and db_nets[net] != pins:
                stale.append(net)
                continue
            out.write("\n".join(lines[start:end]))
            out.write("\n\n")
    missing = sorted(net for net in db_nets if net not in seen and len(db_nets[net]) > 1)
    with open(list_name, "w") as out:
        for net in stale:
            out.write(f"{db_names[net]}\tchanged\n")
        for net in missing:
            out.write(f"{db_names[net]}\tnew\n")
    print(f"spef_current: {len(blocks)} nets in {spef_name}; {len(stale)} with changed pins "
          f"and {len(missing)} new nets are left to the estimate")


if __name__ == "__main__":
    main(sys.argv)
