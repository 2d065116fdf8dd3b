#!/bin/bash
# Testbench runs of both levels

set -u
cd "$(dirname "$0")/.."

levels=${1:-all}
if [ "$levels" = all ]; then
  levels="carrier top"
fi
period_ns=0.889
run_timeout=300
failed=0

for level in $levels; do
  json=designs/llr_$level.json
  out=build/bench/$level
  if [ ! -f "$json" ]; then
    echo "FAIL $level: $json is missing"
    failed=1
    continue
  fi

  # Take files and runs from the design JSON, so that sign-off runs the same list
  top=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['bench']['top'])" "$json") || { failed=1; continue; }
  rtl=$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$json") || { failed=1; continue; }
  bench=$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$json") || { failed=1; continue; }
  mapfile -t runs < <(python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$json")

  # Build with our own simulation models of the macros and the clock gate
  mkdir -p "$out"
  flags="--binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT"
  sources="tb/models/*.sv $rtl $bench"
  # shellcheck disable=SC2086
  stamp=$( (echo "$flags $sources"; cat $sources) | sha1sum | cut -d ' ' -f 1)
  if [ -x "$out/obj/$top" ] && [ "$(cat "$out/build.stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "build $level: $top is up to date"
  else
    echo "build $level: $top"
    rm -f "$out/build.stamp"
    start=$(date +%s)
    # shellcheck disable=SC2086
    if ! verilator $flags --top-module "$top" --Mdir "$out/obj" -o "$top" $sources > "$out/build.log" 2>&1; then
      grep -m 5 '%Error' "$out/build.log"
      echo "FAIL $level: build, see $out/build.log"
      failed=1
      continue
    fi
    echo "$stamp" > "$out/build.stamp"
    echo "built $level in $(( $(date +%s) - start )) s"
  fi

  # Run every entry and judge it as sign-off does: the last line is BENCH PASS
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$out/run.$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout "$run_timeout" "$out/obj/$top" $run +period_ns=$period_ns > "$log" 2>&1
    code=$?
    seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
    last=$(grep -v -E '^- |^FIGURE |^SIGNOFF |^\s*$' "$log" | tail -n 1)
    figures=$(grep '^FIGURE ' "$log" | tr '\n' ' ')
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
      printf 'PASS %s %s (%.1f s) %s\n' "$level" "$name" "$seconds" "$figures"
    else
      printf 'FAIL %s %s (%.1f s, exit %d): %s\n' "$level" "$name" "$seconds" "$code" "$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' "$log")"
      echo "     see $log"
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "bench: FAILED"
  exit 1
fi
echo "bench: all runs passed"
