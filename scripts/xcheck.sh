#!/usr/bin/env bash
# usage: scripts/xcheck.sh [RTL_ROOT]
# RTL_ROOT holds the design files named in design.json, default the checkout
set -euo pipefail

cd "$(dirname "$0")/.."
rtl_root=${1:-.}
work=build/checks/xcheck
mkdir -p "$work"

for tool in iverilog vvp python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "xcheck: $tool not found"
    echo "XCHECK FAIL"
    exit 1
  fi
done

# the kit's 256x32 model ORs a write into the old word and has a specify block
# that Icarus can't parse, so a corrected copy is simulated
kit_ram=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/fakeram7_256x32.v
if [ ! -f "$kit_ram" ]; then
  echo "xcheck: $kit_ram not found"
  echo "XCHECK FAIL"
  exit 1
fi
sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
    -e '/^ *specify/,/^ *endspecify/d' "$kit_ram" > "$work/fakeram7_256x32.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram7_256x32.v"; then
  echo "xcheck: the write of $kit_ram was not corrected"
  echo "XCHECK FAIL"
  exit 1
fi

# design files without the sensor's black box, which the model replaces
design_files=$(python3 -c '
import json, sys
files = json.load(open("design.json"))["files"]
print(" ".join(sys.argv[1] + "/" + f for f in files if not f.startswith("views/")))
' "$rtl_root")

iverilog -g2012 -o "$work/xcheck.vvp" -s fbc_xcheck_tb \
  tb/fbc_sensor_stimulus.sv \
  $design_files \
  models/fakeram7_128x64.sv \
  models/fbc_sensor.sv \
  "$work/fakeram7_256x32.v" \
  tests/models/icg_model.v \
  tests/xcheck_tb.sv || { echo "XCHECK FAIL  the bench did not compile"; exit 1; }

status=0
timeout 300 vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1 || status=$?
grep -v '\$finish called' "$work/xcheck.log" || true

if [ "$status" -ne 0 ]; then
  echo "XCHECK FAIL  simulation ended with status $status"
  exit 1
fi
if ! tail -n 3 "$work/xcheck.log" | grep -q '^XCHECK PASS'; then
  grep -q '^XCHECK FAIL' "$work/xcheck.log" || echo "XCHECK FAIL  the bench gave no verdict"
  exit 1
fi
