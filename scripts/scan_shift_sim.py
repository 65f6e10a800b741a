#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : shift a pattern through every scan chain
# ============================================================================

import argparse
import collections
import os
import random
import re
import shutil
import subprocess
import sys

CHAINS = 8
BALANCE = 0.05
PERIOD_PS = 5000
PHASE_STEP_PS = 1250
STROBE_PS = 625
PATTERN_PERIODS = 200
THREADS = 3

LEVELS = {
    "slice": {"module": "rdu_slice", "clocks": {"clk": 0}},
    "top": {"module": "sternway_rdu", "clocks": {"clk_test": 0, "clk_test_q": 1}},
}
SLICE_MODULE = "rdu_slice"
BANK_MODEL = "rtl/macro/fakeregfile_128x64.sv"
KIT_VTS = ("L", "R", "SL")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------
# Reads the structural Verilog that OpenROAD writes: port and wire
# declarations, assigns and cell instances with named connections.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)"
                   r"|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []              # (name, direction, range)
        self.ranges = {}             # bus name -> (msb, lsb)
        self.instances = {}          # name -> (master, {pin: [bits]})
        self.assigns = []            # (left bit, right bit)

    def port_bits(self):
        for name, direction, bus in self.ports:
            for bit in expand(name, bus):
                yield bit, direction


def expand(name, bus):
    if bus is None:
        return [name]
    msb, lsb = bus
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        raise CheckError(f"unparsed constant {text}")
    width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
    if base == "h":
        digits = "".join(format(int(digit, 16), "04b") for digit in digits)
    return [f"1'b{bit.lower()}" for bit in digits.rjust(width, "0")[-width:]]


class Parser:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.tokens = list(self.tokenize(text))
        self.position = 0
        self.path = path

    @staticmethod
    def tokenize(text):
        for match in TOKEN.finditer(text):
            escaped, name, constant, number, comment, symbol = match.groups()
            if comment:
                continue
            if escaped is not None:
                yield ("id", escaped)
            elif name is not None:
                yield ("id", name)
            elif constant is not None:
                yield ("const", constant)
            elif number is not None:
                yield ("num", number)
            else:
                yield ("sym", symbol)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise CheckError(f"{self.path}: unparsed text near token {self.position} "
                             f"('{token[1]}', expected '{expected}')")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.take()[1])
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    self.take()
                self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def bus_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def body(self, module):
        while True:
            keyword = self.take()[1]
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                if self.peek()[1] in ("wire", "logic", "reg"):
                    self.take()
                bus = self.bus_range()
                while True:
                    name = self.take()[1]
                    if bus is not None:
                        module.ranges[name] = bus
                    if keyword != "wire":
                        module.ports.append((name, keyword, bus))
                    if self.take()[1] == ";":
                        break
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                name = self.take()[1]
                connections = {}
                self.take("(")
                while self.peek()[1] == ".":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    connections[pin] = bits
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[name] = (keyword, connections)

    def expression(self, module):
        kind, text = self.take()
        if text == "{":
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "const":
            return constant_bits(text)
        if kind != "id":
            raise CheckError(f"{self.path}: unparsed expression at '{text}'")
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take()[1])
                self.take("]")
                return expand(text, (first, second))
            self.take("]")
            return [f"{text}[{first}]"]
        return expand(text, module.ranges.get(text))


# ---------------------------------------------------------------------------
# Cell pins
# ---------------------------------------------------------------------------
def read_lef_pins(paths):
    """{master: {pin: direction}} with bus pins kept bit by bit."""
    pins = collections.defaultdict(dict)
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master = fields[1]
                elif fields[0] == "PIN" and master:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = fields[1].lower()
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return pins


def module_pins(module):
    pins = {}
    for name, direction, bus in module.ports:
        for bit in expand(name, bus):
            pins[bit] = direction
    return pins


def pin_ranges(pins):
    """Bus ranges of a master's pins, from its bit names."""
    indices = collections.defaultdict(list)
    for pin in pins:
        match = re.match(r"^(.*)\[(\d+)\]$", pin)
        if match:
            indices[match.group(1)].append(int(match.group(2)))
    return {name: (max(values), min(values)) for name, values in indices.items()}


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------
def is_repeater(master):
    return re.match(r"^(BUF|HB|INV|CKINV)", master) is not None


def is_inverter(master):
    return re.match(r"^(INV|CKINV)", master) is not None


