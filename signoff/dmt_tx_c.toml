include = ["signoff/dmt_tx.limits.toml", "signoff/dmt_tx.power.toml"]
name = "dmt_tx-c"
design = "design.json"
patience = 4

# Stepping C: the power-recovery revision. Its layout is the flow variant base_c (stepping A's flow
# with the clock tree of flow/stepping_c.mk), which stepping B's ECO takes to B's two settings in
# the variant base_c_b judged here.
[vars]
variant = "base_c_b"
stepping_sdc = "constraints/stepping_b.sdc"

[files]
synth = "build/flow/results/ihp-sg13g2/dmt_tx/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dmt_tx/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dmt_tx/$variant/6_final.gds"

# MODES
# Stepping B's hold uncertainty and transition limit, in both modes.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "$stepping_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "$stepping_sdc"]

# Hold uncertainty of 60 ps on both clocks in both modes, tighter than the locked 40 ps.
[[timing.clock]]
name = ["clk", "reg_clk"]
uncertainty_ns = [0.06, 0.3]

# Stepping C changes the layers, not the block's face: ports, pins, their order and the outline
# stay those of stepping B's final database.
[frozen]
start = "build/flow/results/ihp-sg13g2/dmt_tx/base_b/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# Standard-cell power at full load at most 85% of stepping B's on the same window, tool and
# corner: sign-off's power_mw - macro_power_mw on B's release database, judged again with the
# full-load window (commit 488ff65), is 71.581 - 21.507 = 50.074 mW, and 0.85 x 50.074 =
# 42.563 mW.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 42.56

# POWER
# Full-load power from the workload run: the three whole symbol periods after the first sample,
# the full-load window of the idle-power check (scripts/idle_power.py). The window opens at the
# FIGURE workload_start_ns that the run prints (1,268,947 ns) and closes three symbol periods
# later, 3 x 26,496 cycles x 9.435 ns = 749,969.28 ns on. The bench prints no FIGURE at that
# point, so the end stands as a time; the bench and its cases are fixed, and the start prints the
# same time on RTL and on every netlist. The feed points are in signoff/dmt_tx.power.toml.
[power]
mode = "func"
from_ns = "workload_start_ns"
to_ns = 2018916.28

# DECKS
# The extra rules run for an hour or more on this die, and a release of over 10,000 cells leaves
# them out as well.
[decks]
extra_rules = false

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

# CROSSINGS
# The register port hands each access over by a four-phase request and acknowledge. Address,
# write data and direction stay in the front's hold registers from the request until the
# acknowledge, and read data in the core's until the request falls.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_front.front_req", "u_regs.u_core.core_ack"]
reason = "request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_front.hold_addr", "u_regs.u_front.hold_wdata", "u_regs.u_front.hold_write"]
reason = "held from the request until the acknowledge, and taken by the core only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.read_hold"]
reason = "held until the request falls, and taken by the front only after its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
# Five reset synchronizers, each of two flops, release at a clock edge of their domain. Which
# assert asynchronously and which at a clock edge, and why each is safe:
# - u_rst_core (rst_n, clk), u_rst_front (reg_rst_n, reg_clk) and u_rst_core_in_front (rst_n,
#   reg_clk) assert asynchronously. The first two reset their domains' flip-flops. The third gates
#   reg_ack at once and stops the register front end from starting or completing an access; where
#   it is read as data, a flip-flop that samples its fall may settle either way at that one edge,
#   and the level stays low for at least two more reg_clk edges (60 ns) and two after rst_n rises,
#   so every such flip-flop is low before the level is released.
# - u_rst_slice (rst_n, clk) asserts at a clock edge: its flip-flops drive SRAM inputs and
#   clock-gate enables, which change only after a clock edge, so a started write completes.
# - u_rst_front_in_core (reg_rst_n, clk) asserts at a clock edge: the core reads it only as a
#   synchronous qualifier of its side of the handshake. u_rst_front already holds reg_ack low, so
#   its two-edge delay can only let a request raised before the reset start in the core, and that
#   access is done in full and never acknowledged.
reason = "rst_n asserts asynchronously through u_rst_core (the core's flip-flops) and u_rst_core_in_front (reg_ack and the front end's handshake), and at a clock edge through u_rst_slice (flip-flops that drive SRAM inputs and clock-gate enables, which change only after an edge so that a started write completes); reg_rst_n asserts asynchronously through u_rst_front (the front end) and at a clock edge through u_rst_front_in_core (a synchronous qualifier of the core's handshake, while u_rst_front already holds reg_ack low); each releases through two flip-flops of its own domain"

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
