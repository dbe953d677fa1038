#!/usr/bin/env bash
# workload and interleave runs on nine seeds at each candidate size, with the stall monitor
# usage: scripts/size_candidates.sh OUT GRANTS:POOL:SLOTS ...
set -eu
out="$1"
shift
mkdir -p "$out"
status=0
for candidate in "$@"; do
  IFS=: read -r grants pool slots <<< "$candidate"
  [[ "$grants:$pool:$slots" =~ ^[0-9]+:[0-9]+:[0-9]+$ ]] || { echo "FAIL $candidate is not GRANTS:POOL:SLOTS"; exit 1; }
  name="g${grants}_p${pool}_w${slots}"
  package="$out/$name/tsf_pkg.sv"
  mkdir -p "$out/$name"
  sed -e "s/localparam int ACK_ENTRIES = [0-9]*;/localparam int ACK_ENTRIES = $grants;/" \
      -e "s/localparam int DEFAULT_POOL_ENTRIES = [0-9]*;/localparam int DEFAULT_POOL_ENTRIES = $pool;/" \
      -e "s/localparam int WINDOW_SLOTS = [0-9]*;/localparam int WINDOW_SLOTS = $slots;/" \
      rtl/common/tsf_pkg.sv > "$package"
  for value in "ACK_ENTRIES = $grants;" "DEFAULT_POOL_ENTRIES = $pool;" "WINDOW_SLOTS = $slots;"; do
    grep -q "localparam int $value" "$package" || { echo "FAIL $name: the package has no $value"; exit 1; }
  done
  if scripts/lookup_stalls.py --package "$package" --out "$out/$name/build" --threads "${THREADS:-4}" --goal-miss-ok \
      > "$out/$name/report.rst" 2> "$out/$name/report.err"; then
    echo "PASS $name"
  else
    echo "FAIL $name, see $out/$name/report.err"
    status=1
  fi
done
exit $status
