#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : setup and hold across the hierarchy, every mode
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("SS", "FF")
MODES = ("func", "shift", "capture", "scan_enable")
THREADS = 3
SLICE_MODULE = "rdu_slice"
TOP_MODULE = "sternway_rdu"
SESSION = "scripts/flat_sta.tcl"


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Clock gate views
# ---------------------------------------------------------------------------
# With SE or ENA held at 1 by case analysis, OpenSTA disables the clock
# gate's unconditional CLK to GCLK arc and keeps only a falling one, so
# every register behind a gate goes unclocked in shift mode. The sessions
# read a copy of the flop library whose clock gate arcs carry no condition.
def clock_gate_liberty(platform, corner, folder):
    os.makedirs(folder, exist_ok=True)
    for vt in ("L", "R", "SL"):
        name = f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib"
        source = os.path.join(platform, "lib", "NLDM", name)
        if not os.path.isfile(source):
            raise CheckError(f"missing {source}")
        with open(source) as handle:
            cells = re.split(r"(?m)^(?=\s*cell\s*\()", handle.read())
        changed = 0
        for index, cell in enumerate(cells):
            if re.match(r"\s*cell\s*\(\s*ICG", cell):
                cells[index], count = re.subn(r"(?m)^\s*(when|sdf_cond)\s*:.*\n", "", cell)
                changed += count
        if not changed:
            raise CheckError(f"{source}: no clock gate conditions found")
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("".join(cells))


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
def design_files(arguments, corner):
    """Netlists and (instance, SPEF) pairs of one corner."""
    slice_spef = arguments.slice_spef.format(corner=corner)
    if arguments.level == "slice":
        return SLICE_MODULE, [arguments.slice_netlist], [("-", slice_spef)]
    top_spef = arguments.top_spef.format(corner=corner)
    for path in (arguments.top_netlist, top_spef):
        if not os.path.isfile(path):
            raise CheckError(f"missing {path} (the top is not routed yet)")
    with open(arguments.top_netlist) as handle:
        copies = re.findall(rf"(?m)^\s*{SLICE_MODULE}\s+\\?(\S+)\s*\(", handle.read())
    if len(copies) != 8:
        raise CheckError(f"{arguments.top_netlist}: {len(copies)} copies of {SLICE_MODULE}, not 8")
    spefs = [("-", top_spef)] + [(copy, slice_spef) for copy in copies]
    return TOP_MODULE, [arguments.slice_netlist, arguments.top_netlist], spefs


def sdc_file(level, mode):
    return os.path.join("constraints", SLICE_MODULE if level == "slice" else TOP_MODULE,
                        f"{mode}.sdc")


def run_session(arguments, work, mode, corner, report):
    design, netlists, spefs = design_files(arguments, corner)
    sdc = sdc_file(arguments.level, mode)
    for path in netlists + [spef for _, spef in spefs] + [sdc, SESSION]:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    environment = dict(os.environ,
                       FLAT_DESIGN=design, FLAT_NETLISTS=" ".join(netlists),
                       FLAT_SPEFS=" ".join(f"{instance} {spef}" for instance, spef in spefs),
                       FLAT_SDC=sdc, FLAT_CORNER=corner, FLAT_REPORT=report,
                       FLAT_LIBERTY_DIR=os.path.join(work, f"liberty_{corner}"))
    log = os.path.join(work, f"{report}_{mode}_{corner}.log")
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SESSION],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    with open(log) as handle:
        lines = handle.read().splitlines()
    if status or "DONE" not in lines:
        raise CheckError(f"sta session {mode} {corner} failed (see {log}): "
                         + " | ".join(lines[-3:]))
    return lines, log


