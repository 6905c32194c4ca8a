#!/usr/bin/env bash
# ============================================================================
# control_tests.sh : register-interface bench runs on the RTL
# ============================================================================

# Usage: scripts/control_tests.sh --out DIR [--rtl DIR] [--threads N]
# Fails when the bench does not build, or when a run fails, hangs past its
# time-out or ends without BENCH PASS.

set -euo pipefail

cd "$(dirname "$0")/.."

out_dir=""
rtl_dir=rtl
threads=2
while [[ $# -gt 0 ]]; do
  case "$1" in
    --out)     out_dir="$2"; shift 2 ;;
    --rtl)     rtl_dir="$2"; shift 2 ;;
    --threads) threads="$2"; shift 2 ;;
    *)         echo "unknown option $1" >&2; exit 2 ;;
  esac
done
[[ -n "$out_dir" ]] || { echo "control_tests: --out is missing" >&2; exit 2; }

tests=(clear_access epoch_restart)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
sources=(
  tb/models/*.sv
  "$rtl_dir"/common/swl_pkg.sv
  "$rtl_dir"/common/swl_clock_gate.sv
  "$rtl_dir"/common/swl_sram_256x32.sv
  "$rtl_dir"/common/swl_sram_256x64.sv
  "$rtl_dir"/part/*.sv
  "$rtl_dir"/top/*.sv
  tb/control_tb.sv
)

mkdir -p "$out_dir"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
       --x-initial unique --x-assign unique -O1 -j "$threads" \
       --Mdir "$out_dir/obj" --top-module swl_control_tb -o bench "${sources[@]}" \
       > "$out_dir/build.log" 2>&1; then
  echo "control_tests: build failed, see $out_dir/build.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
failed=0
for test in "${tests[@]}"; do
  log="$out_dir/$test.log"
  code=0
  timeout 60 "$out_dir/obj/bench" +verilator+seed+1 +verilator+rand+reset+0 "+test=$test" +period_ns=1 \
    > "$log" 2>&1 || code=$?

  # Verilator reports its $finish after the bench's last line
  verdict=$(grep -v "^- " "$log" | tail -n 1)
  if [[ $code -ne 0 || "$verdict" != "BENCH PASS" ]] || grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    grep "ERROR\|%Error" "$log" | sed 's/^/    /' || true
    echo "FAIL $test"
    failed=$((failed + 1))
  else
    echo "PASS $test"
  fi
done

[[ $failed -eq 0 ]]
