#!/bin/bash
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL=${RTL:-$ROOT/rtl}
BUILD=${BUILD:-$ROOT/build/rtl_control/dmt_seq}
mkdir -p "$BUILD"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --x-assign unique --x-initial unique --top-module dmt_seq_tb --Mdir "$BUILD" \
  "$RTL/dmt_pkg.sv" "$RTL/dmt_reset_sync.sv" "$RTL/dmt_clock_gate.sv" "$RTL/dmt_seq.sv" \
  "$ROOT/tests/unit/common/sg13g2_slgcp_1.sv" "$ROOT/tests/unit/dmt_seq/dmt_seq_tb.sv" \
  > "$BUILD/build.log" 2>&1 || { tail -40 "$BUILD/build.log"; exit 1; }

for seed in "${@:-1}"; do
  "$BUILD/Vdmt_seq_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" | tee "$BUILD/run_$seed.log"
  grep -q "^BENCH PASS" "$BUILD/run_$seed.log"
done
