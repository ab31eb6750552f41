# dmt_tx: VDSL2 upstream DMT transmitter

`dmt_tx` is the upstream transmitter of a single-line VDSL2 CPE modem (profile
17a) on IHP SG13G2 at 105.984 MHz. It takes framed bits from the framer, codes
them with the 16-state four-dimensional trellis code, maps them onto up to
2,048 tones, runs an 8,192-point real IFFT (a 4,096-point complex transform in
four-bank SRAM buffers plus a split stage), adds the 640-sample cyclic
extension with a raised-cosine overlap of up to 255 samples, and sends one
16-bit sample every third cycle, 8,832 samples a symbol. It is one flat block
with 16 SRAM macros and about 62,000 placed instances. Three steppings are
built: stepping A on the base figures; stepping B, an ECO on A's routed
database for 60 ps of hold uncertainty and a 0.75 ns transition limit; and
stepping C, a full-layer revision with B's settings and a clock tree built
for power (release 1.1: SIGNOFF PASS, one own tree check open). The
DMT transmitter specification, the interface note with every port and
register, the integration note and the design review are in `doc/`.

![Routed layout of stepping A: SRAMs and signal routing on Metal2 to Metal5](runs/layout.png)

**Both steppings are signed off.** One `make signoff` in a fresh clone of
commit 66bdea6 (the release run; `build/` linked outside the checkout, no
flow variant named, eight threads) built stepping A to GDS and stepping B by
its ECO, and ended in **SIGNOFF PASS** for `dmt_tx` (29 checks pass) and
**SIGNOFF PASS** for `dmt_tx-b` (30 checks pass). Lock, rebuilt, levels and
record were not applicable there (the clone had no lock folder beside it;
the lock check passes in the working checkout), and A freezes nothing. Every
own check passed in that run on both steppings. In the same clone `make release` then ran `signoff run --release` on
both configurations: SIGNOFF PASS for `dmt_tx` (30 passed, the record check
among them) and for `dmt_tx-b` (31 passed); a release of over 10,000 cells
leaves the kit's extra DRC rules out, and those ran apart (below). Figures
below come from the release run unless a row names another run.

Runs of record and the commits that made them:

- Release run: `make signoff` and `make release` in a fresh clone of
  66bdea6 (every figure without another source).
- Clock tree at typical and fast: `make clock-tree-corners` on the release
  run's databases and views, at commit 69cafe6.
- Full-load power and IR drop: `signoff run --record` of both
  configurations on the release run's databases, without rebuilding, at
  commit 488ff65 (both SIGNOFF PASS: dmt_tx 29 passed, dmt_tx-b 30 passed;
  lock, rebuilt, levels and record not applicable there). Until 488ff65 the
  power check averaged the whole workload run, bring-up included, and the
  table gave 42.8 mW and an IR drop of 0.065% as full load.

Later commits that touch what `make signoff` runs, none of them in the
release run: 69cafe6 (`scripts/clock_tree_check.tcl` takes the corner's
Liberty when `CLOCK_CORNER` is set, which `make signoff` does not set, and
the Makefile gains `clock-tree-corners`); 488ff65 (the `[power]` window of
both configurations); and the stepping C work after it (the Makefile's
`signoff` target, `eco/eco.mk`, `flow/stepping_c.mk`). The review of
release 1.0 reports one `make signoff` from a fresh clone of 69cafe6, with
`build/` outside the checkout and the lock beside it, that took 156 minutes
on eight threads and gave SIGNOFF PASS for `dmt_tx` (30 passed, the lock
among them) and `dmt_tx-b` (31 passed), every own check passing and
`runs/signoff.csv` written back unchanged; that run is not repeated here.

## Targets and results

