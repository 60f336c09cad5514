#!/usr/bin/env bash
# ==============================================================
# check_read_latency.sh  Macro read latency, RTL against netlist
# ==============================================================

# make check-read-latency sets LATENCY_NETLIST, LATENCY_MODELS,
# LATENCY_NETLIST_MODELS, LATENCY_WORK, CELL_MODELS and CHECK_THREADS,
# and runs this from the project's root.

set -euo pipefail

fail() {
  echo "check_read_latency: FAIL $*"
  exit 1
}

for name in LATENCY_NETLIST LATENCY_MODELS LATENCY_NETLIST_MODELS LATENCY_WORK CELL_MODELS CHECK_THREADS; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
design_file=${DESIGN_FILE:-design.json}
probes_file=${PROBES_FILE:-tb/prach_probes.sv}

for file in "$LATENCY_NETLIST" "$CELL_MODELS" "$design_file" "$probes_file"; do
  [ -r "$file" ] || fail "cannot read $file"
done
for folder in "$LATENCY_MODELS" "$LATENCY_NETLIST_MODELS"; do
  compgen -G "$folder/*.v" > /dev/null || fail "no models in $folder"
done
for tool in verilator python3 timeout sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

mkdir -p "$LATENCY_WORK"
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_file")
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_file")
bench_files="$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_file") $probes_file"

gates="long_path short_path tail accumulator detector config"
roles="long_bins short_bins long_profiles short_profile window_sets delay_lines"

# --------------------------------------------------------------
# Probe bench builds and workload runs
# --------------------------------------------------------------

# Each build is kept while its inputs and this script have the same
# content, since the netlist's takes several minutes.
build() {
  local design=$1
  shift
  local objects="$LATENCY_WORK/$design/obj"
  local inputs
  inputs=$(cat "$0" "$@" $bench_files | sha256sum | cut -d' ' -f1)
  mkdir -p "$LATENCY_WORK/$design"
  if [ -x "$objects/bench" ] && [ "$(cat "$objects/.inputs" 2>/dev/null)" = "$inputs" ]; then
    return 0
  fi
  rm -rf "$objects"
  echo "building the probe bench on the $design"
  SECONDS=0
  timeout 3600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -CFLAGS -O1 --top-module prach_tb -Mdir "$objects" -o bench -j "$CHECK_THREADS" \
    "$@" $bench_files > "$LATENCY_WORK/$design/build.log" 2>&1 || return 1
  echo "$inputs" > "$objects/.inputs"
  echo "build on the $design: $SECONDS s"
}

run() {
  local design=$1
  SECONDS=0
  timeout 900 "$LATENCY_WORK/$design/obj/bench" +test=workload +probes +period_ns="$period_ns" \
    > "$LATENCY_WORK/$design/workload.log" 2>&1 || return 1
  echo "workload on the $design: $SECONDS s"
}

problems=()

build rtl "$LATENCY_MODELS"/*.v $rtl_files \
  || fail "the RTL bench did not build, see $LATENCY_WORK/rtl/build.log"
build netlist "$LATENCY_NETLIST_MODELS"/*.v "$CELL_MODELS" "$LATENCY_NETLIST" \
  || fail "the netlist bench did not build, see $LATENCY_WORK/netlist/build.log"

# A run that stops still leaves its log, which is judged below
run rtl || problems+=("the RTL run stopped, see $LATENCY_WORK/rtl/workload.log")
run netlist || problems+=("the netlist run stopped, see $LATENCY_WORK/netlist/workload.log")

# --------------------------------------------------------------
# Figures of both designs
# --------------------------------------------------------------

echo "rtl      $design_file files with the models in $LATENCY_MODELS"
echo "netlist  $LATENCY_NETLIST with the models in $LATENCY_NETLIST_MODELS"
for design in rtl netlist; do
  grep '^FIGURE ' "$LATENCY_WORK/$design/workload.log" | sed "s/^/$(printf '%-8s ' $design)/" || true
done

# --------------------------------------------------------------
# Bench verdict and probes that must run
# --------------------------------------------------------------

# The unit input and handshake probes need the RTL hierarchy, so only
# the netlist may report them as not checked on a flat view.
flat='^gated unit inputs and core register handshakes not checked: this design view is flat$'

for design in rtl netlist; do
  log="$LATENCY_WORK/$design/workload.log"
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    problems+=("the workload failed on the $design, see $log")
    grep -m 5 '^ERROR' "$log" || true
  elif grep -qE '^BENCH FAIL|^ERROR|%Error|Assertion failed' "$log"; then
    problems+=("errors in $log")
  fi

  for gate in $gates; do
    grep -q "^root gate $gate: closed in the idle window" "$log" \
      || problems+=("the $gate root gate was not checked on the $design")
  done

  if [ "$design" = rtl ]; then
    grep -q '^gated unit inputs checked against their root gates:' "$log" \
      || problems+=("the gated unit inputs were not checked on the RTL")
    grep -q '^FIGURE core_handshakes [1-9]' "$log" \
      || problems+=("no core register handshake was checked on the RTL")
  fi
  while read -r line; do
    problems+=("the $design reports: $line")
  done < <(grep -i 'not checked' "$log" | { if [ "$design" = netlist ]; then grep -v "$flat"; else cat; fi; } || true)
done

# --------------------------------------------------------------
# Latency of every role against the RTL
# --------------------------------------------------------------

figure() {
  sed -n "s/^FIGURE read_latency_$1 \([0-9]*\)$/\1/p" "$LATENCY_WORK/$2/workload.log"
}

printf '%-16s %10s %4s %4s %10s %4s %4s\n' role "rtl reads" min max "net reads" min max
for role in $roles; do
  row=()
  for design in rtl netlist; do
    count=
    for item in count min max; do
      value=$(figure "${role}_$item" $design)
      if [ "$count" = 0 ]; then
        value=-
      elif [ "$(echo "$value" | wc -w)" -ne 1 ]; then
        problems+=("FIGURE read_latency_${role}_$item missing or repeated on the $design")
        value=-
      elif [ "$item" = count ] && [ "$value" = 0 ]; then
        problems+=("no $role read timed on the $design")
      fi
      [ "$item" != count ] || count=$value
      row+=("$value")
    done
  done
  printf '%-16s %10s %4s %4s %10s %4s %4s\n' "$role" "${row[@]}"
  if [ "${row[2]}" != - ] && [ "${row[5]}" != - ] && [ "${row[2]}" != "${row[5]}" ]; then
    problems+=("$role max latency is ${row[5]} cycles on the netlist against ${row[2]} on the RTL")
  fi
done

if [ ${#problems[@]} -ne 0 ]; then
  printf 'check_read_latency: FAIL %s\n' "${problems[@]}"
  exit 1
fi
echo "check_read_latency: PASS every role timed on both designs, with the RTL's max latency on the netlist"
