#!/usr/bin/env bash
# usage: scripts/ref_gatesim.sh [run ...], with runs named as in tb/run.sh (review_a, random,seed=2), all by default
set -euo pipefail

cd "$(dirname "$0")/.."
design=${REF_DESIGN:-netlist}
build=${REF_GATESIM_BUILD:-build/ref/gatesim/$design}
part_netlist=${REF_PART_NETLIST:-build/ref/meb_part/synth/meb_part.v}
top_netlist=${REF_TOP_NETLIST:-build/ref/meb_top/synth/meb_top.v}
cell_models=${REF_CELL_MODELS:-liberty}
threads=${THREADS:-4}
run_limit=${REF_GATESIM_TIMEOUT:-3600}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref

cannot_run() {
  echo "$*"
  printf '%-16s %s\n' "overall" "FAIL, cannot run"
  exit 2
}

for tool in verilator yosys sha256sum bc timeout; do
  command -v "$tool" > /dev/null || cannot_run "$tool is not installed"
done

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
  liberty)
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
  kit)
    # Verilator runs the kit's flop primitives in zero time and in evaluation order, so a value can pass
    # through two flops at one edge; kept only to show that fault
    cells=("$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")
    defines=(-DFUNCTIONAL -DUNIT_DELAY=)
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

# bench build, redone when a source or an option changes
sources=("${cells[@]}" "${memories[@]}" "${design_files[@]}" tb/meb_tb_pkg.sv tb/meb_tb.sv)
includes=(tb/*.svh)
options=(--binary --timing --timescale 1ns/1ps -Itb "${defines[@]}" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module meb_tb)
{
  echo "${options[*]}"
  sha256sum "${sources[@]}" "${includes[@]}"
} > "$build/sources.new"

if [ ! -x "$build/obj/meb_tb" ] || ! cmp -s "$build/sources.new" "$build/sources.txt"; then
  rm -f "$build/sources.txt"
  start=$(date +%s.%N)
  verilator "${options[@]}" --Mdir "$build/obj" -o meb_tb -j "$threads" "${sources[@]}" > "$build/build.log" 2>&1 || {
    tail -n 40 "$build/build.log"
    cannot_run "the bench did not build, see $build/build.log"
  }
  end=$(date +%s.%N)
  printf '%-16s %7.1f s\n' "build" "$(echo "$end - $start" | bc)"
  mv "$build/sources.new" "$build/sources.txt"
fi

status=0
total=0
done_runs=0
failed_runs=0
for index in "${!runs[@]}"; do
  run=${runs[$index]}
  name=${names[$index]}
  log="$build/$name.log"
  start=$(date +%s.%N)
  code=0
  # shellcheck disable=SC2086
  timeout "$run_limit" "$build/obj/meb_tb" $run ${TB_ARGS:-} +period_ns=8.680 > "$log" 2>&1 || code=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  done_runs=$((done_runs + 1))

  # the simulator's own report and the figures follow the verdict
  verdict=$(grep -v -E '^(- |FIGURE )' "$log" | tail -n 1)
  if [ "$code" -eq 124 ]; then
    verdict="FAIL: stopped after $run_limit s"
  elif [ "$verdict" != "BENCH PASS" ] || grep -q -E '%Error|%Fatal' "$log"; then
    verdict="FAIL: $(grep -m 1 -E '%Error|%Fatal|BENCH FAIL' "$log" || echo "${verdict:-no output, exit code $code}")"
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
  printf '%-16s %7.1f s  PASS, %d of %d runs\n' "overall" "$total" "$done_runs" "$done_runs"
else
  printf '%-16s %7.1f s  FAIL, %d of %d runs failed\n' "overall" "$total" "$failed_runs" "$done_runs"
fi
exit "$status"
