#!/bin/bash
# Usage: tests/mutants/run.sh RTL_DIR OUT_DIR TEST..., from the project's root.
set -u

rtl=$1
out=$2
shift 2
srams=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog

fail() {
  echo "TEST FAIL run.sh: $*"
  exit 1
}

# TOOLS AND FILES
command -v verilator >/dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$rtl/kempten_am.sv" ] || fail "no kempten_am.sv in $rtl"
[ $# -gt 0 ] || fail "no test named"
mkdir -p "$out"

# SRAM MODELS
# The kit models print every access. Copies with VERBOSE cleared are built in
# the output folder and never kept.
models=()
for macro in sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  [ -f "$srams/$macro.v" ] || fail "missing $srams/$macro.v"
  sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$srams/$macro.v" > "$out/$macro.v"
  grep -q 'parameter VERBOSE = 0 ;' "$out/$macro.v" || fail "could not quiet $macro.v"
  models+=("$out/$macro.v")
done

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -O1 -j "${THREADS:-3}" \
  --Mdir "$out/obj" --top-module reset_tests_tb -o bench \
  "${models[@]}" scripts/clock_gate_models.v "$rtl"/*.sv tb/kempten_am_model_pkg.sv tests/mutants/reset_tests_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "verilator could not build $rtl"; }

# RUN
status=0
for test in "$@"; do
  "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 "+test=$test" > "$out/$test.log" 2>&1
  grep -E '^TEST (PASS|FAIL)' "$out/$test.log"
  if grep -q '^TEST FAIL' "$out/$test.log"; then
    status=1
  elif ! grep -q "^TEST PASS $test:" "$out/$test.log"; then
    echo "TEST FAIL $test: no verdict, see $out/$test.log"
    status=1
  fi
done
exit $status
