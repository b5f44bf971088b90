#!/usr/bin/env bash
# usage: tests/run_bench.sh [run ...], all runs by default; BUILD_DIR and PERIOD_NS may be set
set -u

cd "$(dirname "$0")/.."
build=${BUILD_DIR:-/var/cache/pabna-cru/bench}
period=${PERIOD_NS:-7.142}
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(normal conflict nopeak framing workload backlog spi tap powerup resets reset_sweep)
fi

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "FAIL: PDK_ROOT does not point at the IHP SG13G2 kit"
  exit 1
fi
if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator not found"
  exit 1
fi
mkdir -p "$build"

# kit models and the design
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
{
  echo "+define+FUNCTIONAL"
  echo "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  ls "$sram"/*core_behavioral*.v
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  ls "$PWD"/rtl/*.sv
  echo "$PWD/tests/tb_cru_chip.sv"
} > "$build/files.f"

rm -rf "$build/obj"
if ! verilator --binary --timing -Wno-fatal --top-module tb_cru_chip -f "$build/files.f" \
    -Mdir "$build/obj" -j 2 > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "FAIL: build, see $build/build.log"
  exit 1
fi

# a run passes only on a clean exit whose last line of its own is BENCH PASS
failures=0
total=0
for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s.%N)
  "$build/obj/Vtb_cru_chip" +test="$run" +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    printf '%-12s PASS %6.1f s\n' "$run" "$seconds"
  else
    printf '%-12s FAIL %6.1f s\n' "$run" "$seconds"
    grep -v '^- ' "$log" | tail -n 3 | sed 's/^/    /'
    failures=$((failures + 1))
  fi
done
printf 'total %.1f s of simulation, %d of %d runs failed\n' "$total" "$failures" "${#runs[@]}"
[ $failures -eq 0 ]