class Connectivity:
    def __init__(self, module, library):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.drivers = {}
        self.connections = {}
        self.masters = {}
        for bit, direction in module.port_bits():
            if direction == "input":
                self.drivers[self.net(bit)] = (None, bit)
        for name, (master, connections) in module.instances.items():
            if master not in library:
                raise CheckError(f"{module.name}: no pin directions for cell {master} ({name})")
            pins = library[master]
            ranges = pin_ranges(pins)
            resolved = {}
            for pin, bits in connections.items():
                names = expand(pin, ranges.get(pin)) if pin in ranges else [pin]
                if bits and len(bits) != len(names):
                    raise CheckError(f"{module.name}: {name}/{pin} has {len(bits)} bits "
                                     f"for {len(names)} pins")
                for pin_bit, net_bit in zip(names, bits):
                    resolved[pin_bit] = self.net(net_bit)
                    if pins.get(pin_bit) == "output":
                        self.drivers[resolved[pin_bit]] = (name, pin_bit)
            self.connections[name] = resolved
            self.masters[name] = master

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            self.alias[left] = right

    def pin_net(self, instance, pin):
        net = self.connections[instance].get(pin)
        if net is None:
            raise CheckError(f"{self.module.name}: {instance}/{pin} is not connected")
        return net

    def trace_back(self, net):
        """Driver behind buffers and inverters: (instance or None, pin, inversions)."""
        inversions = 0
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                return None, net, inversions
            instance, pin = driver
            if instance is not None and self.masters[instance].startswith("AND2"):
                # The gate that holds scan_out low outside the test modes
                # passes the input whose partner is test_mode.
                data = self.test_mode_gated_input(instance)
                if data is None:
                    return instance, pin, inversions
                net = self.pin_net(instance, data)
                continue
            if instance is None or not is_repeater(self.masters[instance]):
                return instance, pin, inversions
            inversions += is_inverter(self.masters[instance])
            net = self.pin_net(instance, "A")
        raise CheckError(f"{self.module.name}: repeater loop at {net}")

    def test_mode_gated_input(self, instance):
        for data, select in (("A", "B"), ("B", "A")):
            source, pin, inversions = self.trace_back(self.pin_net(instance, select))
            if source is None and pin == "test_mode" and inversions % 2 == 0:
                return data
        return None

    def clock_source(self, net, clock_ports):
        """Test clock port and inversions behind a register clock pin."""
        inversions = 0
        for _ in range(1000):
            instance, pin, count = self.trace_back(net)
            inversions += count
            if instance is None:
                if pin in clock_ports:
                    return pin, inversions
                raise CheckError(f"{self.module.name}: clock traced to {pin}, no test clock")
            master = self.masters[instance]
            if master.startswith("ICG") and pin == "GCLK":
                net = self.pin_net(instance, "CLK")
            elif master.startswith("AO22") and pin == "Y":
                net = self.pin_net(instance, self.selected_input(instance))
            else:
                raise CheckError(f"{self.module.name}: clock passes {master} {instance}, "
                                 f"which this check does not follow")
        raise CheckError(f"{self.module.name}: clock trace does not end")

    def selected_input(self, instance):
        # A clock mux passes the input whose partner is test_mode itself.
        for data, select in (("A1", "A2"), ("A2", "A1"), ("B1", "B2"), ("B2", "B1")):
            source, pin, inversions = self.trace_back(self.pin_net(instance, select))
            if source is None and pin == "test_mode" and inversions % 2 == 0:
                return data
        raise CheckError(f"{self.module.name}: clock mux {instance} has no test_mode select")


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# Chains are traced back from each SI pin through buffers and inverters to
# the QN, port or slice pin that drives it. A chain is the list of its
# flops' shift phases from scan_in[i] to scan_out[i], with the parity of
# its inversions: every SDFH stage inverts, and so does every inverter
# between stages.
def is_scan_flop(master):
    return master.startswith("SDFH")


