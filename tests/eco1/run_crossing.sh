#!/usr/bin/env bash
# Frame-done crossing check

set -u
cd "$(dirname "$0")/../.." || exit 2
here=tests/eco1/crossing
rtl=build/eco1/src/rtl
work=build/eco1/unit/crossing
seeds=40
bits=24
selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --bits) bits=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) echo "usage: tests/eco1/run_crossing.sh [--rtl DIR] [--work DIR] [--seeds N] [--bits 24|32] [--selftest]"; exit 2 ;;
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

# Build the bench on one copy of the RTL, with the synchronizer that may hold a changed input for a cycle.
build() {
  local source=$1
  local objects=$2
  echo "crossing: building from $source, $bits-bit count"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module crossing_tb --Mdir "$objects" \
    -o simv "+define+COUNT_BITS=$bits" "$here/crossing_tb.sv" "$here/crossing_top.v" "$here/rmsc_sync_jitter.v" \
    "$source/rmsc_cdc.v" "$source/rmsc_regs.v" $(gated_files "$source") > "$objects.build.log" 2>&1 || \
    { echo "crossing: build failed, see $objects.build.log"; return 1; }
}

# Run every case for each seed, with and without the jitter, and count the runs that fail.
run_all() {
  local objects=$1
  local failed=0
  local runs=0
  for test in basic wide wide_stream pending hreset_mid hreset_queued rst_end hreset_end read_stream; do
    # The queued case needs the done event one cycle late every time, so it runs without the random jitter.
    local late=""
    local variants=("" +jitter)
    if [ "$test" = hreset_queued ]; then
      late=+late_done
      variants=("")
    fi
    for jitter in "${variants[@]}"; do
      local misses=0
      for seed in $(seq 1 "$seeds"); do
        # Move rst_n from four cycles before the frame's end to ten after it, a step a seed.
        "$objects/simv" +test=$test +seed=$seed +offset=$((seed % 15 - 4)) $late $jitter > "$objects.run.log" 2>&1
        runs=$((runs + 1))
        if ! grep -q "^UNIT PASS" "$objects.run.log"; then
          misses=$((misses + 1))
          cp "$objects.run.log" "$objects.$test${jitter:+.jitter}.$seed.log"
        fi
      done
      echo "crossing: $test ${jitter:-(plain)}: $misses of $seeds seeds failed"
      failed=$((failed + misses))
    done
  done
  echo "crossing: $runs runs, $failed failed"
  [ "$failed" -eq 0 ]
}

rm -rf "$work"
mkdir -p "$work"

if [ $selftest -eq 0 ]; then
  if build "$rtl" "$work/obj" && run_all "$work/obj"; then
    echo "PASS: frame-done crossing check"
    exit 0
  fi
  echo "FAIL: frame-done crossing check"
  exit 1
fi

# Take out the queued frame and the report flag, which the check must reject.
bad=$work/unqueued
mkdir -p "$bad"
cp "$rtl/rmsc_cdc.v" "$rtl/rmsc_regs.v" "$bad/"
sed -i "s/busy_hclk <= frame_queued;/busy_hclk <= 1'b0;/; s/if (frame_done \& report_frame) begin/if (frame_done) begin/" \
  "$bad/rmsc_cdc.v"
if grep -q "busy_hclk <= frame_queued;\|frame_done & report_frame" "$bad/rmsc_cdc.v"; then
  echo "FAIL: selftest could not take the fix out of rmsc_cdc.v"
  exit 1
fi
echo "selftest: rmsc_cdc.v without the queued frame and the report flag"
if build "$bad" "$work/obj_selftest" && run_all "$work/obj_selftest"; then
  echo "FAIL: selftest, the crossing check passed without the fix"
  exit 1
fi
echo "PASS: selftest, the crossing check fails without the fix"
