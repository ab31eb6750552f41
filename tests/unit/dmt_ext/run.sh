#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

work="${1:-build/rtl_ext/unit}"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$work"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module dmt_ext_tb -Mdir "$work/obj" \
  rtl/dmt_pkg.sv rtl/dmt_sram_1p_256x32.sv rtl/dmt_window_port.sv rtl/dmt_ext.sv \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/unit/dmt_ext/dmt_ext_tb.sv > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

status=0
for seed in 1 2; do
  python3 tests/unit/dmt_ext/make_case.py "$work/seed$seed" --seed "$seed"
  "$work/obj/Vdmt_ext_tb" +case="$work/seed$seed" > "$work/seed$seed.log" 2>&1 || true
  grep -v '^- ' "$work/seed$seed.log" | tail -6
  if [ "$(grep -v '^- ' "$work/seed$seed.log" | tail -1)" != "BENCH PASS" ]; then
    echo "seed $seed failed, log in $work/seed$seed.log"
    status=1
  fi
done
exit $status
