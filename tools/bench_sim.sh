#!/usr/bin/env bash
# Testbench runs with Poppy

set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: tools/bench_sim.sh LOG FILELIST [PLUSARG ...]" >&2
  exit 2
fi
log=$(realpath -m -s "$1")
list=$(realpath -s "$2") || exit 2
shift 2
mkdir -p "$(dirname "$log")" || exit 2

# fail plainly without the simulator
if ! command -v poppy > /dev/null; then
  echo "bench_sim: poppy is not on the PATH, so the bench cannot run" | tee "$log" >&2
  exit 2
fi

# The bench reads its cases relative to the project root, so run it from the
# caller's folder. Poppy builds and runs in one call and leaves no files there.
poppy sim -f "$list" --top rmsc_tb --seed 1 --threads 1 --build-threads 2 "$@" > "$log" 2>&1
