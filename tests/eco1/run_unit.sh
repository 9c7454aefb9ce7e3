#!/usr/bin/env bash
# Frame cycle count unit check

set -u
cd "$(dirname "$0")/../.." || exit 2
here=tests/eco1/unit
rtl=build/eco1/src/rtl
work=build/eco1/unit/count
jobs=4
selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) echo "usage: tests/eco1/run_unit.sh [--rtl DIR] [--work DIR] [--jobs N] [--selftest]"; exit 2 ;;
  esac
done
command -v verilator > /dev/null || { echo "FAIL: the simulator is not installed"; exit 1; }

# build and run the unit testbench on one copy of the RTL
run_unit() {
  local source=$1
  local objects=$2
  echo "unit: building from $source"
  if ! verilator --cc --exe --build --timing -O3 -Wno-fatal -j "$jobs" --top-module rmsc_cdc_tb --Mdir "$objects" \
      -o simv "$source/rmsc_cdc.v" "$source/rmsc_sync.v" "$here/rmsc_cdc_tb.sv" "$here/main.cpp" \
      > "$objects.build.log" 2>&1; then
    echo "unit: build failed, see $objects.build.log"
    return 1
  fi
  echo "unit: running, log $objects.log"
  "$objects/simv" > "$objects.log" 2>&1
  grep -v "^- " "$objects.log"
  grep -q "^UNIT PASS" "$objects.log" && ! grep -q "^ERROR" "$objects.log"
}

rm -rf "$work"
mkdir -p "$work"

if [ $selftest -eq 0 ]; then
  if run_unit "$rtl" "$work/obj"; then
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
sed -i 's/busy && cycle_count != 24.hFFFFFF/busy/' "$bad/rmsc_cdc.v"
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
