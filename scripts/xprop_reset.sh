#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}

case "$level" in
  meb_part)
    harness=xprop_reset_part
    outputs="slot_closed rd_valid rd_last cfg_ack"
    ;;
  meb_top)
    harness=xprop_reset_top
    outputs="ul_valid ul_data"
    ;;
  *)
    echo "FAIL xprop: the level must be meb_part or meb_top, not '$level'"
    exit 1
    ;;
esac
shift
if [ $# -lt 1 ]; then
  echo "FAIL xprop $level: no netlist given (the level's own first, then its blocks')"
  exit 1
fi

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
out=${XPROP_OUT:-${TARGETS_OUT:-$root/build/targets}/xprop/$level}
mkdir -p "$out"

# kit cell and memory models, the netlists and the harness
{
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for macro in 512x32 512x16 256x32; do
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_${macro}_c2_bm_bist.v"
  done
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  for netlist in "$@"; do
    realpath -m "$netlist"
  done
  echo "$root/scripts/$harness.sv"
} > "$out/files.f"
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "FAIL xprop $level: $file is missing"
    exit 1
  fi
done < "$out/files.f"

# simulation
"$root/tools/hooks/xprop.sh" "$out/files.f" "$harness" "$out/run.log"
status=$?
grep -E '^(PASS|FAIL|unknown) ' "$out/run.log"
if [ $status -ne 0 ]; then
  echo "FAIL xprop $level: the simulator exited $status; see $out/run.log"
  tail -5 "$out/run.log"
  exit 1
fi

# every output has its verdict
failed=0
for name in $outputs; do
  if ! grep -q "^PASS xprop $name " "$out/run.log"; then
    grep -q "^FAIL xprop $name " "$out/run.log" || echo "FAIL xprop $level: no verdict for $name in $out/run.log"
    failed=1
  fi
done
exit $failed
