#!/usr/bin/env bash
# bank and top synthesis (gatesyn) at candidate sizes of the package
# usage: tools/size_synthesis.sh OUT BANK_LIB GRANTS:POOL:SLOTS ...
# BANK_LIB is the bank's SS_aged Liberty view of the present sizes; its grant
# entry and order number buses are widened to each candidate's widths, so the
# top synthesizes against a bank of the right pins.
set -eu
out="$1"
bank_lib="$2"
shift 2
root=$(pwd)
mkdir -p "$out"
make --no-print-directory grade > "$out/grade.log"
printf '%-16s %10s %10s %10s %10s\n' candidate bank_cells bank_area top_cells top_area
for candidate in "$@"; do
  IFS=: read -r grants pool slots <<< "$candidate"
  [[ "$grants:$pool:$slots" =~ ^[0-9]+:[0-9]+:[0-9]+$ ]] || { echo "FAIL $candidate is not GRANTS:POOL:SLOTS"; exit 1; }
  name="g${grants}_p${pool}_w${slots}"
  copy="$out/$name"
  rm -rf "$copy"
  mkdir -p "$copy/build"
  git ls-files -z | xargs -0 cp --parents -t "$copy"
  cp -r build/grade "$copy/build/"
  sed -i -e "s/localparam int ACK_ENTRIES = [0-9]*;/localparam int ACK_ENTRIES = $grants;/" \
         -e "s/localparam int DEFAULT_POOL_ENTRIES = [0-9]*;/localparam int DEFAULT_POOL_ENTRIES = $pool;/" \
         -e "s/localparam int WINDOW_SLOTS = [0-9]*;/localparam int WINDOW_SLOTS = $slots;/" "$copy/rtl/common/tsf_pkg.sv"
  for value in "ACK_ENTRIES = $grants;" "DEFAULT_POOL_ENTRIES = $pool;" "WINDOW_SLOTS = $slots;"; do
    grep -q "localparam int $value" "$copy/rtl/common/tsf_pkg.sv" || { echo "FAIL $name: no $value in the package"; exit 1; }
  done
  (cd "$copy" && make --no-print-directory synth-bank > synth-bank.log 2>&1) || { echo "FAIL $name: bank synthesis, see $copy/synth-bank.log"; exit 1; }
  ack_bits=$(python3 -c "import math; print(max(1, math.ceil(math.log2($grants))))")
  seq_bits=$(python3 -c "import math; print(2 + max(1, math.ceil(math.log2($slots))))")
  python3 scripts/widen_bank_lib.py "$bank_lib" "$copy/tsf_bank.lib" ack_entry=$ack_bits rsp_ack_entry=$ack_bits \
    lk_seq=$seq_bits rsp_seq=$seq_bits > /dev/null
  (cd "$copy" && python3 -c "import json; print('\n'.join(f for f in json.load(open('designs/torrent_sf.json'))['files'] if not f.startswith('rtl/bank/')))" > top_files.txt \
    && mkdir -p build/top/synth \
    && gatesyn --run-record build/top/synth/run-record.json tools/synth_top.tcl build/top/synth top_files.txt \
       constraints/torrent_sf.sdc build/grade/SS_aged "$copy/tsf_bank.lib" 4 > build/top/synth/synth.log 2>&1) \
    || { echo "FAIL $name: top synthesis, see $copy/build/top/synth/synth.log"; exit 1; }
  bank=$(grep -m1 -o 'FLOW-040\] [0-9]* cells, [0-9]* of them registers, area [0-9.]*' "$copy/build/bank/synth/synth.log") \
    || { echo "FAIL $name: no cell count in the bank's log"; exit 1; }
  top=$(grep -m1 -o 'FLOW-040\] [0-9]* cells, [0-9]* of them registers, area [0-9.]*' "$copy/build/top/synth/synth.log") \
    || { echo "FAIL $name: no cell count in the top's log"; exit 1; }
  printf '%-16s %10s %10s %10s %10s\n' "$name" "$(echo "$bank" | awk '{print $2}')" "$(echo "$bank" | awk '{print $NF}')" \
    "$(echo "$top" | awk '{print $2}')" "$(echo "$top" | awk '{print $NF}')"
done