| Target (slow corner 1.08 V, 125 C, 5% OCV) | Limit | Stepping A | Stepping B | Stepping C | Source (C: layout of commit 92447ec, sign-off and own checks at commit 403c510) |
|---|---|---|---|---|---|
| Core clock | 105.984 MHz (9.435 ns) | setup WNS +0.098 ns (func), +1.997 ns (shift) | +0.122 ns (func), +1.999 ns (shift) | +0.152 ns (func), +1.952 ns (shift) | sign-off |
| Hold | A 40 ps, B 60 ps of uncertainty | +0.195 / +0.123 / +0.069 ns at slow / typical / fast | +0.181 / +0.106 / +0.049 ns with 60 ps | +0.181 / +0.099 / +0.052 ns with 60 ps; with Liberty 0.1.4 +0.153 / +0.079 / +0.030 ns | sign-off |
| Hold endpoints under 20 ps | sized for stepping B | none at any corner (+0.049 ns at fast with 60 ps) | | none at any corner (+0.052 ns at fast with 60 ps) | `make eco-size` on pass 5 |
| Max data transition | A 1.0 ns, B 0.75 ns | met, worst 0.906 ns at slow | met, worst 0.647 ns at slow, 0.475 ns at typical | met, worst 0.652 ns at slow, 0.541 ns at typical | sign-off |
| Capacitance | Liberty limits, SRAM outputs 64 fF | met | met | met | sign-off |
| Clock slew | 150 ps at typical | met, worst 103.8 ps | met, worst 99.9 ps | met, worst 147.4 ps | sign-off |
| Port budgets | framer 4.2, samples 3.8, strobe 5.0, register port 8 of 20 ns | met, port registers within 0.147 ns of the mean arrival | met, within 0.148 ns | met, within 0.082 ns | sign-off |
| Clock insertion, skew | 3.0 ns; 0.6 ns (0.4 over registers, 0.2 macro advance) | 2.727 ns, 0.369 ns, every SRAM within 0.2 ns | 2.723 ns, 0.365 ns (tree frozen) | 2.828 ns, 0.333 ns; **`u_bank_1_1` leads its slice by 0.313 ns, over 0.2 ns** (typical 0.260, fast 0.200) | own check `clock_tree` |
| Hold buffers | <= 10% of cell area | 4.44% (2,668 cells, 43,437 um2) | 4.44%; the ECO added 1 hold cell (16.3 um2, 0.002%) | 4.73%; the ECO added 21 hold cells (342.9 um2) | own check `clock_tree`; ECO report |
| Moved cells | B: <= 5% of A's 62,087 | | 13 moved, 81 added, 35 resized (limit 3,104) | not limited (full-layer revision) | sign-off goal `cells_moved` |
| Idle power | <= 15% of full load | 8.60% (4.333 of 50.395 mW of standard-cell power) | 8.60% (4.332 of 50.389 mW) | 7.61% (3.159 of 41.511 mW) | own check `idle_power` |
| Power at full load (three symbol periods after the first sample, typical) | | 71.586 mW: standard cells 50.079 (clock 22.641, sequential 16.508, combinational 10.930), SRAMs 21.507 | 71.581 mW: standard cells 50.074 (clock 22.636, sequential 16.500, combinational 10.938), SRAMs 21.507 | 62.792 mW: standard cells 41.285 (clock 13.904, sequential 16.450, combinational 10.931), SRAMs 21.507; 17.6% under B, goal <= 42.56 mW met | sign-off on the release databases, commit 488ff65 |
| Static IR drop, at full load | <= 2% per rail | 0.101% (1.207 mV), at assumed TopMetal2 crossings | 0.101% (1.207 mV) | 0.094% (1.133 mV) | sign-off on the release databases, commit 488ff65 |
| Outline, utilization | die <= 8.6 mm2, 53% at start | 3,581.76 x 2,396.52 um (8.58 mm2), 53.01% at floorplan, 57.5% final | same outline (frozen), 57.6% | same outline (frozen against B), 57.1% | sign-off goal; floorplan check |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation | 0 markers, LVS clean, no antenna violation | 0 markers, LVS clean, no antenna violation | sign-off |
| DRC, kit's extra rules | clean | 0 markers (pass 5 layout, equal to the release run's) | 0 markers (equal layout built in the clone of pass 5) | not run | `signoff run --only drc` with extra rules |
| Instances | planned about 58,000, bar 116,000 | 62,087 placed cells | 62,199 placed cells | 61,655 placed cells | sign-off |
| Symbol period, samples, latency | 26,496 cycles, 8,832, <= 53,024 cycles | 26,496, 8,832, 53,002 | same RTL | same RTL | bench workload |
| Mutants caught | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | same RTL | same RTL | sign-off |
| RTL coverage | 90% lines and branches | 100% lines, 99.6% branches | same RTL | same RTL | sign-off |

