#!/bin/sh
# ----------------------------------------------------------------------------
# inbound_count.sh  Castout-in path occupancy from probed bench runs
# ----------------------------------------------------------------------------
# Usage: tests/probes/inbound_count.sh ["+test=workload" ["+test=..."]]
# Each argument holds the plusargs of one run of the bench.
cd "$(dirname "$0")/../.." || exit 1
out=build/probes/inbound
mkdir -p $out/obj

files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
  --Mdir $out/obj --top-module l3_lco_tb -o bench \
  rtl/models/*.sv tb/models/ICGx1_ASAP7_75t_R.sv $files tests/probes/inbound_probe.sv \
  > $out/build.log 2>&1 || { echo "FAIL probe bench does not build (see $out/build.log)"; exit 1; }

[ $# -gt 0 ] || set -- "+test=workload"
failed=0
for run in "$@"; do
  name=$(echo "$run" | tr ' +=' '_..' | sed 's/^\.//')
  echo "== $run"
  # shellcheck disable=SC2086
  $out/obj/bench +verilator+seed+1 $run +period_ns=1.176 > $out/$name.log 2>&1
  grep -q "^BENCH PASS" $out/$name.log || { echo "FAIL the probed run did not pass ($out/$name.log)"; failed=1; }
  grep "^FIGURE .*lco_rx" $out/$name.log
  python3 tests/probes/inbound_count.py $out/$name.log || failed=1
done
exit $failed
