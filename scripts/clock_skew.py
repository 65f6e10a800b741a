#!/usr/bin/env python3
# ============================================================================
# clock_skew.py : flat register clock skew per domain and shift phase
# ============================================================================

import argparse
import os
import re
import sys

from flat_timing import CheckError, add_arguments, annotation_problems, run_sessions

LIMIT_PS = 100.0
# The inverted phases are either the falling test clock edges or, where
# the SDC declares them at the inverters, clocks of their own.
PHASES = {
    ("clk_test", "rise"): "phase 0",
    ("clk_test_q", "rise"): "phase 1",
    ("clk_test", "fall"): "phase 2",
    ("clk_test_q", "fall"): "phase 3",
    ("clk_test_n", "rise"): "phase 2",
    ("clk_test_q_n", "rise"): "phase 3",
}


def domain(mode, clock, edge):
    """Name of the judged group, or None for a clock without a target."""
    if mode == "func":
        return "core" if (clock, edge) == ("clk_core", "rise") else None
    return PHASES.get((clock, edge))


def check(arguments):
    work = arguments.work or os.path.join("build", "checks", f"skew_{arguments.level}")
    results = run_sessions(arguments, work, ("func", "shift"), "arrivals")
    problems = []
    worst = {"core": 0.0, "shift": 0.0}
    print(f"{'mode':<6} {'corner':<6} {'group':<16} {'registers':>9} {'early_ps':>9} "
          f"{'late_ps':>8} {'skew_ps':>8}  latest register")
    for (mode, corner), (lines, log) in results.items():
        problems += [f"{mode} {corner}: {problem}" for problem in annotation_problems(lines, log)]
        unclocked = [line.split()[1] for line in lines if line.startswith("UNCLOCKED ")]
        if unclocked:
            problems.append(f"{mode} {corner}: {len(unclocked)} registers get no clock, "
                            f"such as {unclocked[0]}")
        judged = set()
        for line in lines:
            if not line.startswith("ARRIVALS "):
                continue
            match = re.fullmatch(r"ARRIVALS (\S+) (rise|fall) (\d+) (-?\d+\.\d) (-?\d+\.\d) (\S+) (\S+)",
                                 line)
            if not match:
                raise CheckError(f"{log}: unparsed line '{line}'")
            clock, edge, count, early, late, _, late_pin = match.groups()
            skew = float(late) - float(early)
            group = domain(mode, clock, edge)
            label = group or f"{clock} {edge}"
            print(f"{mode:<6} {corner:<6} {label:<16} {count:>9} {float(early):>9.1f} "
                  f"{float(late):>8.1f} {skew:>8.1f}  {late_pin}")
            if group is None:
                continue
            judged.add(group)
            key = "core" if group == "core" else "shift"
            worst[key] = max(worst[key], skew)
            if skew > LIMIT_PS:
                problems.append(f"{mode} {corner} {group}: skew {skew:.1f} ps over {LIMIT_PS:.0f} ps")
        expected = {"core"} if mode == "func" else (
            {"phase 0"} if arguments.level == "slice" else set(PHASES.values()))
        if judged != expected:
            problems.append(f"{mode} {corner}: found {', '.join(sorted(judged)) or 'no group'}, "
                            f"expected {', '.join(sorted(expected))}")
    print(f"FIGURE clock_skew_{arguments.level}_core_ps {worst['core']:.1f}")
    print(f"FIGURE clock_skew_{arguments.level}_shift_ps {worst['shift']:.1f}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Flat clock skew of the top with its slices, "
                                     "or of the slice alone.")
    add_arguments(parser)
    arguments = parser.parse_args()
    try:
        problems = check(arguments)
    except (CheckError, OSError) as error:
        print(f"clock_skew: FAIL: cannot run: {error}")
        return 1
    for problem in problems:
        print(f"clock_skew: FAIL: {problem}")
    if problems:
        return 1
    print("clock_skew: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
