#!/usr/bin/env bash
# one entry of the bench's plusargs in the four-state simulator
set -u
out="$1"
list="$2"
name="$3"
seed="$4"
shift 4
mkdir -p "$out"
log="$out/$name.log"
timeout 1800 poppy sim -f "$list" --top tsf_tb --timescale 1ns/1ps --seed "$seed" "$@" > "$log" 2>&1
status=$?
"$(dirname "$0")/sim_check.sh" "$log" "$status"
