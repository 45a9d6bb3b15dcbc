#!/usr/bin/env bash
# usage: READ_EDGES=N PUSH_EDGES=N tests/latency/run.sh
set -u -o pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$ROOT" || exit 1

OUT=${OUT:-build/latency}
TIME_LIMIT=${TIME_LIMIT:-100}
KIT_VERILOG=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

DESIGN_FILES=${DESIGN_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("designs/graphcut.json"))["files"]))')}
CELL_MODELS="$KIT_VERILOG/primitives.v $KIT_VERILOG/sky130_fd_sc_hd.v"
MEMORY_MODEL=tests/reset/sram_model.v
BENCH=tests/latency/latency_tb.sv

fail() {
  echo "latency: $*"
  echo "LATENCY FAIL"
  exit 1
}

for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ ${READ_EDGES:-} =~ ^[0-9]+$ ]] || fail "READ_EDGES is not a number"
[[ ${PUSH_EDGES:-} =~ ^[0-9]+$ ]] || fail "PUSH_EDGES is not a number"
[ -n "$DESIGN_FILES" ] || fail "no design files"
for file in $MEMORY_MODEL $BENCH $DESIGN_FILES $CELL_MODELS; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$OUT" || fail "cannot create $OUT"

python3 tests/latency/border_tile.py "$OUT" || fail "no border tile"

# the memory model comes first so that its timescale holds for the rtl
timeout "$TIME_LIMIT" iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s latency_tb -o "$OUT/latency.vvp" \
  $MEMORY_MODEL $DESIGN_FILES $BENCH $CELL_MODELS > "$OUT/compile.log" 2>&1 || {
  tail -n 20 "$OUT/compile.log"
  fail "compile failed, see $OUT/compile.log"
}

timeout "$TIME_LIMIT" vvp -n "$OUT/latency.vvp" +read_edges="$READ_EDGES" +push_edges="$PUSH_EDGES" \
  +beats="$OUT/border.in.hex" +words="$OUT/border.out.hex" > "$OUT/latency.log" 2>&1
status=$?
grep -E '^(bank read|border push|run) ' "$OUT/latency.log"
grep -m 10 '^ERROR' "$OUT/latency.log"
if [ $status -ne 0 ] || grep -q '^ERROR' "$OUT/latency.log" || ! grep -q '^LATENCY PASS$' "$OUT/latency.log"; then
  fail "vvp exit status $status, see $OUT/latency.log"
fi
echo "LATENCY PASS"
