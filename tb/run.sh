#!/usr/bin/env bash
# usage: tb/run.sh [run ...], with runs named as in the list below (review_a, random,seed=2), all by default
set -euo pipefail

cd "$(dirname "$0")/.."
build=${TB_BUILD:-build/tb}
mkdir -p "$build"

missing=0
for file in rtl/common/*.sv rtl/ihp/*.sv rtl/part/*.sv rtl/top/*.sv; do
  if ! grep -qx "$file" tb/files.f; then
    echo "tb/files.f does not list $file"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  exit 1
fi

sources=$(grep -v '^-' tb/files.f | sed "s#\$PDK_ROOT#$PDK_ROOT#")
stale=1
if [ -x "$build/obj/meb_tb" ]; then
  stale=0
  for file in $sources tb/*.svh tb/files.f tb/run.sh; do
    if [ "$file" -nt "$build/obj/meb_tb" ]; then
      stale=1
    fi
  done
fi

if [ "$stale" -eq 1 ]; then
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module meb_tb \
    --Mdir "$build/obj" -o meb_tb -j 4 -f tb/files.f > "$build/build.log" 2>&1 || {
    tail -n 40 "$build/build.log"
    exit 1
  }
fi

runs=(
  "+test=workload"
  "+test=idle"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=resets"
  "+test=review_a"
  "+test=review_b"
  "+test=review_c"
  "+test=protocol_a"
  "+test=protocol_b"
  "+test=gating"
)

status=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/+//g' -e 's/ /,/g' -e 's/test=//')
  if [ "$#" -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
    continue
  fi
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/meb_tb" $run ${TB_ARGS:-} +period_ns=8.680 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  # the simulator's own report and the figures follow the verdict
  verdict=$(grep -v -E '^(- |FIGURE )' "$log" | tail -n 1)
  if [ "$verdict" != "BENCH PASS" ] || grep -q -E '%Error|%Fatal' "$log"; then
    verdict="FAIL: $(grep -m 1 -E '%Error|%Fatal|BENCH FAIL' "$log" || echo "$verdict")"
    status=1
  fi
  printf '%-16s %6.1f s  %s\n' "$name" "$seconds" "$verdict"
done
printf '%-16s %6.1f s\n' "total" "$total"
exit "$status"