def run_sessions(arguments, work, modes, report):
    """{(mode, corner): (lines, log)} of every session, three at a time."""
    if shutil.which("sta") is None:
        raise CheckError("sta is not on the path")
    os.makedirs(work, exist_ok=True)
    platform = os.environ.setdefault("PLATFORM_DIR", os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    for corner in CORNERS:
        design_files(arguments, corner)
        clock_gate_liberty(platform, corner, os.path.join(work, f"liberty_{corner}"))
    sessions = [(mode, corner) for mode in modes for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(THREADS) as pool:
        futures = {key: pool.submit(run_session, arguments, work, *key, report) for key in sessions}
        return {key: future.result() for key, future in futures.items()}


def annotation_problems(lines, log):
    """Loaded nets that the SPEF files leave without parasitics."""
    counts = [match.groups() for line in lines
              for match in [re.fullmatch(r"ANNOTATION loaded_unannotated (\d+) "
                                         r"partially_unannotated (\d+)", line)] if match]
    if len(counts) != 1:
        raise CheckError(f"{log}: no parasitic annotation counts")
    loaded, partial = (int(count) for count in counts[0])
    problems = []
    if loaded:
        problems.append(f"{loaded} loaded drivers without parasitics")
    if partial:
        problems.append(f"{partial} drivers with partial parasitics")
    return problems


def add_arguments(parser):
    parser.add_argument("level", choices=("top", "slice"))
    parser.add_argument("--slice-netlist", default="build/slice/rdu_slice.v")
    parser.add_argument("--slice-spef", default="build/slice/rdu_slice_{corner}.spef",
                        help="SPEF of the slice, {corner} is SS or FF")
    parser.add_argument("--top-netlist", default="build/top/8_final.v")
    parser.add_argument("--top-spef", default="build/top/8_final.spef")
    parser.add_argument("--work", help="scratch folder (default build/checks/NAME_LEVEL)")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def check(arguments):
    work = arguments.work or os.path.join("build", "checks", f"flat_{arguments.level}")
    results = run_sessions(arguments, work, MODES, "slack")
    problems = []
    worst = {"setup": None, "hold": None}
    print(f"{'mode':<8} {'corner':<6} {'setup_ps':>9} {'hold_ps':>9}  worst setup and hold endpoints")
    for (mode, corner), (lines, log) in results.items():
        problems += [f"{mode} {corner}: {problem}" for problem in annotation_problems(lines, log)]
        unclocked = [line.split()[1] for line in lines if line.startswith("UNCLOCKED_PINS ")]
        if len(unclocked) != 1 or not unclocked[0].isdigit():
            raise CheckError(f"{log}: no count of unclocked register pins")
        if int(unclocked[0]):
            problems.append(f"{mode} {corner}: {unclocked[0]} register clock pins get no clock")
        slack = {}
        for line in lines:
            if not line.startswith("SLACK "):
                continue
            match = re.fullmatch(r"SLACK (setup|hold) (-?\d+\.\d|none) (\S+)", line)
            if not match:
                raise CheckError(f"{log}: unparsed line '{line}'")
            kind, value, endpoint = match.groups()
            if value == "none":
                raise CheckError(f"{log}: no {kind} path in {mode} {corner}")
            slack[kind] = (float(value), endpoint)
        if set(slack) != {"setup", "hold"}:
            raise CheckError(f"{log}: setup or hold slack missing")
        for kind, (value, endpoint) in slack.items():
            if worst[kind] is None or value < worst[kind]:
                worst[kind] = value
            if value < 0:
                problems.append(f"{mode} {corner}: {kind} slack {value:.1f} ps at {endpoint}")
        print(f"{mode:<8} {corner:<6} {slack['setup'][0]:>9.1f} {slack['hold'][0]:>9.1f}  "
              f"{slack['setup'][1]}  {slack['hold'][1]}")
    print(f"FIGURE flat_{arguments.level}_setup_wns_ps {worst['setup']:.1f}")
    print(f"FIGURE flat_{arguments.level}_hold_wns_ps {worst['hold']:.1f}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Flat OpenSTA timing of the top with its slices, "
                                     "or of the slice alone.")
    add_arguments(parser)
    arguments = parser.parse_args()
    try:
        problems = check(arguments)
    except (CheckError, OSError) as error:
        print(f"flat_timing: FAIL: cannot run: {error}")
        return 1
    for problem in problems:
        print(f"flat_timing: FAIL: {problem}")
    if problems:
        return 1
    print("flat_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
