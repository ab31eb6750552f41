#!/bin/bash
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL=${RTL:-$ROOT/rtl}
BUILD=${BUILD:-$ROOT/build/rtl_control/dmt_slices}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --x-assign unique --x-initial unique --top-module dmt_slices_tb --Mdir "$BUILD" \
  "$RTL/dmt_pkg.sv" "$RTL/dmt_sram_2p_1024x32.sv" "$RTL/dmt_sram_1p_1024x64.sv" \
  "$RTL/dmt_bank_port.sv" "$RTL/dmt_tone_port.sv" \
  "$SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$ROOT/tests/unit/dmt_slices/dmt_slices_tb.sv" \
  > "$BUILD/build.log" 2>&1 || { tail -40 "$BUILD/build.log"; exit 1; }

"$BUILD/Vdmt_slices_tb" +verilator+rand+reset+2 | tee "$BUILD/run.log"
grep -q "^BENCH PASS" "$BUILD/run.log"

"$BUILD/Vdmt_slices_tb" +verilator+rand+reset+2 +bad_idle > "$BUILD/run_bad_idle.log" 2>&1 || true
if grep -q "Assertion failed" "$BUILD/run_bad_idle.log" && ! grep -q "^BENCH PASS" "$BUILD/run_bad_idle.log"; then
  echo "an access to an idle bank stops the run, as it must"
else
  echo "BENCH FAIL: an access to an idle bank went unnoticed"
  exit 1
fi