def trace_chains(connectivity, clock_ports, slice_chains=None):
    module = connectivity.module
    successors = collections.defaultdict(list)
    flops = [name for name, master in connectivity.masters.items() if is_scan_flop(master)]

    def source_key(net):
        instance, pin, inversions = connectivity.trace_back(net)
        if instance is None:
            return ("port", pin), inversions
        master = connectivity.masters[instance]
        if is_scan_flop(master) and pin == "QN":
            return ("flop", instance), inversions
        if master == SLICE_MODULE and pin.startswith("scan_out["):
            return ("slice", instance, pin), inversions
        return None, inversions

    for flop in flops:
        key, inversions = source_key(connectivity.pin_net(flop, "SI"))
        if key is not None:
            successors[key].append((("flop", flop), inversions))
    for name, master in connectivity.masters.items():
        if master != SLICE_MODULE:
            continue
        for index in range(CHAINS):
            pin = f"scan_in[{index}]"
            key, inversions = source_key(connectivity.pin_net(name, pin))
            if key is not None:
                successors[key].append((("slice", name, pin), inversions))
    for index in range(CHAINS):
        key, inversions = source_key(connectivity.net(f"scan_out[{index}]"))
        if key is not None:
            successors[key].append((("end", f"scan_out[{index}]"), inversions))

    phases = {}
    for name in list(flops) + [name for name, master in connectivity.masters.items()
                               if master == SLICE_MODULE]:
        pin = "CLK" if name in flops else "clk"
        port, inversions = connectivity.clock_source(connectivity.pin_net(name, pin), clock_ports)
        phases[name] = (clock_ports[port] + 2 * inversions) % 4

    chains = []
    visited = set()
    for index in range(CHAINS):
        key = ("port", f"scan_in[{index}]")
        stages, inversions, own, route = [], 0, 0, []
        while True:
            following = successors.get(key, [])
            if len(following) != 1:
                raise CheckError(f"{module.name} chain {index}: {len(following)} successors of "
                                 f"{'/'.join(key[1:])}")
            key, count = following[0]
            inversions += count
            if key in visited:
                raise CheckError(f"{module.name} chain {index}: loops at {'/'.join(key[1:])}")
            visited.add(key)
            if key[0] == "end":
                if key[1] != f"scan_out[{index}]":
                    raise CheckError(f"{module.name} chain {index} ends on {key[1]}")
                break
            if key[0] == "flop":
                stages.append(phases[key[1]])
                inversions += 1
                own += 1
            else:
                _, instance, pin = key
                part = int(pin[8:-1])
                length, part_inversions, part_phases = slice_chains[part]
                stages += [(phases[instance] + phase) % 4 for phase in part_phases]
                inversions += part_inversions
                route.append(instance.replace("u_slice_", ""))
                key = ("slice", instance, f"scan_out[{part}]")
        chains.append((len(stages), inversions % 2, stages, own, route))
    unchained = [flop for flop in flops if ("flop", flop) not in visited]
    return chains, unchained


