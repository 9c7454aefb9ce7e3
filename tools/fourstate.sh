#!/usr/bin/env bash
# Four-state simulation with Poppy

set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/fourstate.sh LOG TOP FILELIST [PLUSARG ...]" >&2
  exit 2
fi
log=$(realpath -m -s "$1")
top=$2
list=$(realpath -s "$3") || exit 2
shift 3

# fail plainly without the simulator
if ! command -v poppy > /dev/null; then
  echo "fourstate: poppy is not on the PATH, so the four-state run cannot start" | tee "$log" >&2
  exit 2
fi

# Poppy runs in four states by default, with every register at X. Keep the
# run to one thread and the build to two, and work beside the log.
cd "$(dirname "$log")" || exit 2
poppy sim -f "$list" --top "$top" --seed 1 --threads 1 --build-threads 2 "$@" > "$log" 2>&1
