#!/bin/bash
# ============================================================================
# xcheck.sh : four-state Icarus check of control outputs after reset
# ============================================================================
# Usage: scripts/xcheck.sh [RTL file ...]
# Without arguments the RTL list comes from design.json ("files").

set -u
cd "$(dirname "$0")/.."

work=build/xcheck
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

if [ $# -gt 0 ]; then
  rtl=("$@")
elif [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c '
import glob, json
for pattern in json.load(open("design.json"))["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        raise SystemExit("design.json: nothing matches " + pattern)
    print("\n".join(matches))
') || { echo "xcheck: cannot read the file list from design.json"; echo "XCHECK FAIL"; exit 1; }
else
  rtl=(rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv)
fi

# The kit's dff.v repeats the flip-flops of the SEQ file and empty.v holds
# only physical cells, so the four library files are read alone.
if [ -z "${FLOW_HOME:-}" ]; then
  echo "xcheck: FLOW_HOME is not set"
  echo "XCHECK FAIL"
  exit 1
fi
cells=("$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
macro=rtl/macro/fakeregfile_128x64.sv

for file in "${rtl[@]}" "${cells[@]}" "$macro" tb/xcheck_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "xcheck: missing $file"
    echo "XCHECK FAIL"
    exit 1
  fi
done

# ---------------------------------------------------------------------------
# Compile and run
# ---------------------------------------------------------------------------

if ! iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb \
    "${cells[@]}" "$macro" "${rtl[@]}" tb/xcheck_tb.sv > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "xcheck: iverilog failed"
  echo "XCHECK FAIL"
  exit 1
fi

timeout 600 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
if [ $status -ne 0 ] || [ "$(grep -v '^\(VCD\|.*\$finish\)' "$work/run.log" | tail -n 1)" != "XCHECK PASS" ]; then
  echo "XCHECK FAIL"
  exit 1
fi