def shift_delay(phases):
    """Strobe periods from driving scan_in to seeing the bit at scan_out."""
    time = STROBE_PS
    for phase in phases:
        edge = PHASE_STEP_PS * phase
        time = edge + PERIOD_PS * ((time - edge) // PERIOD_PS + 1)
    return (time - STROBE_PS) // PERIOD_PS + 1


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
ICG_MODEL = """module {name} (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def kit_liberty(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    files = []
    for vt in KIT_VTS:
        flavor = f"{vt}VT"
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                            ("SIMPLE", "211120")):
            files.append(os.path.join(folder, f"asap7sc7p5t_{group}_{flavor}_TT_nldm_{date}.lib.gz"))
        files.append(os.path.join(folder, f"asap7sc7p5t_SEQ_{flavor}_TT_nldm_220123.lib"))
    return files


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                env=dict(os.environ, TMPDIR="/tmp")).returncode
    if status:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        raise CheckError(f"{command[0]} failed (see {log}):\n" + "".join(tail))


def testbench(module, periods):
    clocks = LEVELS["slice" if module.name == SLICE_MODULE else "top"]["clocks"]
    lines = []
    for name, direction, bus in module.ports:
        if name == "scan_out":
            lines.append(f"    .{name}(scan_out)")
        elif direction != "input":
            lines.append(f"    .{name}()")
        elif name == "scan_in":
            lines.append(f"    .{name}(scan_in)")
        elif name in clocks:
            lines.append(f"    .{name}({'clk_test' if clocks[name] == 0 else 'clk_test_q'})")
        elif name in ("test_mode", "scan_en") or name.startswith("rst"):
            lines.append(f"    .{name}(1'b1)")
        else:
            lines.append(f"    .{name}('0)")
    return f"""`timescale 1ps/1ps
module scan_shift_tb;
  logic clk_test = 1'b0;
  logic clk_test_q = 1'b0;
  logic [{CHAINS - 1}:0] scan_in = '0;
  wire  [{CHAINS - 1}:0] scan_out;
  logic [{CHAINS - 1}:0] pattern [{periods}];
  integer samples;

  {module.name} dut (
{(","+chr(10)).join(lines)}
  );

  initial forever begin
    clk_test = 1'b1;
    #{PERIOD_PS // 2};
    clk_test = 1'b0;
    #{PERIOD_PS // 2};
  end

  initial begin
    #{PHASE_STEP_PS};
    forever begin
      clk_test_q = 1'b1;
      #{PERIOD_PS // 2};
      clk_test_q = 1'b0;
      #{PERIOD_PS // 2};
    end
  end

  initial begin
    $readmemb("pattern.mem", pattern);
    samples = $fopen("samples.txt", "w");
    #{STROBE_PS};
    for (int period = 0; period < {periods}; period++) begin
      $fwrite(samples, "%b\\n", scan_out);
      scan_in = pattern[period];
      #{PERIOD_PS};
    end
    $fclose(samples);
    $finish;
  end
endmodule
"""


def simulate(work, module, netlists, icg_masters, periods, pattern, platform, vcd_start):
    cells = os.path.join(work, "cells.v")
    liberty = kit_liberty(platform)
    for path in liberty + [BANK_MODEL]:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"],
        os.path.join(work, "cells.log"))

    # read_liberty leaves the clock gate out, so its model is added here.
    with open(cells, "a") as handle:
        for master in sorted(icg_masters):
            handle.write(ICG_MODEL.format(name=master))

    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for word in pattern:
            handle.write(format(word, f"0{CHAINS}b") + "\n")
    bench = testbench(module, periods)
    if vcd_start is not None:
        bench = bench.replace("endmodule", f"""
  initial begin
    #{vcd_start};
    $dumpfile("shift.vcd");
    $dumpvars(0, dut);
  end
endmodule""")
    with open(os.path.join(work, "scan_shift_tb.sv"), "w") as handle:
        handle.write(bench)

    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_tb",
               "--Mdir", objects, "-o", "scan_sim", "--x-initial", "unique", "--timescale", "1ps/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT"]
    if vcd_start is not None:
        command.append("--trace")
    command += [cells, os.path.abspath(BANK_MODEL)] + [os.path.abspath(path) for path in netlists]
    command.append(os.path.join(work, "scan_shift_tb.sv"))
    run(command, os.path.join(work, "build.log"))
    run([os.path.abspath(os.path.join(objects, "scan_sim")), "+verilator+rand+reset+2", "+verilator+seed+7"],
        os.path.join(work, "sim.log"), cwd=work)

    with open(os.path.join(work, "samples.txt")) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != periods or any(not re.fullmatch(r"[01]{%d}" % CHAINS, line) for line in lines):
        raise CheckError(f"{work}/samples.txt: expected {periods} lines of {CHAINS} bits")
    return [int(line, 2) for line in lines]


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def write_netlist(odb, path, work):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"""read_db {odb}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[regexp {{^(TAPCELL|FILLER|DECAP)}} [$master getName]]}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {path}
""")
    run(["openroad", "-no_init", "-exit", script], path + ".log")


def check(arguments):
    level = arguments.level
    work = arguments.work or os.path.join("build", "checks", f"scan_{level}")
    os.makedirs(work, exist_ok=True)
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on the path")

    # Netlists, written from a database where one is given in their place
    netlists = {}
    for name, path, odb in (("slice", arguments.slice_netlist, arguments.slice_odb),
                            ("top", arguments.top_netlist, arguments.top_odb)):
        if odb:
            if not os.path.isfile(odb):
                raise CheckError(f"missing {odb}")
            path = os.path.join(work, f"{name}_from_odb.v")
            write_netlist(odb, path, work)
        if path:
            netlists[name] = path
    needed = ["slice"] if level == "slice" else ["slice", "top"]
    for name in needed:
        if name not in netlists or not os.path.isfile(netlists[name]):
            raise CheckError(f"missing {name} netlist {netlists.get(name, '(none given)')}")

    lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in KIT_VTS]
    lefs.append(os.path.join(platform, "lef", "fakeregfile_128x64.lef"))
    for path in lefs:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    library = read_lef_pins(lefs)

    # Slice chains first, since the top's chains run through them
    modules = Parser(netlists["slice"]).modules()
    if SLICE_MODULE not in modules:
        raise CheckError(f"{netlists['slice']} has no module {SLICE_MODULE}")
    slice_module = modules[SLICE_MODULE]
    slice_chains, unchained = trace_chains(
        Connectivity(slice_module, library), LEVELS["slice"]["clocks"])
    problems = []
    if unchained:
        problems.append(f"slice: {len(unchained)} scan flops on no chain")
    summary = [(length, inversions, stages) for length, inversions, stages, _, _ in slice_chains]
    module, chains = slice_module, slice_chains

    if level == "top":
        library[SLICE_MODULE] = module_pins(slice_module)
        top_modules = Parser(netlists["top"]).modules()
        module = top_modules.get(LEVELS["top"]["module"])
        if module is None:
            raise CheckError(f"{netlists['top']} has no module {LEVELS['top']['module']}")
        chains, unchained = trace_chains(
            Connectivity(module, library), LEVELS["top"]["clocks"], summary)
        if unchained:
            problems.append(f"top: {len(unchained)} of its own scan flops on no chain")

    # Shift and compare
    delays = [shift_delay(stages) for _, _, stages, _, _ in chains]
    periods = max(delays) + PATTERN_PERIODS
    generator = random.Random(2026)
    pattern = [generator.getrandbits(CHAINS) for _ in range(periods)]
    vcd_start = max(delays) * PERIOD_PS if arguments.vcd else None
    samples = simulate(work, module, [netlists[name] for name in needed],
                       {master for master in library if master.startswith("ICG")},
                       periods, pattern, platform, vcd_start)

    print(f"{'chain':<6} {'length':>7} {'own':>5} {'slices':<16} {'invert':>6} {'delay':>6}  result")
    shifted = 0
    for index, ((length, inversions, stages, own, route), delay) in enumerate(zip(chains, delays)):
        mask = 1 << index
        compared = periods - delay
        mismatches = []
        for period in range(compared):
            expected = bool(pattern[period] & mask) != bool(inversions)
            if bool(samples[period + delay] & mask) != expected:
                mismatches.append(period)
        if mismatches:
            result = f"FAIL: {len(mismatches)} of {compared} bits wrong, first at period {mismatches[0]}"
            problems.append(f"chain {index} does not shift")
        else:
            result = f"{compared} bits shifted intact"
            shifted += 1
        print(f"{index:<6} {length:>7} {own:>5} {' '.join(route) or '-':<16} "
              f"{'yes' if inversions else 'no':>6} {delay:>6}  {result}")

    lengths = [length for length, _, _, _, _ in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    if spread > BALANCE:
        problems.append(f"chain lengths differ by {spread:.1%}, over {BALANCE:.0%}")
    print(f"lengths {min(lengths)} to {max(lengths)}, balanced within {BALANCE:.0%}: "
          f"{'yes' if spread <= BALANCE else 'no'}")
    window = (max(delays) * PERIOD_PS / 1000, periods * PERIOD_PS / 1000)
    print(f"shift window with every flop on random data: {window[0]:.1f} ns to {window[1]:.1f} ns"
          f" ({PATTERN_PERIODS} periods of {PERIOD_PS / 1000:.1f} ns)")
    print(f"FIGURE scan_{level}_chains_shifted {shifted}")
    print(f"FIGURE scan_{level}_length_max {max(lengths)}")
    print(f"FIGURE scan_{level}_balance_pct {100 * spread:.2f}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the slice or the top.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--slice-netlist", help="final slice netlist")
    parser.add_argument("--top-netlist", help="final top netlist")
    parser.add_argument("--slice-odb", help="slice database, written as its netlist first")
    parser.add_argument("--top-odb", help="top database, written as its netlist first")
    parser.add_argument("--work", help="scratch folder (default build/checks/scan_LEVEL)")
    parser.add_argument("--vcd", action="store_true",
                        help="write the shift window to shift.vcd in the scratch folder")
    arguments = parser.parse_args()
    try:
        problems = check(arguments)
    except (CheckError, OSError) as error:
        print(f"scan_shift_sim: FAIL: cannot run: {error}")
        return 1
    if problems:
        for problem in problems:
            print(f"scan_shift_sim: FAIL: {problem}")
        return 1
    print("scan_shift_sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
