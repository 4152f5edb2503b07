#!/usr/bin/env bash
# usage: scripts/ref_gatesim.sh [run ...], with runs named as in tb/run.sh (review_a, random,seed=2), all by default
set -euo pipefail

cd "$(dirname "$0")/.."
design=${REF_DESIGN:-netlist}
build=${REF_GATESIM_BUILD:-build/ref/gatesim/$design}
part_netlist=${REF_PART_NETLIST:-build/ref/meb_part/synth/meb_part.v}
top_netlist=${REF_TOP_NETLIST:-build/ref/meb_top/synth/meb_top.v}
cell_models=${REF_CELL_MODELS:-kit}
jobs=${THREADS:-4}
run_limit=${REF_GATESIM_TIMEOUT:-3600}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
simulate=tools/hooks/four_state.sh

cannot_run() {
  echo "$*"
  printf '%-16s %s\n' "overall" "FAIL, cannot run"
  exit 2
}

for tool in bc timeout; do
  command -v "$tool" > /dev/null || cannot_run "$tool is not installed"
done
[ -x "$simulate" ] || cannot_run "no simulator hook $simulate"

# runs as tb/run.sh lists them
[ -f tb/run.sh ] || cannot_run "no file tb/run.sh"
mapfile -t listed < <(sed -n '/^runs=(/,/^)/p' tb/run.sh | sed -n 's/^ *"\(+test=.*\)"$/\1/p')
[ "${#listed[@]}" -gt 0 ] || cannot_run "no runs found in tb/run.sh"
runs=()
names=()
for run in "${listed[@]}"; do
  name=$(echo "$run" | sed -e 's/+//g' -e 's/ /,/g' -e 's/test=//')
  if [ "$#" -eq 0 ] || printf '%s\n' "$@" | grep -qx "$name"; then
    runs+=("$run")
    names+=("$name")
  fi
done
for wanted in "$@"; do
  printf '%s\n' "${names[@]}" | grep -qx "$wanted" || cannot_run "tb/run.sh has no run $wanted"
done

# the netlists, or the RTL with the sky130 wrappers to tell a synthesis fault from a model or bench fault
case "$design" in
  netlist) design_files=("$part_netlist" "$top_netlist") ;;
  rtl) design_files=(rtl/common/*.sv rtl/sky130/*.sv rtl/part/*.sv rtl/top/*.sv) ;;
  *) cannot_run "REF_DESIGN must be netlist or rtl, not $design" ;;
esac
for file in "${design_files[@]}" tb/meb_tb_pkg.sv tb/meb_tb.sv; do
  [ -f "$file" ] || cannot_run "no file $file"
done
mkdir -p "$build/cells"

# cell models
case "$cell_models" in
  kit)
    cells=("$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")
    defines=(+define+FUNCTIONAL +define+UNIT_DELAY=)
    ;;
  liberty)
    command -v yosys > /dev/null || cannot_run "yosys is not installed"
    liberty=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
    [ -f "$liberty" ] || cannot_run "no Liberty at $liberty"
    if [ ! -s "$build/cells/sky130_fd_sc_hd.v" ] || [ "$liberty" -nt "$build/cells/sky130_fd_sc_hd.v" ]; then
      TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $liberty; \
        write_verilog -noattr $build/cells/sky130_fd_sc_hd.v.part" > "$build/cells/yosys.log" 2>&1 || {
        tail -n 20 "$build/cells/yosys.log"
        cannot_run "yosys could not read $liberty"
      }
      mv "$build/cells/sky130_fd_sc_hd.v.part" "$build/cells/sky130_fd_sc_hd.v"
    fi

    # read_liberty drops the clock gate, whose function is a latch with no data pin
    cat > "$build/cells/sky130_fd_sc_hd__sdlclkp_1.v" <<'EOF'
module sky130_fd_sc_hd__sdlclkp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @(*) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
EOF
    cells=("$build/cells/sky130_fd_sc_hd.v" "$build/cells/sky130_fd_sc_hd__sdlclkp_1.v")
    defines=()
    ;;
  *)
    cannot_run "REF_CELL_MODELS must be liberty or kit, not $cell_models"
    ;;
esac

for cell in $(cat "${design_files[@]}" | sed -n 's/^ *\(sky130_fd_sc_hd__[a-z0-9_]*\) .*/\1/p' | sort -u); do
  if ! grep -q -E "^module $cell *\(" "${cells[@]}"; then
    cannot_run "no model of $cell"
  fi
done

# SRAM models, quiet
memories=()
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  source_model=$kit/sky130_sram_macros/verilog/$macro.v
  [ -f "$source_model" ] || cannot_run "no model at $source_model"
  sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$source_model" > "$build/cells/$macro.v"
  grep -q 'parameter VERBOSE = 0 ;' "$build/cells/$macro.v" || cannot_run "VERBOSE not found in $source_model"
  memories+=("$build/cells/$macro.v")
done

# file list of the bench
sources=("${cells[@]}" "${memories[@]}" "${design_files[@]}" tb/meb_tb_pkg.sv tb/meb_tb.sv)
{
  printf '%s\n' "${defines[@]}" "+incdir+$PWD/tb"
  for source in "${sources[@]}"; do
    realpath "$source"
  done
} > "$build/files.f"

# one four-state run from X, compiled with the run; its exit code goes to a file beside the log
run_one() {
  local name=$1 run=$2 start end code=0
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$run_limit" "$simulate" "$build/files.f" meb_tb "$build/$name.log" $run ${TB_ARGS:-} +period_ns=8.680 || code=$?
  end=$(date +%s.%N)
  echo "$code $(echo "$end - $start" | bc)" > "$build/$name.status"
}

# runs side by side, one thread each
rm -f "$build"/*.status
for index in "${!runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run_one "${names[$index]}" "${runs[$index]}" &
done
wait

status=0
total=0
done_runs=0
failed_runs=0
for index in "${!runs[@]}"; do
  name=${names[$index]}
  log="$build/$name.log"
  if [ -s "$build/$name.status" ]; then
    read -r code seconds < "$build/$name.status"
  else
    code=255
    seconds=0
  fi
  total=$(echo "$total + $seconds" | bc)
  done_runs=$((done_runs + 1))

  # a pass needs exit code 0 and the bench's own verdict
  if [ "$code" -eq 124 ]; then
    verdict="FAIL: stopped after $run_limit s"
  elif [ "$code" -ne 0 ] || ! grep -q -x 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    first=$(grep -m 1 -i -E 'error|fatal|BENCH FAIL' "$log" || true)
    verdict="FAIL: ${first:-no verdict}, exit code $code"
  else
    verdict="PASS"
  fi
  if [ "$verdict" != "PASS" ]; then
    status=1
    failed_runs=$((failed_runs + 1))
  fi
  printf '%-16s %7.1f s  %s\n' "$name" "$seconds" "$verdict"
done

if [ "$status" -eq 0 ]; then
  printf '%-16s %7.1f s  PASS, %d of %d runs (run time summed)\n' "overall" "$total" "$done_runs" "$done_runs"
else
  printf '%-16s %7.1f s  FAIL, %d of %d runs failed\n' "overall" "$total" "$failed_runs" "$done_runs"
fi
exit "$status"
