#!/usr/bin/env bash
# build the bench in Verilator, or run one entry of its plusargs
set -u
mode="$1"
shift

if [ "$mode" = "build" ]; then
  out="$1"
  list="$2"
  threads="${3:-4}"
  # an optional C++ optimisation level, for builds that run only a few cycles
  optimise=()
  if [ -n "${4:-}" ]; then
    optimise=(-MAKEFLAGS "OPT_FAST=$4 OPT_SLOW=$4 OPT_GLOBAL=$4")
  fi
  mkdir -p "$out"
  verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    -j "$threads" --top-module tsf_tb -Mdir "$out/obj" "${optimise[@]}" -f "$list" > "$out/build.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    grep -m 20 '%Error' "$out/build.log"
    echo "FAIL Verilator build, see $out/build.log"
  fi
  exit $status
fi

out="$1"
name="$2"
shift 2
log="$out/$name.log"
start=$(date +%s.%N)
timeout 300 "$out/obj/Vtsf_tb" +verilator+seed+1 +verilator+rand+reset+2 "$@" > "$log" 2>&1
status=$?
end=$(date +%s.%N)
printf '%s seconds %.1f\n' "$name" "$(echo "$end - $start" | bc)" >> "$out/times.txt"
"$(dirname "$0")/sim_check.sh" "$log" "$status"
