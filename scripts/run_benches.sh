#!/usr/bin/env bash
# ==========================================================================
# run_benches.sh : build and run every testbench run in Verilator
# ==========================================================================

set -u
cd "$(dirname "$0")/.."
root=$PWD
jobs=${JOBS:-3}
only=${1:-all}

# Kit cells that the RTL instantiates come from the platform's models,
# dff.v first because it replaces the table-based flops of the SEQ file.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit=(-v "$cells/dff.v")
for file in "$cells"/asap7sc7p5t_*.v; do
  kit+=(-v "$file")
done

model=(model/pam4_pkg.sv model/phy_source_pkg.sv model/lane_model_pkg.sv model/hist_model_pkg.sv
       tb/csr_bus_if.sv tb/axi_lite_if.sv tb/redshank_tb_pkg.sv tb/phy_lane.sv)

lane_runs=(
  "+test=workload"
  "+test=pattern"
  "+test=rate"
  "+test=rx_reset"
  "+test=core_reset"
  "+test=axi_reset"
  "+test=all_resets"
  "+test=commands"
  "+test=random_start +verilator+rand+reset+2 +verilator+seed+11"
)

top_runs=(
  "+test=workload"
  "+test=hazards"
  "+test=select"
  "+test=refusals"
  "+test=core_reset"
  "+test=axi_reset"
  "+test=rx_reset"
  "+test=rate"
  "+test=run_limits"
  "+test=random_start +verilator+rand+reset+2 +verilator+seed+5"
)

passed=0
failed=0
seconds=0

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

build() {
  local name=$1 top=$2
  shift 2
  local folder=build/tb_$name
  mkdir -p "$folder"
  echo "building $name bench in $folder"
  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
         -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
         --cc --main --exe --prefix Vbench --top-module "$top" -o bench \
         --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
         --Mdir "$folder/obj" -Irtl -I"$root" "${kit[@]}" "$@" > "$folder/build.log" 2>&1; then
    grep -m3 '%Error' "$folder/build.log"
    return 1
  fi
  if ! make -s -C "$folder/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
         > "$folder/compile.log" 2>&1; then
    tail -5 "$folder/compile.log"
    return 1
  fi
}

# ---------------------------------------------------------------------------
# Runs, from the repository root, with +period_ns of the core clock last
# ---------------------------------------------------------------------------

run() {
  local name=$1 plusargs=$2
  local folder=build/tb_$name
  local label log cpu verdict
  label=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$folder/run.${label//[^A-Za-z0-9=_.,+-]/_}.log"
  # shellcheck disable=SC2086
  timeout 300 "$folder/obj/bench" +verilator+seed+1 $plusargs +period_ns=0.8889 > "$log" 2>&1
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  cpu=${cpu:-0}
  seconds=$(echo "$seconds + $cpu" | bc)
  verdict=$(grep -v '^FIGURE\|^- \|^SIGNOFF\|^$' "$log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    passed=$((passed + 1))
    printf '%-4s %-6s %-58s %7.2f s\n' pass "$name" "$label" "$cpu"
  else
    failed=$((failed + 1))
    printf '%-4s %-6s %-58s %7.2f s  %s\n' FAIL "$name" "$label" "$cpu" "$(grep -m1 'MISMATCH\|%Error' "$log" | cut -c1-150)"
  fi
  grep '^FIGURE' "$log" | sed 's/^/     /'
}

if [ "$only" = all ] || [ "$only" = lane ]; then
  if build lane lane_tb -f rtl/lane.f "${model[@]}" tb/lane_tb.sv; then
    for entry in "${lane_runs[@]}"; do run lane "$entry"; done
  else
    failed=$((failed + ${#lane_runs[@]}))
    echo "FAIL lane bench does not build"
  fi
fi

if [ "$only" = all ] || [ "$only" = top ]; then
  if build top top_tb -f rtl/top.f sim/fakeregfile_128x64.sv "${model[@]}" tb/top_tb.sv; then
    for entry in "${top_runs[@]}"; do run top "$entry"; done
  else
    failed=$((failed + ${#top_runs[@]}))
    echo "FAIL top bench does not build"
  fi
fi

echo "cpu time of the runs: $seconds s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
