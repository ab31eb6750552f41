#!/bin/bash
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL=${RTL:-$ROOT/rtl}
BUILD=${BUILD:-$ROOT/build/rtl_control/dmt_regs}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --x-assign unique --x-initial unique --top-module dmt_regs_tb --Mdir "$BUILD" \
  "$RTL/dmt_pkg.sv" "$RTL/dmt_sync.sv" "$RTL/dmt_reset_sync.sv" \
  "$RTL/dmt_clock_gate.sv" "$RTL/dmt_sram_1p_1024x64.sv" \
  "$RTL/dmt_seq.sv" "$RTL/dmt_regs_front.sv" "$RTL/dmt_regs_core.sv" \
  "$RTL/dmt_regs.sv" "$RTL/dmt_tone_port.sv" \
  "$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$ROOT/tests/unit/common/sg13g2_slgcp_1.sv" "$ROOT/tests/unit/dmt_regs/dmt_regs_tb.sv" \
  > "$BUILD/build.log" 2>&1 || { tail -40 "$BUILD/build.log"; exit 1; }

for seed in "${@:-1}"; do
  "$BUILD/Vdmt_regs_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" | tee "$BUILD/run_$seed.log"
  grep -q "^BENCH PASS" "$BUILD/run_$seed.log"
done
