#!/usr/bin/env bash
# Frame cycle count unit check

set -u
cd "$(dirname "$0")/../.." || exit 2
here=tests/eco1/unit
rtl=build/eco1/src/rtl
work=build/eco1/unit/count
jobs=4
bits=24
selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --bits) bits=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) echo "usage: tests/eco1/run_unit.sh [--rtl DIR] [--work DIR] [--jobs N] [--bits 24|32] [--selftest]"; exit 2 ;;
  esac
done
case $bits in
  24|32) ;;
  *) echo "FAIL: --bits must be 24 or 32"; exit 2 ;;
esac
command -v verilator > /dev/null || { echo "FAIL: the simulator is not installed"; exit 1; }

# RTL with register clock gating also needs the gated bank, the gate wrapper and the kit's gate cell.
gated_files() {
  if [ -f "$1/rmsc_gated_register.v" ]; then
    echo "$1/rmsc_gated_register.v $1/rmsc_clock_gate.v"
    echo "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  fi
}

# build and run the unit testbench on one copy of the RTL
run_unit() {
  local source=$1
  local objects=$2
  echo "unit: building from $source, $bits-bit count"
  if ! verilator --cc --exe --build --timing -O3 -Wno-fatal -j "$jobs" --top-module rmsc_cdc_tb --Mdir "$objects" \
      -o simv "+define+COUNT_BITS=$bits" "$source/rmsc_cdc.v" "$source/rmsc_sync.v" $(gated_files "$source") \
      "$here/rmsc_cdc_tb.sv" "$here/main.cpp" > "$objects.build.log" 2>&1; then
    echo "unit: build failed, see $objects.build.log"
    return 1
  fi
  echo "unit: running, log $objects.log"
  "$objects/simv" > "$objects.log" 2>&1
  grep -v "^- " "$objects.log"
  grep -q "^UNIT PASS" "$objects.log" && ! grep -q "^ERROR" "$objects.log"
}

# Lint the whole RTL for width mismatches on the count's path to FRAME_CYCLES
check_widths() {
  local source=$1
  local log=$2
  local gate=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  echo "unit: linting the count's path in $source"
  if ! verilator --lint-only -Wno-fatal --top-module rmsc "$source"/*.v macros/*.v "$gate" > "$log" 2>&1; then
    echo "unit: lint failed, see $log"
    return 1
  fi
  if grep -A1 "^%Warning-WIDTH" "$log" | grep -q "cycle_hold\|cycle_count\|frame_cycles"; then
    grep "^%Warning-WIDTH" "$log" | grep "cycle_hold\|cycle_count\|frame_cycles"
    echo "unit: the count changes width on its way to FRAME_CYCLES"
    return 1
  fi
}

rm -rf "$work"
mkdir -p "$work"

if [ $selftest -eq 0 ]; then
  if check_widths "$rtl" "$work/lint.log" && run_unit "$rtl" "$work/obj"; then
    echo "PASS: unit check of rmsc_cdc"
    exit 0
  fi
  echo "FAIL: unit check of rmsc_cdc"
  exit 1
fi

# Remove the saturation test from a copy, which the check must reject.
bad=$work/no_saturation
mkdir -p "$bad"
cp "$rtl/rmsc_cdc.v" "$rtl/rmsc_sync.v" "$bad/"
sed -i -E "s/busy && cycle_count != [^)]+\)/busy)/" "$bad/rmsc_cdc.v"
if cmp -s "$rtl/rmsc_cdc.v" "$bad/rmsc_cdc.v"; then
  echo "FAIL: selftest could not remove the saturation test"
  exit 1
fi
echo "selftest: rmsc_cdc.v without its saturation test"
if run_unit "$bad" "$work/obj_selftest"; then
  echo "FAIL: selftest, the unit check passed without saturation"
  exit 1
fi
echo "PASS: selftest, the unit check fails without saturation"
