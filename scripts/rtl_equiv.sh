#!/bin/bash
# Proves that one RTL module of the working tree has the same registers and the same next-state and
# output functions as the module at an earlier revision (Yosys equiv_make, registers matched by
# name, equiv_simple and equiv_induct). Clock gates are modelled as CLK & (ENA | SE).
# usage: scripts/rtl_equiv.sh REVISION MODULE [OUT_DIR]
# Ends non-zero with "not proven" when any signal pair stays unproven.
set -euo pipefail
rev=$1; module=$2; out=${3:-build/rtl_equiv/$module}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
git -C "$root" show "$rev:rtl/$module.sv" | sed "s/^module $module\b/module ${module}_gold/" > "$out/gold.sv"
sed "s/^module $module\b/module ${module}_gate/" "$root/rtl/$module.sv" > "$out/gate.sv"
cat > "$out/icg.sv" <<'V'
module ICGx1_ASAP7_75t_R (input logic ENA, input logic SE, input logic CLK, output logic GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
V
cat > "$out/equiv.ys" <<Y
read_slang -D SYNTHESIS $root/rtl/ege_pkg.sv $root/rtl/clock_gate.sv $out/icg.sv $out/gold.sv $out/gate.sv --top ${module}_gold --top ${module}_gate
proc; flatten -nocleanup; opt_clean
async2sync
equiv_make ${module}_gold ${module}_gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
Y
if yosys -q -l "$out/equiv.log" "$out/equiv.ys" > /dev/null 2>&1 && grep -q "Equivalence successfully proven" "$out/equiv.log"; then
  grep -A1 "^Found [0-9]* \$equiv cells" "$out/equiv.log" | tail -2
  echo "rtl_equiv: $module equal to $rev: proven"
else
  grep -m3 "unproven\|ERROR" "$out/equiv.log" || true
  echo "rtl_equiv: $module against $rev: not proven (log $out/equiv.log)"
  exit 1
fi
