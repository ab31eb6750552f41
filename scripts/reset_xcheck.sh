#!/bin/bash
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -ne 2 ]; then
  echo "usage: reset_xcheck.sh WORK_DIR RTL_DIR|NETLIST" >&2
  exit 2
fi
WORK=$1
SOURCE=$2
LIBS=$PDK_ROOT/ihp-sg13g2/libs.ref
CELL_LIBERTY=$LIBS/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MACROS="RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
             RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd)

fail() {
  echo "FAIL: $1"
  exit 1
}

# DESIGN
# Icarus rejects parts of the RTL (an enum without a cast, loop variables in array selects), so
# Yosys elaborates it first. Its processes become multiplexers, so an unknown condition gives an
# unknown result where the source's if would take one branch.
if [ -d "$SOURCE" ]; then
  sram_libs=""
  for macro in $SRAM_MACROS; do
    sram_libs+=" $LIBS/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
  done
  yosys -q -l "$WORK/elaborate.log" -p "read_liberty -lib $CELL_LIBERTY $sram_libs; \
    read_slang --top dmt_tx $(ls "$SOURCE"/*.sv | tr '\n' ' '); proc; opt_clean; \
    write_verilog -noattr $WORK/design.v" > /dev/null || fail "Yosys could not elaborate $SOURCE"
  cells=""
elif [ -f "$SOURCE" ]; then
  cp "$SOURCE" "$WORK/design.v"
  yosys -q -l "$WORK/cells.log" -p "read_liberty -ignore_miss_func $CELL_LIBERTY; \
    write_verilog -noattr $WORK/cells.v" > /dev/null || fail "Yosys could not model the cells"
  cells=$WORK/cells.v
else
  fail "$SOURCE not found"
fi

# SIMULATION
models="$LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $LIBS/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $SRAM_MACROS; do
  models+=" $LIBS/sg13g2_sram/verilog/$macro.v"
done
iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$WORK/reset_xcheck.vvp" $cells $models \
  "$ROOT/tb/models/sg13g2_slgcp_1.v" "$WORK/design.v" "$ROOT/tb/reset_xcheck_tb.sv" \
  > "$WORK/compile.log" 2>&1 || { tail -20 "$WORK/compile.log"; fail "Icarus could not compile"; }
vvp -n "$WORK/reset_xcheck.vvp" > "$WORK/simulate.log" 2>&1 || { tail -20 "$WORK/simulate.log"; fail "vvp stopped"; }
cat "$WORK/simulate.log"
grep -q "^PASS" "$WORK/simulate.log" || exit 1
