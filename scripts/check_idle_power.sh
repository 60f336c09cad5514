#!/usr/bin/env bash
# ==============================================================
# check_idle_power.sh  Workload on the netlist, power per window
# ==============================================================

# make check-idle-power sets POWER_NETLIST, POWER_ODB, POWER_SPEF,
# POWER_LIBS, POWER_SDC, POWER_WORK, CELL_MODELS and CHECK_THREADS,
# and runs this from the project's root.

set -euo pipefail

fail() {
  echo "check_idle_power: FAIL $*"
  exit 1
}

for name in POWER_NETLIST POWER_ODB POWER_SPEF POWER_LIBS POWER_SDC POWER_WORK CELL_MODELS CHECK_THREADS; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
design_file=${DESIGN_FILE:-design.json}

for file in "$POWER_NETLIST" "$POWER_ODB" "$CELL_MODELS" "$POWER_SDC" tests/power/power_main.cpp "$design_file"; do
  [ -r "$file" ] || fail "cannot read $file"
done
[ "$POWER_SPEF" = estimate ] || [ -r "$POWER_SPEF" ] || fail "cannot read $POWER_SPEF"
for tool in verilator openroad python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

mkdir -p "$POWER_WORK"
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_file")
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_file")

# --------------------------------------------------------------
# Bench on the netlist
# --------------------------------------------------------------

# Verilator traces nothing inside an instance whose name begins with
# an underscore, as the synthesized cells' names do. The bench runs on a
# copy in which those names carry the prefix sim, which is taken off
# again in the activity files.
if grep -qE '^ \S+ \\?sim_' "$POWER_NETLIST"; then
  fail "$POWER_NETLIST has instance names that begin with sim_"
fi
netlist="$POWER_WORK/netlist.v"
sed -E 's/^ (\S+) (\\?)_(\S*) \(/ \1 \2sim_\3 (/' "$POWER_NETLIST" > "$netlist"

# The build takes about ten minutes at 110,000 cells, so it is kept
# while its inputs have the same content.
objects="$POWER_WORK/obj"
bench="$objects/power_bench"
inputs=$(cat tests/power/power_main.cpp $bench_files "$CELL_MODELS" tb/models/*.v "$netlist" | sha256sum | cut -d' ' -f1)
if [ ! -x "$bench" ] || [ "$(cat "$objects/.inputs" 2>/dev/null)" != "$inputs" ]; then
  rm -rf "$objects"
  echo "building the workload bench on $POWER_NETLIST"
  timeout 3600 verilator --cc --exe --build --timing --trace-saif \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module prach_tb \
    -Mdir "$objects" -o power_bench -j "$CHECK_THREADS" \
    tests/power/power_main.cpp $bench_files "$CELL_MODELS" tb/models/*.v "$netlist" \
    > "$POWER_WORK/build.log" 2>&1 || fail "the bench did not build, see $POWER_WORK/build.log"
  echo "$inputs" > "$objects/.inputs"
fi

# --------------------------------------------------------------
# Workload run, which places the windows
# --------------------------------------------------------------

figure() {
  local value
  value=$(sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$2")
  [ "$(echo "$value" | wc -w)" -eq 1 ] || fail "FIGURE $1 missing or repeated in $2"
  echo "$value"
}

passed() {
  [ "$(grep -E '^BENCH (PASS|FAIL)' "$1" | tail -n 1)" = "BENCH PASS" ] || fail "the workload failed on the netlist, see $1"
  ! grep -qE '^BENCH FAIL|^ERROR|%Error|Assertion failed' "$1" || fail "errors in $1"
}

SECONDS=0
timeout 1200 "$bench" +test=workload +period_ns="$period_ns" > "$POWER_WORK/workload.log" 2>&1 \
  || fail "the workload run stopped, see $POWER_WORK/workload.log"
passed "$POWER_WORK/workload.log"
echo "workload on the netlist: $SECONDS s"
idle_from=$(figure idle_start_ns "$POWER_WORK/workload.log")
idle_to=$(figure idle_end_ns "$POWER_WORK/workload.log")
busy_from=$(figure busy_start_ns "$POWER_WORK/workload.log")
busy_to=$(figure busy_end_ns "$POWER_WORK/workload.log")
echo "idle window $idle_from to $idle_to ns, sustained window $busy_from to $busy_to ns"

# --------------------------------------------------------------
# Same run with the activity of each window
# --------------------------------------------------------------

rm -f "$POWER_WORK"/idle.saif "$POWER_WORK"/busy.saif
SECONDS=0
timeout 2400 "$bench" +test=workload +period_ns="$period_ns" +saif_dir="$POWER_WORK" \
  +idle_from_ns="$idle_from" +idle_to_ns="$idle_to" +busy_from_ns="$busy_from" +busy_to_ns="$busy_to" \
  > "$POWER_WORK/windows.log" 2>&1 || fail "the traced run stopped, see $POWER_WORK/windows.log"
passed "$POWER_WORK/windows.log"
echo "traced workload on the netlist: $SECONDS s"
diff <(grep '^FIGURE' "$POWER_WORK/workload.log") <(grep '^FIGURE' "$POWER_WORK/windows.log") > /dev/null \
  || fail "the traced run's figures differ from the first run's"
for window in idle busy; do
  grep -q "^POWER window $window closed" "$POWER_WORK/windows.log" || fail "the $window window was not written"
  sed -i -E 's/^( *\(INSTANCE )sim_/\1_/' "$POWER_WORK/$window.saif"
done

# --------------------------------------------------------------
# Power at the typical corner
# --------------------------------------------------------------

set +e
POWER_IDLE_SAIF="$POWER_WORK/idle.saif" POWER_BUSY_SAIF="$POWER_WORK/busy.saif" POWER_SCOPE=TOP/prach_tb/dut \
  timeout 1800 openroad -exit -no_init -threads "$CHECK_THREADS" scripts/check_idle_power.tcl \
  2>&1 | grep -v 'STA-1212' | tee "$POWER_WORK/power.log"
status=${PIPESTATUS[0]}
set -e
verdict=$(grep '^check_idle_power: ' "$POWER_WORK/power.log" | tail -n 1)
case "$status:$verdict" in
  "0:check_idle_power: PASS"*) exit 0 ;;
  *":check_idle_power: FAIL"*) exit 1 ;;
  *) fail "openroad stopped with status $status and no verdict, see $POWER_WORK/power.log" ;;
esac
