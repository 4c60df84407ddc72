#!/usr/bin/env bash
# usage: tools/unit_tests.sh [poppy|verilator|probe|all]
set -u
cd "$(dirname "$0")/.."

engine=${1:-all}
work=build/unit
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# kit models: the clock gate cell with its primitives, the memories' functional views
cat > "$work/models.f" <<MODELS
-DFUNCTIONAL
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$memories/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$memories/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MODELS

top_runs=(
  "+vectors +frames=2"
  "+width=1920 +height=16 +latency=400 +min_rate=RATE"
  "+vectors +reset_in_frame +frames=2"
  "+width=256 +height=16 +reset_in_frame +latency=200"
  "+width=16 +height=8 +frames=3"
  "+width=32 +height=16 +stall=500 +gap=300 +frames=2"
  "+width=1920 +height=8 +error_tile=130 +stall=200 +latency=100"
  "+width=1024 +height=24 +gap=100 +latency=300 +stall=50"
  "+vectors +scan_entry=12 +frames=2"
  "+width=144 +height=8 +latency=4 +scan_entry=166"
  "+width=144 +height=8 +latency=4 +scan_entry=174"
  "+width=144 +height=8 +latency=4 +scan_entry=226"
)

passed=0
failed=0

# one run: the simulator exits with 0 and its log ends in the bench's pass line.
# poppy reports a failed assertion and runs on to the pass line, and only its exit status shows it.
check() {
  local name=$1 pass_line=$2 log=$3 status=$4
  if [[ $status -eq 0 ]] && grep -q "^$pass_line\$" "$log"; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit $status, log $log)"
  fi
}

lane_files=(rtl/fbd_lane.sv rtl/fbd_recon.sv rtl/fbd_hadamard4.sv rtl/fbd_clock_gate.sv)

if [[ $engine == poppy || $engine == all ]]; then
  for seed in 1 2; do
    poppy sim "${lane_files[@]}" -f "$work/models.f" tests/unit/lane/fbd_lane_tb.sv --top fbd_lane_tb \
      --seed $seed +seed=$seed > "$work/poppy_lane_$seed.log" 2>&1
    check "poppy lane, seed $seed" "LANE PASS" "$work/poppy_lane_$seed.log" $?
  done
  poppy sim rtl/fbd_clock_gate.sv rtl/fbd_cmd.sv -f "$work/models.f" tests/unit/ctrl/tb_cmd.sv \
    --top tb_cmd --seed 1 > "$work/poppy_cmd.log" 2>&1
  check "poppy cmd" "CMD PASS" "$work/poppy_cmd.log" $?
  for lanes in 3 2; do
    index=0
    for run in "${top_runs[@]}"; do
      run=${run/RATE/$((lanes * 4000))}
      log=$work/poppy_top_${lanes}_$index.log
      poppy sim -f rtl/files.f -f "$work/models.f" tests/unit/ctrl/tb_top_smoke.sv --top tb_top_smoke \
        -GNUM_LANES=$lanes --seed $((index + 1)) $run > "$log" 2>&1
      check "poppy top, $lanes lanes, $run" "SMOKE PASS" "$log" $?
      index=$((index + 1))
    done
  done
fi

if [[ $engine == verilator || $engine == all ]]; then
  options=(--binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4)
  verilator "${options[@]}" --top-module fbd_lane_tb "${lane_files[@]}" -f "$work/models.f" \
    tests/unit/lane/fbd_lane_tb.sv --Mdir "$work/vl_lane" -o sim > "$work/vl_lane.log" 2>&1
  for seed in 1 2; do
    "$work/vl_lane/sim" +seed=$seed > "$work/verilator_lane_$seed.log" 2>&1
    check "verilator lane, seed $seed" "LANE PASS" "$work/verilator_lane_$seed.log" $?
  done
  verilator "${options[@]}" --top-module tb_cmd rtl/fbd_clock_gate.sv rtl/fbd_cmd.sv -f "$work/models.f" \
    tests/unit/ctrl/tb_cmd.sv --Mdir "$work/vl_cmd" -o sim > "$work/vl_cmd.log" 2>&1
  "$work/vl_cmd/sim" > "$work/verilator_cmd.log" 2>&1
  check "verilator cmd" "CMD PASS" "$work/verilator_cmd.log" $?
  for lanes in 3 2; do
    verilator "${options[@]}" --top-module tb_top_smoke -GNUM_LANES=$lanes -f rtl/files.f -f "$work/models.f" \
      tests/unit/ctrl/tb_top_smoke.sv --Mdir "$work/vl_top_$lanes" -o sim > "$work/vl_top_$lanes.log" 2>&1
    index=0
    for run in "${top_runs[@]}"; do
      run=${run/RATE/$((lanes * 4000))}
      log=$work/verilator_top_${lanes}_$index.log
      "$work/vl_top_$lanes/sim" $run +seed=$((index + 1)) > "$log" 2>&1
      check "verilator top, $lanes lanes, $run" "SMOKE PASS" "$log" $?
      index=$((index + 1))
    done
  done
fi

# the top-level testbench under the clock gate probe, from zeros and from random start states
if [[ $engine == probe || $engine == all ]]; then
  bench_files=(tb/fbd_tb_pkg.sv tb/fbd_axi_memory.sv tb/pierrot_fbd_tb.sv tests/unit/clocks/fbd_clock_probe_tb.sv)
  probe_runs=("+test=idle +seed=1" "+test=idle +seed=1" "+test=idle +seed=1" "+test=idle +seed=1" "+test=reset +seed=2")
  probe_starts=(zeros 1 2 3 2)

  for index in "${!probe_runs[@]}"; do
    run=${probe_runs[$index]}
    start=${probe_starts[$index]}
    random=()
    [[ $start != zeros ]] && random=(--two-state=random:$start --two-state-module pierrot_fbd)
    log=$work/poppy_probe_$index.log
    poppy sim --timescale 1ns/1ps -f rtl/files.f -f "$work/models.f" "${bench_files[@]}" --top fbd_clock_probe_tb \
      "${random[@]}" $run +period_ns=8.695 > "$log" 2>&1
    check "poppy probe, $run, start $start" "PROBE PASS" "$log" $?
  done

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --x-initial unique \
    --x-assign unique --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module fbd_clock_probe_tb -f rtl/files.f -f "$work/models.f" "${bench_files[@]}" \
    --Mdir "$work/vl_probe" -o sim > "$work/vl_probe.log" 2>&1
  for index in "${!probe_runs[@]}"; do
    run=${probe_runs[$index]}
    start=${probe_starts[$index]}
    random=()
    [[ $start != zeros ]] && random=(+verilator+rand+reset+2 +verilator+seed+$start)
    log=$work/verilator_probe_$index.log
    "$work/vl_probe/sim" "${random[@]}" $run +period_ns=8.695 > "$log" 2>&1
    check "verilator probe, $run, start $start" "PROBE PASS" "$log" $?
  done
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
