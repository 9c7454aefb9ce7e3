#!/usr/bin/env bash
# Four-state reset check

set -uo pipefail
cd "$(dirname "$0")/.." || exit 2
repo=$PWD

selftest=0
case "${1:-}" in
  "") ;;
  --selftest) selftest=1 ;;
  *) echo "usage: scripts/fourstate.sh [--selftest]" >&2; exit 2 ;;
esac

out=$(realpath -m -s "${FOURSTATE_DIR:-build/fourstate}")
mkdir -p "$out" || exit 2
passed=0
failed=0

pass() {
  passed=$((passed + 1))
  echo "pass: $1"
}

fail() {
  failed=$((failed + 1))
  echo "FAIL: $1"
}

finish() {
  echo "fourstate: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# The clock gate wrapper instantiates the kit's cell, so the run needs its model.
cell_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cell_models" ]; then
  fail "the kit's cell models are missing ($cell_models)"
  finish
fi

# list the given bench files, the RTL in a folder, the SRAM models and the cells
write_list() {
  local list=$1
  local rtl_dir=$2
  shift 2
  {
    printf '%s\n' "$@"
    ls "$rtl_dir"/*.v
    ls "$repo"/macros/*.v
    echo "$cell_models"
  } > "$list"
}

# Run the reset bench once. It sets run_passed, run_failed and run_complete,
# where a run that exits with an error or without its closing line counts as
# incomplete.
run_reset_bench() {
  local name=$1
  local list=$2
  shift 2
  local log=$out/$name.log
  echo "fourstate: running $name, log $log"
  tools/fourstate.sh "$log" rmsc_fourstate_tb "$list" "$@"
  local status=$?
  grep "^FAIL" "$log" 2> /dev/null | sed 's/^/  /'
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2> /dev/null | tail -n 1)
  if [ -z "$summary" ] || [ "$status" -ne 0 ]; then
    run_complete=0
    run_passed=0
    run_failed=0
    echo "fourstate: $name did not end cleanly (exit $status)"
    tail -n 5 "$log" 2> /dev/null
  else
    run_complete=1
    run_passed=${summary%% passed*}
    run_failed=${summary#*, }
    run_failed=${run_failed%% failed}
    echo "fourstate: $name: $summary"
  fi
}

bench=$(realpath -m "${FOURSTATE_BENCH:-$repo/tests/fourstate/rmsc_fourstate_tb.sv}")
rtl_dir=$(realpath -m "${FOURSTATE_RTL:-$repo/rtl}")
tb_dir=$(realpath -m "${FOURSTATE_TB:-$repo/tb}")
cases_dir=$(realpath -m "${FOURSTATE_CASES:-$repo/tests/cases}")

if [ "$selftest" -eq 0 ]; then
  write_list "$out/reset.f" "$rtl_dir" "$bench"

  # take both reset orders from the unknown start
  for first in bus core; do
    run_reset_bench "reset_${first}_first" "$out/reset.f" "+first=$first"
    if [ "$run_complete" -eq 1 ]; then
      passed=$((passed + run_passed))
      failed=$((failed + run_failed))
    else
      fail "reset check with the $first reset first did not run to its end"
    fi
  done

  # run the top testbench with X outside the frame
  # A level with another reference count names its bench define, such as +define+TB_NUM_REFS=3.
  write_list "$out/bench.f" "$rtl_dir" ${FOURSTATE_DEFINES:-} "$tb_dir"/ahb_checker.sv "$tb_dir"/ahb_master.sv \
    "$tb_dir"/rmsc_dma.sv "$tb_dir"/rmsc_tb.sv
  log=$out/edges_junk_x.log
  echo "fourstate: running +test=edges +junk=x, log $log"
  tools/fourstate.sh "$log" rmsc_tb "$out/bench.f" +test=edges +junk=x +period_ns=0.909 \
    +cases="$cases_dir"
  status=$?
  grep "ERROR:" "$log" 2> /dev/null | head -n 20 | sed 's/^/  /'
  if [ "$status" -eq 0 ] && grep -q "^samples outside the frame: x" "$log" && grep -q "^BENCH PASS" "$log" &&
     ! grep -q "^BENCH FAIL" "$log"; then
    pass "top testbench, +test=edges +junk=x"
  else
    fail "top testbench, +test=edges +junk=x"
  fi
  finish
fi

# Selftest: remove the reset of tile_ready from a copy of the RTL, which
# leaves the port unknown while rst_n is held.
mutant=$out/selftest/rtl
rm -rf "$mutant"
mkdir -p "$mutant"
cp "$repo"/rtl/*.v "$mutant"/
sed -i "/^ *tile_ready <= 1'b0;\$/d" "$mutant/rmsc_tile_loader.v"
if cmp -s "$repo/rtl/rmsc_tile_loader.v" "$mutant/rmsc_tile_loader.v"; then
  fail "the reset of tile_ready was not found in rtl/rmsc_tile_loader.v"
else
  write_list "$out/selftest/mutant.f" "$mutant" "$bench"
  run_reset_bench selftest_mutant "$out/selftest/mutant.f" +first=bus
  if [ "$run_complete" -eq 1 ] && [ "$run_failed" -gt 0 ] &&
     grep -q "^FAIL: tile_ready unknown" "$out/selftest_mutant.log"; then
    pass "the check finds tile_ready unknown without its reset"
  else
    fail "the check missed tile_ready without its reset"
  fi
fi

# a run that cannot build, here without the design, must not pass
printf '%s\n' "$bench" > "$out/selftest/bench_only.f"
run_reset_bench selftest_no_design "$out/selftest/bench_only.f"
if [ "$run_complete" -eq 0 ]; then
  pass "a run that cannot build counts as failed"
else
  fail "a run without the design reached its closing line"
fi
finish
