#!/bin/bash
# ============================================================================
# run_latency.sh : latency monitors over every run of the top bench
# ============================================================================
# Usage: tb/run_latency.sh [+plusarg ...]
# Each run of design.json's bench runs once, with the given plusargs added.

set -u
cd "$(dirname "$0")/.."

work=build/tb-latency
threads=3
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Sources and runs
# ---------------------------------------------------------------------------

listing=$(python3 -c '
import glob, json
design = json.load(open("design.json"))
for pattern in design["files"] + design["bench"]["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        raise SystemExit("design.json: nothing matches " + pattern)
    print("file " + " ".join(matches))
for plusargs in design["bench"]["plusargs"]:
    print("run " + plusargs)
print("period +period_ns=%g" % design["clocks"][0]["period_ns"])
') || { echo "latency: cannot read design.json"; echo "LATENCY FAIL"; exit 1; }

sources=(tb/rdu_latency_cells.sv rtl/macro/fakeregfile_128x64.sv)
runs=()
period=""
while read -r kind rest; do
  case "$kind" in
    file)   read -r -a more <<< "$rest"; sources+=("${more[@]}") ;;
    run)    runs+=("$rest") ;;
    period) period="$rest" ;;
  esac
done <<< "$listing"
sources+=(tb/rdu_latency_tb.sv)

if [ ${#runs[@]} -eq 0 ] || [ -z "$period" ]; then
  echo "latency: design.json names no bench runs or no clock"
  echo "LATENCY FAIL"
  exit 1
fi

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
    --top-module rdu_latency_tb -Itb -j "$threads" --Mdir "$work/obj" -o latency \
    "${sources[@]}" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "latency: build failed, see $work/build.log"
  echo "LATENCY FAIL"
  exit 1
fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

rm -rf "$work/runs"
mkdir -p "$work/runs"

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$work/runs/$name.log"
  read -r -a arguments <<< "$run"
  timeout 600 "$work/obj/latency" "${arguments[@]}" "$@" "$period" > "$log" 2>&1
  code=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  receive=$(grep -E '^LATENCY receive ' "$log")
  crossbar=$(grep -E '^LATENCY crossbar ' "$log")
  if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log" \
      || [ -z "$receive" ] || [ -z "$crossbar" ]; then
    status=1
    echo "$name: FAIL (exit $code)"
    grep -E '^ERROR|^%Error|Assertion failed' "$log" | head -3
  else
    echo "$name: pass"
  fi
  [ -n "$receive" ] && echo "  $receive"
  [ -n "$crossbar" ] && echo "  $crossbar"
done

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

python3 - "$work/runs" <<'EOF'
import glob, re, sys
receive, crossbar = [], []
for path in glob.glob(sys.argv[1] + "/*.log"):
    text = open(path).read()
    receive += [tuple(map(int, match)) for match in re.findall(
        r"^LATENCY receive max (\d+) cycles over (\d+) bank writes; (\d+) writes not held by the drain FIFO, max (\d+)", text, re.M)]
    crossbar += [tuple(map(int, match)) for match in re.findall(
        r"^LATENCY crossbar max (\d+) cycles over (\d+) flits; (\d+) flits without contention, max (\d+)", text, re.M)]
if not receive or not crossbar or not sum(entry[2] for entry in receive) or not sum(entry[2] for entry in crossbar):
    print("latency: no write or flit was judged against a limit")
    sys.exit(1)
print("receive to bank write: max %d cycles over %d writes; max %d over %d writes not held by the drain FIFO" % (
    max(entry[0] for entry in receive), sum(entry[1] for entry in receive),
    max(entry[3] for entry in receive), sum(entry[2] for entry in receive)))
print("slice to slice: max %d cycles over %d flits; max %d over %d flits without contention" % (
    max(entry[0] for entry in crossbar), sum(entry[1] for entry in crossbar),
    max(entry[3] for entry in crossbar), sum(entry[2] for entry in crossbar)))
EOF
[ $? -ne 0 ] && status=1

if [ $status -ne 0 ]; then
  echo "LATENCY FAIL"
  exit 1
fi
echo "LATENCY PASS"
