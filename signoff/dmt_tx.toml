include = "signoff/dmt_tx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/dmt_tx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dmt_tx/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dmt_tx/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# FAULTS
[[fault]]
patch = "tests/faults/late_fill_deadline.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slow_port_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bank_read_address.patch"
fails = "bench"
