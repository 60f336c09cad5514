#!/usr/bin/env bash
# ============================================================
# run.sh  Builds and runs the IFFT unit benches
# ============================================================
#
# Usage: tests/unit/ifft/run.sh [verilator|icarus]
# RTL_DIR and BUILD may point at a scratch copy of the RTL and its
# own build folder. Exits non-zero when any bench fails.

set -u

HERE=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
SIMULATOR=${1:-verilator}
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
BUILD=${BUILD:-$ROOT/build/unit/ifft}/$SIMULATOR
JOBS=${JOBS:-4}

RTL=(
  "$RTL_DIR/ifft_head.sv"
  "$RTL_DIR/ifft_tail.sv"
  "$RTL_DIR/ifft_stage.sv"
  "$RTL_DIR/ifft_delay_line.sv"
  "$RTL_DIR/ifft_twiddle.sv"
  "$RTL_DIR/complex_multiplier.sv"
  "$RTL_DIR/twiddle_rom.sv"
  "$RTL_DIR/sram_rf_128x64.sv"
  "$RTL_DIR/sram_rf_64x64.sv"
  "$ROOT/tb/models/fakeregfile_128x64.v"
  "$ROOT/tb/models/fakeregfile_64x64.v"
)

passed=0
failed=0

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

mkdir -p "$BUILD"

# ------------------------------------------------------------
# Vectors from the reference model
# ------------------------------------------------------------

if ! python3 "$HERE/make_vectors.py" "$BUILD/vectors" > "$BUILD/vectors.log" 2>&1; then
  cat "$BUILD/vectors.log"
  fail vectors
  finish
fi
cat "$BUILD/vectors.log"

# ------------------------------------------------------------
# Build
# ------------------------------------------------------------

# build TOP FILES...: leaves the simulator command in RUN_TOP
build() {
  local top=$1
  shift
  local log="$BUILD/$top.build.log"
  case "$SIMULATOR" in
    verilator)
      verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style --assert \
        --top-module "$top" -Mdir "$BUILD/$top" "$@" > "$log" 2>&1 \
        && RUN_TOP=("$BUILD/$top/V$top")
      ;;
    icarus)
      iverilog -g2012 -gassertions -s "$top" -o "$BUILD/$top.vvp" "$@" > "$log" 2>&1 \
        && RUN_TOP=(vvp -n "$BUILD/$top.vvp")
      ;;
    *)
      echo "unknown simulator $SIMULATOR" > "$log"
      false
      ;;
  esac
}

RUN_ROM=()
RUN_MULTIPLIER=()
RUN_IFFT=()
if build twiddle_rom_tb "$RTL_DIR/twiddle_rom.sv" "$HERE/twiddle_rom_tb.sv"; then
  RUN_ROM=("${RUN_TOP[@]}")
else
  tail -20 "$BUILD/twiddle_rom_tb.build.log"
  fail "build twiddle_rom_tb"
fi
if build complex_multiplier_tb "$RTL_DIR/complex_multiplier.sv" "$HERE/complex_multiplier_tb.sv"; then
  RUN_MULTIPLIER=("${RUN_TOP[@]}")
else
  tail -20 "$BUILD/complex_multiplier_tb.build.log"
  fail "build complex_multiplier_tb"
fi
if build ifft_tb "${RTL[@]}" "$HERE/ifft_tb.sv"; then
  RUN_IFFT=("${RUN_TOP[@]}")
else
  tail -20 "$BUILD/ifft_tb.build.log"
  fail "build ifft_tb"
fi

# ------------------------------------------------------------
# Runs
# ------------------------------------------------------------

# run NAME COMMAND...: passes on exit code 0 and BENCH PASS
run() {
  local name=$1
  shift
  local log="$BUILD/$name.log"
  if [ "$#" -eq 0 ]; then
    fail "$name (not built)"
    return
  fi
  timeout 300 "$@" > "$log" 2>&1
  local status=$?
  grep -E "compared|Error|error|FAIL" "$log" | head -12
  if [ "$status" -eq 0 ] && [ "$(grep '^BENCH ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    pass "$name"
  else
    fail "$name (exit $status)"
  fi
}

run rom "${RUN_ROM[@]}" "+expect=$BUILD/vectors/rom.expect"
run multiplier "${RUN_MULTIPLIER[@]}" "+vectors=$BUILD/vectors/multiplier.vectors"
for scenario in tail long reset; do
  if [ "${#RUN_IFFT[@]}" -gt 0 ]; then
    run "$scenario" "${RUN_IFFT[@]}" "+stimulus=$BUILD/vectors/$scenario.stimulus" "+expect=$BUILD/vectors/$scenario.expect"
  else
    fail "$scenario (not built)"
  fi
done

# A block entering off its slot while the tail is busy must stop the run
if [ "${#RUN_IFFT[@]}" -gt 0 ]; then
  log="$BUILD/misaligned.log"
  timeout 300 "${RUN_IFFT[@]}" "+stimulus=$BUILD/vectors/misaligned.stimulus" \
    "+expect=$BUILD/vectors/misaligned.expect" > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "ifft_tail: block start at phase" "$log" && ! grep -q "BENCH PASS" "$log"; then
    pass "misaligned (entry check fired)"
  else
    fail "misaligned (exit $status, entry check did not fire)"
  fi
else
  fail "misaligned (not built)"
fi

finish
