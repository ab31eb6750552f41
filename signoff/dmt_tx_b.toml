include = ["signoff/dmt_tx.limits.toml", "signoff/dmt_tx.power.toml"]
name = "dmt_tx-b"
design = "design.json"
patience = 4

# The flow variant that make eco writes beside stepping A's, and stepping B's two changes to the
# mode SDCs. make eco-check-bad swaps in an SDC with A's hold uncertainty.
[vars]
variant = "base_b"
stepping_sdc = "constraints/stepping_b.sdc"

[files]
synth = "build/flow/results/ihp-sg13g2/dmt_tx/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dmt_tx/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dmt_tx/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "$stepping_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "$stepping_sdc"]

# STEPPING B
# Hold uncertainty of 60 ps on both clocks in both modes, tighter than the locked 40 ps.
[[timing.clock]]
name = ["clk", "reg_clk"]
uncertainty_ns = [0.06, 0.3]

# The ECO starts from A's final database, which make eco copies into B's variant.
[frozen]
start = "build/flow/results/ihp-sg13g2/dmt_tx/$variant/6_0_start.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# At most 5% of stepping A's 62,087 placed instances (sign-off's placed_cells of closure pass 5)
# may move: 0.05 x 62,087 = 3,104.35.
[[goal]]
figure = "cells_moved"
max = 3104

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
