#!/bin/bash
# ----------------------------------------------------------------------------
# four_state.sh  Icarus run of the control outputs after reset
# ----------------------------------------------------------------------------
# FOUR_STATE_SOURCE: rtl (default) compiles the RTL itself. elaborated first
# runs it through the Yosys slang reader and simulates the written Verilog.
# FOUR_STATE_CASE: a damaging module compiled as a second top.
set -u
cd "$(dirname "$0")/.." || exit 1

fail() {
  echo "four_state: FAIL $*"
  exit 1
}

source=${FOUR_STATE_SOURCE:-rtl}
damage=${FOUR_STATE_CASE:-}
base=build/own/four_state/$source
out=$base
if [ -n "$damage" ]; then
  [ -f "$damage" ] || fail "no case file $damage"
  out=$out/$(basename "$damage" .sv)
fi
mkdir -p "$out"

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# ============================================================================
# Sources
# ============================================================================

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
models="$(echo rtl/models/*.sv) tb/models/ICGx1_ASAP7_75t_R.sv"
for file in $rtl $models tests/four_state/l3_lco_four_state_tb.sv; do
  [ -f "$file" ] || fail "no source $file"
done

case $source in
  rtl)
    design="$rtl $models"
    echo "four_state: source RTL, $(echo $rtl | wc -w) files of design.json and $(echo $models | wc -w) cell and macro models"
    ;;
  elaborated)
    command -v yosys > /dev/null || fail "yosys is not installed"
    yosys -q -l "$out/elaborate.log" -m slang \
      -p "read_slang --top l3_lco $rtl $models; hierarchy -top l3_lco; proc; opt_clean; write_verilog -noattr $base/l3_lco.v" \
      > /dev/null 2>&1 || fail "Yosys slang cannot elaborate the RTL, see $out/elaborate.log"
    design=$base/l3_lco.v
    echo "four_state: source Yosys slang elaboration of the RTL ($design), not the RTL's own X semantics"
    ;;
  *)
    fail "unknown FOUR_STATE_SOURCE $source (rtl or elaborated)"
    ;;
esac

# ============================================================================
# Compile
# ============================================================================

tops="-s l3_lco_four_state_tb"
if [ -n "$damage" ]; then
  tops="$tops -s $(basename "$damage" .sv)"
  echo "four_state: damage $damage"
fi

# Icarus reports each error once per instance, so the lines are counted
if ! iverilog -g2012 -o "$out/bench.vvp" $tops $design tests/four_state/l3_lco_four_state_tb.sv $damage \
     > "$out/compile.log" 2>&1; then
  echo "four_state: Icarus $(iverilog -V 2>&1 | head -1 | cut -d' ' -f4) cannot compile the design:"
  grep -E ': (error|syntax error)|: sorry:' "$out/compile.log" | grep -v 'constant selects in always_' \
    | sort | uniq -c | sort -k2 | sed 's/^ */  /'
  fail "no simulation, see $out/compile.log"
fi

# ============================================================================
# Run
# ============================================================================

vvp -n "$out/bench.vvp" > "$out/run.log" 2>&1 || fail "vvp stopped, see $out/run.log"
grep -E '^X/Z on |^four_state:' "$out/run.log" | head -20
grep -q '^four_state: [0-9]* samples' "$out/run.log" || fail "the bench gave no summary, see $out/run.log"
grep -q '^four_state: PASS$' "$out/run.log" || exit 1