The release run's layout of stepping A is the layout of closure pass 5: its
DEF is byte for byte that of pass 5, and `strmcmp` finds the two GDS files
equal (they differ only in the header's date). Stepping B's DEF likewise
equals that of the ECO run in the clone of pass 5 (run record "Stepping B:
hold and transition ECO", third attempt), on which the kit's extra DRC rules
ran. Run records: "Stepping A closure" (`runs/closure.rst`) and "Stepping
B: hold and transition ECO" (`runs/eco_b.rst`); table of runs in
`runs/runs.rst`; recorded sign-off figures in `runs/signoff.csv`.

## What is closed and what is open

Closed:

- Full-load power of record: sign-off's `[power]` counts the three symbol
  periods after the first sample in all three configurations (the
  idle-power check's window); A and B judged again on the release
  databases at commit 488ff65. `scripts/power_breakdown.py` splits
  standard-cell power by group and part (run record "Stepping C: power
  recovery"): in B the clock group drew 22.9 of 50.4 mW, 19.8 of it in
  1,355 sg13g2_buf_16 tree buffers.
- Stepping C's layout flow (`flow/stepping_c.mk`, `flow/stepping_c/`),
  seven tree trials at global route and three routed, the clock review of
  its tree (design review DR-31 to DR-39), its sign-off configuration with a
  power goal, hand-off views (`make handoff`, 29 read-back checks pass) and
  the Liberty revision comparison (hold with 0.1.4 +0.153 / +0.079 /
  +0.030 ns with 60 ps).
- Stepping A and stepping B: every sign-off check, in one `make signoff`
  from a fresh clone of the release commit, and the own checks on both (scan
  shift through all nine chains, four-state reset, floorplan and
  utilization, clock tree and hold-cell area, idle power; for B also the
  supply-wire comparison against A, 117,261 shapes equal).
- Stepping B's ECO: 13 moved cells of 3,104 allowed, 81 added, 35 resized,
  one hold cell. Its last two transition misses were nets that the router
  took around an SRAM row at two to three times their placed length; the
  ECO now puts a buffer half way along such a routed wire.
- DRC with the kit's extra rules on both final layouts: 0 markers (A: 2 h
  30 min on two threads; B: 71 min on three).
- Hand-off views of both steppings (`make handoff`: GDS, LEF, Liberty for
  three corners each in a session of its own, netlists with and without
  supply pins, SPEF, SDC), each read back and held to the netlist's ports;
  the integration note. In the release clone both steppings'
  views were built and passed their 29 read-back checks.
- Clock tree at typical and fast as well (`make clock-tree-corners`, one
  session a corner on the hand-off SPEF, after the release run): insertion
  1.814 / 1.285 ns, spread 0.270 / 0.217 ns, SRAM advance at most 0.085 ns
  in A; 1.811 / 1.283 ns, 0.267 / 0.215 ns in B; all within the
  slow-corner budgets.
- Specification, interface note, design review (DR-1 to DR-30), reference
  model; RTL frozen at commit 332a9fe and not changed since.

Open:

- **Stepping C (release 1.1, power recovery) is not signed off.** Its
  layout (flow variant `base_c`, trial 6 of the run record "Stepping C:
  power recovery", built with the scripts of commit 92447ec at six and eight
  threads) and stepping B's ECO on it (`base_c_b`) give **SIGNOFF PASS
  dmt_tx-c** (31 passed, the lock, `[frozen]` against B's final database and
  the power goal among them; judged at commit 403c510 with `--record`).
  Standard-cell power at full load is 41.285 mW against B's 50.074 mW
  (-17.6%, goal 42.56 mW). Own checks: scan shift, four-state reset and
  floorplan pass; the tree check fails on one SRAM: `u_bank_1_1` leads
  the latest register of its slice by 0.313 ns at slow (0.260 typical,
  0.200 fast) against the 0.2 ns macro advance, because two long leaves
  of its own slice come 0.15 ns after the rest. It is listed in
  `signoff/pending`. Delaying that macro's clock in the post-route ECO
  stopped the setup repair there (GRT-0703), and a change at the tree stage
  (splitting those leaves) was not run. Every other tree figure passes at
  all three corners (insertion 2.828 / 1.900 / 1.319 ns, register spread
  0.333 / 0.278 / 0.219 ns). Idle power 7.61% and the supply-wire
  comparison (117,261 shapes equal) pass.
- No `make signoff` from a fresh clone has built and judged all three
  steppings. The Makefile builds A and C side by side and judges A, B and
  C. A's and B's final DEFs have not been compared with the release run's
  after the stepping C changes. What was compared: no file that A's and B's
  builds read changed since 66bdea6 other than `eco/eco.mk` and the
  Makefile, and `make -n` for B's final GDS (A's build and B's ECO) prints
  the same 57 commands at 66bdea6 and at e67ceb7, stamp hashing aside.
- Idle power is measured with zero-delay simulation, so glitches are not
  counted. Buses over 63 bits (SRAM model internals) are left out of its
  dump, and 99.66% of pins are annotated.
- The four surviving mutants are argued as equivalent in the run record
  "Mutant survivors"; that is not proved formally.
- The stepping-B sign-off holds the 0.75 ns limit through its SDC only,
  because the locked limit is 1.0 ns and an included value cannot be
  tightened.
- The views and sign-off use revision 0.1.3 of the standard-cell Liberty,
  as the flow's platform does. With the kit's revision 0.1.4
  (`make handoff-liberty-revision`, on the release run's views) slack stays
  positive but is 40 to 63 ps smaller: hold at fast +0.029 ns in A and
  +0.009 ns in B with 60 ps. A chip that times the block with 0.1.4 has
  little hold margin at B's fast corner.
- The register spread of stepping A is 0.369 ns of the plan's 0.4 ns at
  slow. The tree check reads the late rising arrival with no common-path
  credit.
- In stepping B's ECO the resizer may still buffer a net on its estimate
  before the routed-wire split reaches it (one net in round 2 of the
  release run, which met the limit after routing); the stage does not hold
  such nets back.
- The extra DRC rules ran on layouts equal to the release run's, not on the
  release run's own files, because they take over an hour.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `dmt_tx.sv` is the top |
| `tb/` | top-level testbench (`dmt_tx_tb`, eleven runs) and a simulation model of the clock gate |
| `model/` | bit-exact reference model in Python and its checks |
| `tests/` | vector generator (`gen_cases.py`), generated vectors and bad cases in `tests/cases/`, unit benches in `tests/unit/`, deliberate faults in `tests/faults/` |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`), the flow's SDC, and stepping B's two changes (`stepping_b.sdc`) |
| `flow/` | ORFS configuration and the project's own Tcl stages, hand-off rules; stepping C's settings (`stepping_c.mk`) and its own tree, pad and post-route scripts (`stepping_c/`) |
| `eco/` | the stepping-B ECO stage, also run on stepping C's layout |
| `scripts/` | own checks: floorplan, scan shift, four-state reset, clock tree, idle power, supply wires, ECO size; power breakdown and estimate; hand-off writers and read-back; feed points |
| `signoff/` | sign-off configurations of the three steppings, the locked limits, `pending` |
| `doc/` | specification, interface note, integration note, design review, pin order |
| `runs/` | table of runs, run records, layout pictures (A: `layout.png`, C: `layout_c.png`), recorded sign-off figures |

## Tools

The flow needs the tools of the `chip` machine image: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, KLayout, Python 3
with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. Sign-off is the installed
`signoff` command, which the project needs and does not contain. Only its
SIGNOFF PASS is a sign-off.

## Test

The test command, which CI (`.ci/run`) calls, is:

    make ci

It runs the model's checks, `signoff run signoff/dmt_tx.toml --only
lock,design,bench,mutants`, coverage and the deliberate faults, the flow
through global placement with its checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies,
floorplan and scan rules), and `signoff run --early` on the placed database.

The full pass is `make signoff`: it builds stepping A to GDS (`make final`,
82 minutes on eight threads in the release run) and stepping B by its ECO
(`make eco`, 44 minutes), runs sign-off on both with the project's own
checks beside them (50 minutes), and fails on any miss that
`signoff/pending` does not list. `make release` then runs both
configurations under the release bars (30 minutes on six threads each).
`make handoff` writes the hand-off views of both (5 minutes on three
threads), `make handoff-liberty-revision` times them with both revisions of
the standard-cell Liberty, and `make drc-extra` runs the kit's extra DRC
rules once on each.
