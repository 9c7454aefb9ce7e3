#!/usr/bin/env bash
# Release run of every configuration

set -uo pipefail
cd "$(dirname "$0")/.." || exit 2

make_program=${RELEASE_MAKE:-make}
signoff_command=${RELEASE_SIGNOFF:-signoff run}
lock_dir=build/signoff
record=build/signoff/release

# One sign-off run holds the slot at a time, because a whole run of rmsc_refs3 peaked at 26.7 GB
# and two would not fit in the machine's 47 GB. A run started from a chain gives the chain's lock
# back while it waits and runs, so the chain goes on with its next layout, and takes it again
# before its own checks walk the layout's stamps.
if [ "${1:-}" = "--slot" ]; then
  shift
  bars=()
  if [ "${1:-}" = "--release-bars" ]; then
    bars=(--release)
    shift
  fi
  chain_fd=${RELEASE_CHAIN_FD:-}
  mkdir -p "$lock_dir"
  if [ -n "$chain_fd" ]; then
    flock -u "$chain_fd" || { echo "release: FAIL: cannot release the chain lock on fd $chain_fd"; exit 1; }
  fi
  echo "release: $1 waits for the sign-off slot at $(date +%H:%M:%S)${bars[*]:+, with the release bars}"
  flock -o "$lock_dir/.slot" bash -c 'echo "release: $1 took the sign-off slot at $(date +%H:%M:%S)"; shift; exec "$@"' \
    slot "$1" $signoff_command "$@" ${bars[@]+"${bars[@]}"}
  status=$?
  echo "release: $1 left the sign-off slot at $(date +%H:%M:%S), exit $status"
  # A run with the release bars must leave release true in its report.
  if [ ${#bars[@]} -gt 0 ]; then
    out=""
    previous=""
    for word in "$@"; do
      [ "$previous" = "--out" ] && out=$word
      previous=$word
    done
    if python3 -c 'import json, sys; sys.exit(0 if json.load(open(sys.argv[1])).get("release") is True else 1)' \
      "$out/report.json" 2> /dev/null; then
      echo "release: $1 ran with the release bars: $out/report.json gives release true"
    else
      echo "release: FAIL: $1 was to run with the release bars, and $out/report.json does not give release true"
      status=1
    fi
  fi
  if [ -n "$chain_fd" ]; then
    flock "$chain_fd" || { echo "release: FAIL: cannot take the chain lock again"; exit 1; }
  fi
  exit $status
fi

command -v flock > /dev/null || { echo "release: FAIL: flock of util-linux is not installed"; exit 1; }
command -v python3 > /dev/null || { echo "release: FAIL: python3 is not installed"; exit 1; }
mkdir -p "$record" || exit 1

# Every sign-off recipe must take the slot through SIGNOFF_RUN, or two runs could meet in memory.
# Read the recipes from make's database, because a dry run would execute them: each is one line
# with a sub-make.
database=$("$make_program" -p -q FORCE 2> /dev/null)
for name in rmsc eco1 eco2 refs3 spares; do
  recipe=$(awk -v target="signoff-$name:" '$1 == target { found = 1; next } found && /^\t/ { print } found && /^$/ { exit }' <<< "$database")
  if [ -z "$recipe" ]; then
    echo "release: FAIL: make has no recipe for signoff-$name"
    exit 1
  fi
  if ! grep -qF -e '$(SIGNOFF_RUN)' -e '${SIGNOFF_RUN}' <<< "$recipe"; then
    echo "release: FAIL: signoff-$name does not run the sign-off command through SIGNOFF_RUN"
    exit 1
  fi
done
rm -f "$record"/*.status "$record"/*.log build/signoff/peak_memory.txt
begun=$(date +%s)
echo "release: started $(date '+%Y-%m-%d %H:%M'), logs in $record"

# Watch every sign-off run from outside for its peak memory.
python3 scripts/peak_memory.py --interval 5 --out build/signoff/peak_memory.txt > "$record/peak_memory.log" 2>&1 &
sampler=$!

# The configurations whose sign-off runs with the release bars (--release), so that the bars of
# the release that this run makes are judged on the release run's own build.
release_bars=" spares "

# run one part into its own log and note its result
run_part() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "release: $name started at $(date +%H:%M)"
  "$@" > "$record/$name.log" 2>&1
  local status=$?
  local minutes=$(( ($(date +%s) - start + 30) / 60 ))
  echo "$status $minutes" > "$record/$name.status"
  if [ "$status" -eq 0 ]; then
    echo "release: $name passed in $minutes min"
  else
    echo "release: $name FAILED in $minutes min, exit $status, log $record/$name.log"
  fi
  return "$status"
}

skip_part() {
  echo "skipped 0 $2" > "$record/$1.status"
  echo "release: $1 not run, $2"
}

# Build a layout under its chain's lock, then hand the lock to its sign-off make in the
# background. Every make of a chain walks the same input stamps, which are rewritten on each
# walk, so no two makes of one chain may walk at once.
layout_then_signoff() {
  local chain=$1
  local name=$2
  shift 2
  local fd
  exec {fd}> "$lock_dir/.chain-$chain"
  flock "$fd"
  if run_part "$name-layout" "$make_program" "$@" {fd}>&-; then
    (
      export RELEASE_CHAIN_FD=$fd
      local slot="bash scripts/release_run.sh --slot"
      [[ $release_bars == *" $name "* ]] && slot="$slot --release-bars"
      run_part "signoff-$name" "$make_program" "signoff-$name" SIGNOFF_RUN="$slot"
      flock -u "$fd"
    ) &
    exec {fd}>&-
    return 0
  fi
  exec {fd}>&-
  skip_part "signoff-$name" "its layout failed"
  return 1
}

# 1.0, its ECOs 1.1 and 1.2, then the check of their rebuilt DEFs
rmsc_chain() {
  if layout_then_signoff rmsc rmsc gds &&
    layout_then_signoff rmsc eco1 eco1-gds &&
    layout_then_signoff rmsc eco2 eco2-gds; then
    run_part start-def flock "$lock_dir/.chain-rmsc" "$make_program" start-def
  else
    for part in eco1-layout signoff-eco1 eco2-layout signoff-eco2 start-def; do
      [ -f "$record/$part.status" ] || skip_part "$part" "a layout before it failed"
    done
  fi
  wait
}

# the three-reference level of 2.0, then its spare cells of 2.1
refs3_chain() {
  if layout_then_signoff refs3 refs3 refs3-gds refs3-synth; then
    run_part refs3-def flock "$lock_dir/.chain-refs3" "$make_program" -k refs3-def-check refs3-def-check-selftest
    if layout_then_signoff refs3 spares spares-gds; then
      run_part spares-def flock "$lock_dir/.chain-refs3" "$make_program" -k spares-def-check spares-def-check-selftest
    else
      skip_part spares-def "the spare layout failed"
    fi
  else
    skip_part refs3-def "the layout of rmsc_refs3 failed"
    skip_part spares-layout "the layout of rmsc_refs3 failed"
    skip_part signoff-spares "the layout of rmsc_refs3 failed"
    skip_part spares-def "the layout of rmsc_refs3 failed"
  fi
  wait
}

# Build the grade file, which both chains read, and the synthesis of 1.0 once before the chains fork.
if run_part prerequisites "$make_program" grade synth; then
  rmsc_chain &
  chains=$!
  refs3_chain &
  wait "$chains" $!
else
  for part in rmsc-layout signoff-rmsc eco1-layout signoff-eco1 eco2-layout signoff-eco2 start-def \
    refs3-layout signoff-refs3 refs3-def spares-layout signoff-spares spares-def; do
    skip_part "$part" "the grade file or the synthesis of 1.0 failed"
  done
fi

# results of every part
status=0
echo
printf "%-16s %-8s %8s\n" part result minutes
for part in prerequisites rmsc-layout signoff-rmsc eco1-layout signoff-eco1 eco2-layout signoff-eco2 start-def \
  refs3-layout signoff-refs3 refs3-def spares-layout signoff-spares spares-def; do
  if [ ! -f "$record/$part.status" ]; then
    printf "%-16s %-8s %8s\n" "$part" "LOST" "-"
    status=1
    continue
  fi
  read -r code minutes _ < "$record/$part.status"
  if [ "$code" = "0" ]; then
    printf "%-16s %-8s %8s\n" "$part" "pass" "$minutes"
  elif [ "$code" = "skipped" ]; then
    printf "%-16s %-8s %8s\n" "$part" "not run" "-"
    status=1
  else
    printf "%-16s %-8s %8s\n" "$part" "FAIL" "$minutes"
    status=1
  fi
done

# verdicts and rebuilt DEFs
echo
for part in rmsc eco1 eco2 refs3 spares; do
  log=$record/signoff-$part.log
  [ -f "$log" ] || continue
  grep -h "^SIGNOFF " "$log" || echo "signoff-$part: no verdict line in $log"
done
for part in start-def refs3-def spares-def; do
  [ -f "$record/$part.log" ] && grep -h "^start_def:" "$record/$part.log"
done

# Stop the sampler and show its table.
echo
kill -TERM "$sampler" 2> /dev/null
wait "$sampler"
if [ $? -ne 0 ] || [ ! -s build/signoff/peak_memory.txt ]; then
  cat "$record/peak_memory.log"
  echo "release: FAIL: no peak memory table"
  status=1
else
  cat build/signoff/peak_memory.txt
fi

echo
elapsed=$(( $(date +%s) - begun ))
echo "release: $(( elapsed / 60 )) min $(( elapsed % 60 )) s elapsed, exit $status"
exit $status
