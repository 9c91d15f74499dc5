#!/usr/bin/env bash
# Four-state reset check of yambio_tl1 in Icarus, run as scripts/xcheck.sh [RTL_ROOT [BUILD_DIR]]
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
rtl_root="$(realpath "${1:-$root/rtl}")"
build_dir="$(realpath -m "${2:-$root/build/xcheck}")"
cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"

cd "$root"
mkdir -p "$build_dir"

# Sources from the design description, moved to the RTL root
rtl_files=()
while read -r file; do
  rtl_files+=("$rtl_root/${file#rtl/}")
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

for file in "${rtl_files[@]}" "$rtl_root"/macros/*.sv; do
  if [[ ! -f "$file" ]]; then
    echo "XCHECK FAIL: missing source $file"
    exit 1
  fi
done

# The kit's cell models are read as libraries, so only the clock gate and mux cells are taken
libraries=()
for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
            asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v; do
  libraries+=(-l "$cells/$file")
done

# Icarus takes a wildcard-imported package constant in a port connection for an implicit net,
# which floats. Without implicit nets it resolves the import, so the RTL is read with none.
printf '`default_nettype none\n' > "$build_dir/default_nettype.sv"

# Build
status=0
timeout 300 iverilog -g2012 -o "$build_dir/xcheck.vvp" -s xcheck_tb "${libraries[@]}" \
  "$build_dir/default_nettype.sv" "$rtl_root"/macros/*.sv "${rtl_files[@]}" tests/xcheck/xcheck_tb.sv \
  > "$build_dir/build.log" 2>&1 || status=$?
grep -v -e "cannot be synthesized in an always_ff process" -e "ifnone with an edge-sensitive path" \
  "$build_dir/build.log" || true
if [[ $status -ne 0 ]]; then
  echo "XCHECK FAIL: iverilog exited with $status"
  exit 1
fi

# Run
status=0
timeout 300 vvp -n "$build_dir/xcheck.vvp" > "$build_dir/run.log" 2>&1 || status=$?
grep "^XCHECK" "$build_dir/run.log" || true
others=$(grep -v -c -e "^XCHECK" -e "finish called at" "$build_dir/run.log" || true)
if [[ $others -gt 0 ]]; then
  grep -v -m 10 -e "^XCHECK" -e "finish called at" "$build_dir/run.log" || true
  echo "($others lines besides the verdict in $build_dir/run.log)"
fi
if [[ $status -ne 0 ]]; then
  echo "XCHECK FAIL: vvp exited with $status"
  exit 1
fi

# Icarus reports a failed immediate assertion without stopping
if grep -qi -e "assert" -e "error" "$build_dir/run.log"; then
  echo "XCHECK FAIL: assertion or error messages in the run"
  exit 1
fi

grep -q "^XCHECK PASS" "$build_dir/run.log"
