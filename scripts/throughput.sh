#!/bin/bash
# Workload run over the accepted entry counts, with spread and with random cache banks
set -euo pipefail
cd "$(dirname "$0")/.."

goal=3.4
out=${OUT:-build/throughput}
threads=${THREADS:-4}
macros="macros/fakeregfile_128x64.v macros/fakeregfile_32x46.v macros/ICGx1_ASAP7_75t_R.v"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
status=0

for entries in ${ENTRIES:-12 14 16 24}; do
  dir=$out/entries_$entries
  mkdir -p "$dir"

  # The bench instantiates the block with its default size and reads it from CONFIG, so each size builds from a
  # copy of the top whose default is changed.
  sed -E "s/(parameter[[:space:]]+int[[:space:]]+ENTRIES_PER_BANK[[:space:]]*=[[:space:]]*)[0-9]+/\1$entries/" \
    rtl/liq.sv > "$dir/liq.sv"
  if ! grep -Eq "ENTRIES_PER_BANK[[:space:]]*=[[:space:]]*$entries" "$dir/liq.sv"; then
    echo "entries $entries: no ENTRIES_PER_BANK default found in rtl/liq.sv"
    exit 1
  fi
  files=$(echo "$rtl" | sed "s#rtl/liq.sv#$dir/liq.sv#")

  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb \
    --top-module liq_tb --Mdir "$dir/obj" -o liq_tb \
    $files $macros model/liq_ref.sv tb/liq_tb.sv > "$dir/build.log" 2>&1 \
    || { tail -n 20 "$dir/build.log"; exit 1; }

  # Spread banks give four loads of four different cache banks in every cycle and are held to the goal.
  # Random banks let loads of one cycle meet in a cache bank, and their rate is only reported.
  for banks in spread random; do
    log=$dir/workload_$banks.log
    "$dir/obj/liq_tb" +test=workload +banks=$banks +period_ns=1.176 > "$log" 2>&1 || true

    last=$(grep -v '^[[:space:]]*$' "$log" | grep -v '^- ' | tail -n 1)
    figure=$(awk '$1 == "FIGURE" && $2 == "gloads_per_s" {print $3}' "$log")
    window=$(grep '^workload window' "$log" || true)
    echo "entries $entries, $banks banks: gloads_per_s ${figure:-none}, $last (${window#workload window: })"
    if [ "$last" != "BENCH PASS" ] || [ -z "$figure" ]; then
      status=1
    elif [ "$banks" = spread ] && ! awk -v f="$figure" -v g="$goal" 'BEGIN {exit !(f >= g)}'; then
      status=1
    fi
  done
done
exit $status
