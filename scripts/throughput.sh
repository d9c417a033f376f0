#!/bin/bash
# Workload run over the accepted entry counts, with spread and with random cache banks
set -euo pipefail
cd "$(dirname "$0")/.."

# The design description and the limits file name the block; the goal is the limits' issue rate.
design=${THROUGHPUT_DESIGN:-design.json}
limits=${THROUGHPUT_LIMITS:-signoff/liq.limits.toml}
goal=$(python3 -c 'import sys, tomllib; print(next(g["min"] for g in tomllib.load(open(sys.argv[1], "rb"))["goal"] if g["figure"] == "bench_gloads_per_s"))' "$limits")
out=${OUT:-build/throughput}
sim=${THROUGHPUT_SIM:-}
if [ -z "$sim" ]; then
  echo "throughput: FAIL: THROUGHPUT_SIM does not name the simulator's command line"
  exit 1
fi
macros="macros/fakeregfile_128x64.v macros/fakeregfile_32x46.v macros/ICGx1_ASAP7_75t_R.v"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
include=$(python3 -c 'import json, sys; print(" ".join("-I" + d for d in json.load(open(sys.argv[1]))["bench"]["inc"]))' "$design")
period=$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' "$design")
top=$(echo "$rtl" | tr ' ' '\n' | grep -E '(^|/)liq\.sv$')
status=0

for entries in ${ENTRIES:-12 14 16 24}; do
  dir=$out/entries_$entries
  mkdir -p "$dir"

  # The bench instantiates the block with its default size and reads it from CONFIG, so each size builds from a
  # copy of the top whose default is changed.
  sed -E "s/(parameter[[:space:]]+int[[:space:]]+ENTRIES_PER_BANK[[:space:]]*=[[:space:]]*)[0-9]+/\1$entries/" \
    "$top" > "$dir/liq.sv"
  if ! grep -Eq "ENTRIES_PER_BANK[[:space:]]*=[[:space:]]*$entries" "$dir/liq.sv"; then
    echo "entries $entries: no ENTRIES_PER_BANK default found in $top"
    exit 1
  fi
  files=$(echo "$rtl" | sed "s#$top#$dir/liq.sv#")

  # Spread banks give four loads of four different cache banks in every cycle and are held to the goal.
  # Random banks let loads of one cycle meet in a cache bank, and their rate is only reported.
  for banks in spread random; do
    log=$dir/workload_$banks.log
    exit_code=0
    $sim $include --top liq_tb $files $macros $bench \
      +test=workload +banks=$banks +period_ns=$period > "$log" 2>&1 || exit_code=$?

    last=$(grep -v '^[[:space:]]*$' "$log" | grep -v '^- ' | tail -n 1)
    figure=$(awk '$1 == "FIGURE" && $2 == "gloads_per_s" {print $3}' "$log")
    window=$(grep '^workload window' "$log" || true)
    echo "entries $entries, $banks banks: gloads_per_s ${figure:-none}, $last (${window#workload window: })"
    if [ "$exit_code" -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ -z "$figure" ]; then
      echo "entries $entries, $banks banks: FAIL, simulator exit $exit_code; see $log"
      status=1
    elif [ "$banks" = spread ] && ! awk -v f="$figure" -v g="$goal" 'BEGIN {exit !(f >= g)}'; then
      echo "entries $entries, spread banks: FAIL, $figure G loads/s at $period ns is below the goal of $goal"
      status=1
    fi
  done
done
exit $status
