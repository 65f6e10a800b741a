#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed slice against floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    print("check_floorplan: FAIL: run under 'openroad -python' for the odb module")
    sys.stdout.flush()
    os._exit(1)

BANK_MASTER = "fakeregfile_128x64"
CHANNEL_TOLERANCE = 0.2


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    needed = ["growth_factor", "hold_buffer_share", "utilization_target",
              "utilization_low", "utilization_high", "notch_width_share",
              "notch_height_share", "bank_channel", "spine_row_strip_min",
              "top_routing_layer", "top_supply_layer", "scan_chains",
              "chain_balance"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    return settings


def read_sync_scopes(path):
    scopes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise ValueError(f"{path}: unparsed line '{line.strip()}'")
            scopes.append(fields[1])
    return scopes


def read_block(arguments):
    for path in [arguments.odb or arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            raise OSError(f"cannot read {path}")
    database = odb.dbDatabase.create()
    if arguments.odb:
        if odb.read_db(database, arguments.odb) is None:
            raise IOError(f"cannot read {arguments.odb}")
    else:
        for lef in arguments.lef:
            odb.read_lef(database, lef)
        if database.getTech() is None:
            raise IOError("no technology in the LEF files")
        if odb.read_def(database.getTech(), arguments.def_file) is None:
            raise IOError(f"cannot read {arguments.def_file}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise IOError("no design in the input")
    return chip.getBlock()


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def snap(value, grid):
    return round(value / grid) * grid


def overlaps(box, area):
    """Open overlap of an odb box with (x0, y0, x1, y1) in database units."""
    x0, y0, x1, y1 = area
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def touches(box, area):
    """Closed overlap: a shape on the boundary counts."""
    x0, y0, x1, y1 = area
    return box.xMin() <= x1 and box.xMax() >= x0 and box.yMin() <= y1 and box.yMax() >= y0


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else None


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
class Checker:
    def __init__(self, block, settings, sync_scopes):
        self.block = block
        self.settings = settings
        self.sync_scopes = sync_scopes
        self.dbu = block.getDbUnitsPerMicron()
        self.failures = []
        die = block.getDieArea()
        self.die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
        width = (die.xMax() - die.xMin()) / self.dbu
        height = (die.yMax() - die.yMin()) / self.dbu
        notch_width = snap(settings["notch_width_share"] * width, 0.054)
        notch_height = snap(settings["notch_height_share"] * height, 0.27)
        self.notch = (die.xMax() - round(notch_width * self.dbu), die.yMin(),
                      die.xMax(), die.yMin() + round(notch_height * self.dbu))
        self.width, self.height = width, height
        self.notch_width, self.notch_height = notch_width, notch_height

    def um(self, value):
        return value / self.dbu

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
        if not passed:
            self.failures.append(name)

    def utilization(self):
        # The target is judged on the final layout. At placement the placed
        # cell area, taps aside, is grown by the tree, repair and hold buffer
        # allowance, and that share of the L outline must lie in the window.
        cell_area = 0.0
        tap_area = 0.0
        bank_area = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            area = self.um(master.getWidth()) * self.um(master.getHeight())
            if master.isBlock():
                bank_area += area
            elif master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
                tap_area += area
            else:
                cell_area += area
        l_area = self.width * self.height - self.notch_width * self.notch_height
        placed = (cell_area + tap_area + bank_area) / l_area
        growth = self.settings["growth_factor"] + self.settings["hold_buffer_share"]
        projected = (cell_area * growth + tap_area + bank_area) / l_area
        low = self.settings["utilization_low"]
        high = self.settings["utilization_high"]
        self.result("utilization", low <= projected <= high,
                    f"projected final {projected:.1%} (target "
                    f"{self.settings['utilization_target']:.0%}, window {low:.0%} to {high:.0%}), "
                    f"placed {placed:.1%}, cells {cell_area:.0f} um2, taps {tap_area:.0f} um2, "
                    f"banks {bank_area:.0f} um2, L area {l_area:.0f} um2")

    def keepout(self):
        found = []
        for inst in self.block.getInsts():
            if inst.isPlaced() and overlaps(inst.getBBox(), self.notch):
                found.append(f"cell {inst.getName()}")
        for row in self.block.getRows():
            if overlaps(row.getBBox(), self.notch):
                found.append(f"row {row.getName()}")
        for bterm in self.block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if touches(box, self.notch):
                        found.append(f"pin {bterm.getName()}")
        for net in self.block.getNets():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if overlaps(box, self.notch):
                        found.append(f"strap of {net.getName()}")
            wire = net.getWire()
            if wire is not None:
                box = wire.getBBox()
                if box is not None and overlaps(box, self.notch):
                    found.append(f"wire of {net.getName()}")
        notch_text = (f"notch {self.notch_width:.3f} x {self.notch_height:.3f} um at "
                      f"x {self.um(self.notch[0]):.3f}")
        self.result("keepout", not found,
                    notch_text if not found else f"{notch_text}: {', '.join(sorted(set(found))[:8])}")

    def pin_sides(self):
        misplaced = []
        core_order = []
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName()
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            if not boxes:
                misplaced.append(f"{name} unplaced")
                continue
            box = boxes[0]
            south = box.yMin() == self.die[1]
            north = box.yMax() == self.die[3]
            if name.startswith("core_"):
                if not south or box.xMax() >= self.notch[0]:
                    misplaced.append(name)
                match = re.match(r"^core_(valid|ready|data|addr)\[(\d+)\]$", name)
                if match:
                    width = {"valid": 1, "ready": 1, "data": 128, "addr": 12}[match.group(1)]
                    core_order.append((int(match.group(2)) // width, box.xMin(), name))
            elif not north:
                misplaced.append(name)
        ports = sorted(set(port for port, _, _ in core_order))
        for first, second in zip(ports, ports[1:]):
            east_of_first = max(x for port, x, _ in core_order if port == first)
            west_of_second = min(x for port, x, _ in core_order if port == second)
            if east_of_first >= west_of_second:
                misplaced.append(f"core port {first} overlaps core port {second}")
        self.result("pin_sides", not misplaced,
                    "core ports south, west of the notch, in port order; others north" if not misplaced
                    else ", ".join(misplaced[:8]))

    def banks(self):
        banks = sorted((inst for inst in self.block.getInsts()
                        if inst.getMaster().getName() == BANK_MASTER),
                       key=lambda inst: inst.getBBox().xMin())
        problems = []
        if len(banks) != 4:
            problems.append(f"{len(banks)} banks of {BANK_MASTER}")
        channel = self.settings["bank_channel"]
        placed = []
        for bank in banks:
            box = bank.getBBox()
            name = bank.getName()
            if bank.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                problems.append(f"{name} not fixed")
            if box.yMin() < self.notch[3]:
                problems.append(f"{name} not north of the notch")
            strip = self.um(self.block.getCoreArea().yMax() - box.yMax())
            if strip < self.settings["spine_row_strip_min"]:
                problems.append(f"{name} leaves {strip:.2f} um to the spine edge")
            # The pin edge is where the signal pins are, whatever the orientation.
            pins = [iterm.getBBox() for iterm in bank.getITerms()
                    if iterm.getSigType() not in ("POWER", "GROUND")]
            if pins and all(pin.xMax() == box.xMax() for pin in pins):
                placed.append((bank, box, "east"))
            elif pins and all(pin.xMin() == box.xMin() for pin in pins):
                placed.append((bank, box, "west"))
            else:
                problems.append(f"{name} has pins on no single edge")
        for bank, box, edge in placed:
            if edge == "east":
                facing = [(self.um(other_box.xMin() - box.xMax()), other, other_edge)
                          for other, other_box, other_edge in placed
                          if other is not bank and other_box.xMin() >= box.xMax()]
            else:
                facing = [(self.um(box.xMin() - other_box.xMax()), other, other_edge)
                          for other, other_box, other_edge in placed
                          if other is not bank and other_box.xMax() <= box.xMin()]
            if not facing:
                problems.append(f"{bank.getName()} pins face no bank")
                continue
            gap, other, other_edge = min(facing, key=lambda entry: entry[0])
            if abs(gap - channel) > CHANNEL_TOLERANCE * channel:
                problems.append(f"{bank.getName()} pins face a {gap:.2f} um gap, "
                                f"not a channel of about {channel:.0f} um")
            elif other_edge == edge:
                problems.append(f"{bank.getName()} faces the back of {other.getName()}")
        detail = ", ".join(f"{bank.getName()} {bank.getOrient()} at "
                           f"{self.um(bank.getBBox().xMin()):.2f}" for bank in banks)
        self.result("banks", not problems, detail if not problems else ", ".join(problems))

    def chains(self):
        problems = []
        lengths = []
        scan_flops = {inst.getName() for inst in self.block.getInsts()
                      if inst.getMaster().getName().startswith("SDFH")}
        seen = set()
        count = int(self.settings["scan_chains"])
        for chain in range(count):
            port = self.block.findBTerm(f"scan_in[{chain}]")
            end_port = self.block.findBTerm(f"scan_out[{chain}]")
            if port is None or end_port is None:
                problems.append(f"chain {chain} has no scan ports")
                continue
            net = port.getNet()
            order = []
            while net is not None:
                following = [iterm for iterm in self.loads(net)
                             if iterm.getMTerm().getName() == "SI"
                             and iterm.getInst().getMaster().getName().startswith("SDFH")]
                if len(following) != 1:
                    if len(following) > 1:
                        problems.append(f"chain {chain} forks at {net.getName()}")
                    break
                inst = following[0].getInst()
                if inst.getName() in seen:
                    problems.append(f"chain {chain} loops at {inst.getName()}")
                    break
                seen.add(inst.getName())
                order.append(inst.getName())
                net = inst.findITerm("QN").getNet()
            end_net = end_port.getNet()
            if not order or end_net is None or not any(
                    reached.getId() == end_net.getId() for reached in self.nets_behind(
                        self.block.findInst(order[-1]).findITerm("QN").getNet())):
                problems.append(f"chain {chain} does not end on scan_out[{chain}]")
            if order and any(order[-1].startswith(scope + ".") for scope in self.sync_scopes):
                problems.append(f"chain {chain} ends on synchronizer flop {order[-1]}")
            lengths.append(len(order))
        missing = scan_flops - seen
        if missing:
            problems.append(f"{len(missing)} scan flops on no chain")
        if len(lengths) == count and max(lengths) > 0:
            spread = (max(lengths) - min(lengths)) / max(lengths)
            if spread > self.settings["chain_balance"]:
                problems.append(f"lengths differ by {spread:.1%}")
        else:
            problems.append("chains missing or empty")
        self.result("chains", not problems,
                    f"{count} chains, lengths {min(lengths, default=0)} to {max(lengths, default=0)}"
                    if not problems else ", ".join(problems[:8]))

    @staticmethod
    def is_repeater(inst):
        return re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()) is not None

    def nets_behind(self, net):
        """The net and every net that buffers or inverters drive from it."""
        found = []
        pending = [net] if net is not None else []
        while pending:
            current = pending.pop()
            if any(known.getId() == current.getId() for known in found):
                continue
            found.append(current)
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if iterm.isInputSignal() and self.is_repeater(inst):
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            pending.append(output.getNet())
        return found

    def loads(self, net):
        """Input pins on the net, looking through repair buffers and inverters."""
        return [iterm for current in self.nets_behind(net) for iterm in current.getITerms()
                if iterm.isInputSignal() and not self.is_repeater(iterm.getInst())]

    def layers(self):
        signal_top = layer_number(self.settings["top_routing_layer"])
        supply_top = layer_number(self.settings["top_supply_layer"])
        found = []
        for bterm in self.block.getBTerms():
            limit = supply_top if bterm.getSigType() in ("POWER", "GROUND") else signal_top
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    number = layer_number(box.getTechLayer().getName())
                    if number is None or number > limit:
                        found.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
        for net in self.block.getNets():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        continue
                    number = layer_number(box.getTechLayer().getName())
                    if number is None or number > supply_top:
                        found.append(f"strap of {net.getName()} on {box.getTechLayer().getName()}")
            wire = net.getWire()
            if wire is None:
                continue
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None:
                    number = layer_number(layer.getName())
                    if number is not None and number > signal_top:
                        found.append(f"wire of {net.getName()} on {layer.getName()}")
                        break
        self.result("layers", not found,
                    f"signals up to {self.settings['top_routing_layer']}, supplies up to "
                    f"{self.settings['top_supply_layer']}" if not found
                    else ", ".join(sorted(set(found))[:8]))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(
        description="Hold the placed slice to its floorplan and scan targets. "
                    "Run it under 'openroad -python' for the odb module.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database")
    source.add_argument("--def", dest="def_file", help="placed DEF, with --lef for its views")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--sync", required=True, help="synchronizer scopes from synthesis")
    arguments = parser.parse_args()
    if arguments.def_file and not arguments.lef:
        parser.error("--def needs --lef")

    try:
        settings = read_settings(arguments.settings)
        sync_scopes = read_sync_scopes(arguments.sync)
        block = read_block(arguments)
    except (OSError, ValueError) as error:
        print(f"check_floorplan: FAIL: {error}")
        return 1

    checker = Checker(block, settings, sync_scopes)
    for check in (checker.utilization, checker.keepout, checker.pin_sides,
                  checker.banks, checker.chains, checker.layers):
        try:
            check()
        except Exception as error:  # a check that cannot run fails
            checker.result(check.__name__, False, f"could not run: {error!r}")
    if checker.failures:
        print(f"check_floorplan: FAIL ({', '.join(checker.failures)})")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    # OpenROAD's interpreter reports SystemExit as an error, so the status
    # leaves through os._exit once the output is flushed.
    status = main()
    sys.stdout.flush()
    os._exit(status)
