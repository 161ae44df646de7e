#!/bin/bash
# Usage: [RTL_DIR=dir] tests/x_check.sh [iverilog options], from the project's root.
set -u

out=build/x_check
rtl=${RTL_DIR:-rtl}
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog

fail() {
  echo "X CHECK FAIL: $*"
  exit 1
}

# TOOLS AND FILES
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
            "$srams/sky130_sram_1kbyte_1rw1r_8x1024_8.v" \
            "$srams/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
            "$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
            "$rtl/kempten_am.sv" tb/x_check_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

# SRAM MODELS
# Icarus rejects the kit models because they read mem before declaring it.
# A copy with the declaration moved to the top of the module is built in
# build/ and never kept.
mkdir -p "$out"
models=()
for macro in sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  declaration=$(grep -E '^reg .* mem \[0:RAM_DEPTH-1\];' "$srams/$macro.v")
  [ -n "$declaration" ] || fail "no memory declaration found in $macro.v"
  grep -vF "$declaration" "$srams/$macro.v" \
    | sed "s/^  reg  csb0_reg;/  $declaration\n  reg  csb0_reg;/" > "$out/$macro.v"
  models+=("$out/$macro.v")
done

# BUILD
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s x_check_tb -o "$out/x_check.vvp" "$@" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${models[@]}" \
  "$rtl"/*.sv tb/x_check_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "iverilog could not build the design"; }

# RUN
# The SRAM models print every access, so only the bench's own lines are shown.
vvp -n "$out/x_check.vvp" > "$out/x_check.log" 2>&1
grep -E '^X CHECK' "$out/x_check.log"
grep -q '^X CHECK FAIL' "$out/x_check.log" && exit 1
grep -q '^X CHECK PASS' "$out/x_check.log" || fail "no verdict, see $out/x_check.log"
