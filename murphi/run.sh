#!/bin/sh
# Check the Murphi models: any error, deadlock, unhit cover, missing tool or overrun fails

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$(dirname "$here")/build/murphi}
threads=4
limit=300

if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur not found (Debian package rumur)"
  exit 1
fi
mkdir -p "$out" || exit 1

status=0
for model in ${*:-liq_messages liq_pipeline}; do
  log=$out/$model.log
  if ! rumur --threads $threads --output "$out/$model.c" "$here/$model.m" > "$out/$model.gen.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread >> "$out/$model.gen.log" 2>&1; then
    echo "$model: FAIL, does not build (see $out/$model.gen.log)"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout $limit "$out/$model" > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log")

  # The verifier exits non-zero on an error; the summary line must be there as well.
  if [ $rc -eq 124 ]; then
    verdict="FAIL, cut at $limit s"
  elif [ $rc -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$states" ]; then
    verdict="FAIL, $(grep -m1 -E 'failed|deadlock$|not hit' "$log" | sed 's/^[[:space:]]*//')"
  else
    verdict="PASS"
  fi
  case $verdict in PASS) ;; *) status=1 ;; esac
  echo "$model: $verdict, ${states:-?} states in $seconds s on $threads threads (log $log)"
done
exit $status
