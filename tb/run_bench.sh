#!/bin/bash
# Testbench runner

set -euo pipefail
cd "$(dirname "$0")/.."

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload patterns transpose collide barriers reset_core reset_apb apb descriptors)
fi
build=${BUILD:-build/tb}
period=${PERIOD_NS:-0.943}
pin=${BENCH_CPUS:+taskset -c $BENCH_CPUS}
mkdir -p "$build"

# Derive the clock gate's model from the kit's RVT model, with its timing wires tied
# to the pins, because the kit ships no LVT model and the wires are driven only by
# the timing checks.
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$kit" ]; then
  echo "missing $kit"
  exit 1
fi
{
  echo "// Derived from $kit"
  awk '/^primitive altos_latch /{seen++} seen==1 && /^primitive altos_latch /,/^endprimitive/' "$kit"
  awk '/^module ICGx2_ASAP7_75t_R/,/^endmodule/' "$kit" |
    sed -e 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' -e '/specify/,/endspecify/d' \
        -e 's/^\s*wire delayed_ENA, delayed_SE, delayed_CLK;/\twire delayed_ENA = ENA, delayed_SE = SE, delayed_CLK = CLK;/'
} > "$build/icg_cell.v"
if ! grep -q "delayed_CLK = CLK" "$build/icg_cell.v"; then
  echo "could not derive the clock gate model from $kit"
  exit 1
fi

# Apply a bad-input case to a copy of the RTL
source_dir=rtl
if [ -n "${MUTATE:-}" ]; then
  source_dir=$build/rtl
  rm -rf "$source_dir"
  mkdir -p "$source_dir"
  cp rtl/*.sv "$source_dir/"
  sed -i -f "$MUTATE" "$source_dir"/*.sv
  if diff -rq rtl "$source_dir" > /dev/null; then
    echo "$MUTATE changes nothing in rtl/"
    exit 1
  fi
  echo "building against rtl/ changed by $MUTATE:"
  diff -r rtl "$source_dir" | grep '^>' | sed 's/^/  /' || true
fi

# Build
rtl=($source_dir/smf_pkg.sv $(ls $source_dir/*.sv | grep -v smf_pkg.sv))
echo "building the bench with ${#rtl[@]} RTL files"
$pin verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module smf_tb -Itb -Itests/cases --Mdir "$build/obj" -o smf_tb \
  "$build/icg_cell.v" models/fakeram_256x128.v models/fakeregfile_128x64.v "${rtl[@]}" \
  tb/smf_tb_pkg.sv tb/smf_tb.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# Run
passed=0
failed=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s%N)
  $pin "$build/obj/smf_tb" +test="$run" +period_ns="$period" ${BENCH_ARGS:-} > "$log" 2>&1 || true
  seconds=$(awk -v ns=$(( $(date +%s%N) - start )) 'BEGIN { print ns / 1e9 }')
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-12s pass  %5.1f s  %s\n' "$run" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '%-12s FAIL  %5.1f s  %s\n' "$run" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" || echo "$last")"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
