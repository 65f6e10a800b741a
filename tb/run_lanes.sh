#!/bin/bash
# ============================================================================
# run_lanes.sh : core port beat rate of the top at one and two lanes
# ============================================================================
# Usage: tb/run_lanes.sh

set -u
cd "$(dirname "$0")/.."

work=build/tb-lanes
threads=3
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

listing=$(python3 -c '
import glob, json
design = json.load(open("design.json"))
for pattern in design["files"] + design["bench"]["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        raise SystemExit("design.json: nothing matches " + pattern)
    print("file " + " ".join(matches))
print("period +period_ns=%g" % design["clocks"][0]["period_ns"])
') || { echo "lanes: cannot read design.json"; echo "LANES FAIL"; exit 1; }

sources=(tb/rdu_latency_cells.sv rtl/macro/fakeregfile_128x64.sv)
period=""
while read -r kind rest; do
  case "$kind" in
    file)   read -r -a more <<< "$rest"; sources+=("${more[@]}") ;;
    period) period="$rest" ;;
  esac
done <<< "$listing"

if [ -z "$period" ]; then
  echo "lanes: design.json names no clock"
  echo "LANES FAIL"
  exit 1
fi

# ---------------------------------------------------------------------------
# Builds and runs
# ---------------------------------------------------------------------------
# RDU_LANES sets the lane count of the top and of every slice.

status=0
for lanes in 1 2; do
  build="$work/lanes_$lanes"
  log="$build/lane_rate.log"
  mkdir -p "$build"

  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
      --top-module sternway_rdu_tb +define+RDU_LANES="$lanes" -Itb -j "$threads" \
      --Mdir "$build/obj" -o bench "${sources[@]}" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "LANES=$lanes: build failed, see $build/build.log"
    status=1
    continue
  fi

  rm -f "$log"
  timeout 300 "$build/obj/bench" +test=lane_rate +lanes="$lanes" "$period" > "$log" 2>&1
  code=$?

  python3 - "$log" "$lanes" "$code" <<'EOF'
import re, sys
path, lanes, code = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
text = open(path).read()
lines = text.splitlines()
problems = []
verdicts = [line for line in lines if re.match(r"BENCH (PASS|FAIL)", line)]
if code != 0:
    problems.append("bench exit %d" % code)
if not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in verdicts:
    problems.append("no BENCH PASS")
info = [line for line in lines if line.startswith("RATE info_lanes")]
if len(info) != 1 or not re.fullmatch(r"RATE info_lanes (\d+)", info[0]):
    problems.append("INFO line missing or unreadable")
elif int(info[0].split()[-1]) != lanes:
    problems.append("INFO reads LANES %s" % info[0].split()[-1])
intervals = {}
for line in lines:
    if line.startswith("RATE port"):
        match = re.fullmatch(r"RATE port (\d+) interval (\d+\.\d+) cycles", line)
        if not match:
            problems.append("unreadable line: " + line)
        else:
            intervals[int(match.group(1))] = float(match.group(2))
expected = 4.0 / lanes
if sorted(intervals) != list(range(32)):
    problems.append("intervals for %d of 32 ports" % len(intervals))
wrong = [port for port, value in intervals.items() if abs(value - expected) > 0.01]
if wrong:
    problems.append("%d ports off %.2f cycles" % (len(wrong), expected))
for line in lines:
    if line.startswith("ERROR") or line.startswith("%Error"):
        print("  " + line)
        break
if intervals:
    print("LANES=%d: INFO %s, beat every %.2f to %.2f cycles on %d ports, expected %.2f" % (
        lanes, info[0].split()[-1] if len(info) == 1 else "?", min(intervals.values()),
        max(intervals.values()), len(intervals), expected))
if problems:
    print("LANES=%d: FAIL (%s), see %s" % (lanes, "; ".join(problems), path))
    sys.exit(1)
print("LANES=%d: pass" % lanes)
EOF
  [ $? -ne 0 ] && status=1
done

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

if [ $status -ne 0 ]; then
  echo "LANES FAIL"
  exit 1
fi
echo "LANES PASS"
