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
for power (release 1.1). The
DMT transmitter specification, the interface note with every port and
register, the integration note and the design review are in `doc/`.

![Routed layout of stepping A: SRAMs and signal routing on Metal2 to Metal5](runs/layout.png)

**Release 1.1.** One `make signoff` in a fresh clone of commit 40513bf
(`build/` linked outside the checkout, no flow variant named; A and B on
eight threads, C on six) built stepping A to GDS, stepping C beside it from
A's placement and stepping B by its ECO in 135 minutes, then judged all
three in 68 minutes. It ended in **SIGNOFF PASS** for `dmt_tx` (29 checks
pass), `dmt_tx-b` (30) and `dmt_tx-c` (30). Lock, rebuilt, levels and record
were not applicable there (no lock folder beside the clone). A's and B's
final DEFs are byte for byte those of the release 1.0 run. Every own check
passed on all three, but in that run the tree check at slow still read the
flow's nominal extraction, and `make` failed only because `signoff/pending`
at 40513bf still listed stepping C's tree check, which then passed.

From commit 25b1d6f the tree check at slow reads an extraction scaled as
sign-off scales it (capacitance x1.12; design review DR-40). Run on the same
databases in the same clone at commit 7d9b263, it passes stepping C
(insertion 2.911 ns, register spread 0.357 ns, largest macro advance
0.172 ns) and fails A and B on register spread: 0.411 ns against the 0.4 ns
split of the 0.6 ns skew, with skew over all sinks 0.411 ns and insertion
2.807 ns within the specification. **Stepping C is signed off**: SIGNOFF
PASS and every own check. **Steppings A and B keep SIGNOFF PASS** and
release 1.0's layouts, and their register spread at slow is listed open in
`signoff/pending`.
The judging half of `make signoff` (the three sign-off runs and every own
check, without building) ran again at commit 221d8fb in the same clone on
the same databases (64 minutes): SIGNOFF PASS for all three with the same
counts, every own check of C passing, A's and B's tree checks failing as
listed in `signoff/pending`, exit status 0, and `runs/signoff.csv` written
back unchanged.

Release 1.0 (steppings A and B): one `make signoff` in a fresh clone of
commit 66bdea6 built stepping A to GDS and stepping B by its ECO and ended
in SIGNOFF PASS for `dmt_tx` (29 passed) and `dmt_tx-b` (30 passed), with
every own check as it then stood passing. In the same clone `make release`
ran `signoff run --release` on both: SIGNOFF PASS for `dmt_tx` (30 passed,
the record check among them) and `dmt_tx-b` (31 passed). A release of over
10,000 cells leaves the kit's extra DRC rules out, and those ran apart
(below).

Runs of record and the commits that made them:

- Release 1.1 run: `make signoff` in a fresh clone of 40513bf (every figure
  of stepping C without another source, and A's and B's sign-off, which
  repeats release 1.0's figures exactly).
- Clock tree at slow on sign-off's scaling: the own checks `clock_tree` of
  A, B and C in the same clone at commit 7d9b263, without rebuilding.
- Stepping C's hand-off views, their Liberty revision comparison and its
  tree check at typical and fast: `make handoff`, `make
  handoff-liberty-revision` and `make clock-tree-corners` at commit 40513bf
  in the working build, whose final DEF of C equals the release 1.1 run's
  byte for byte. The kit's extra DRC rules on the same layout: `make
  drc-extra-c` at commit 25b1d6f.
- Release 1.0 run: `make signoff` and `make release` in a fresh clone of
  66bdea6 (A's and B's figures without another source).
- Clock tree of A and B at typical and fast: `make clock-tree-corners` on
  the release 1.0 run's databases and views, at commit 69cafe6.
- Full-load power and IR drop of A and B: `signoff run --record` on the
  release 1.0 databases at commit 488ff65 (SIGNOFF PASS, 29 and 30 passed),
  equal to the release 1.1 run's. Until 488ff65 the power check averaged the
  whole workload run, bring-up included, and the table gave 42.8 mW and an
  IR drop of 0.065% as full load.

Later commits that touch what `make signoff` runs: 25b1d6f
(`scripts/clock_extract.tcl`; the Makefile's `own-clock_tree` and
`eco/eco.mk`'s `own-b-clock_tree` extract at slow before the tree check;
`signoff/pending`; the Makefile's new `drc-extra-c`). Because `eco/eco.mk`
is an input of the ECO's stamp, a build that already holds B's and C's ECO
results runs both ECOs again after 25b1d6f; a fresh clone builds them
anyway. Later commits change documents, run records and pictures only. The
review of release 1.0 reports one `make signoff` from a fresh clone of
69cafe6 (156 minutes on eight threads, SIGNOFF PASS for both, every own
check passing); that run is not repeated here.

## Targets and results

| Target (slow corner 1.08 V, 125 C, 5% OCV) | Limit | Stepping A | Stepping B | Stepping C | Source (A, B: release 1.0 run, equal in release 1.1; C: release 1.1 run) |
|---|---|---|---|---|---|
| Core clock | 105.984 MHz (9.435 ns) | setup WNS +0.098 ns (func), +1.997 ns (shift) | +0.122 ns (func), +1.999 ns (shift) | +0.151 ns (func), +1.954 ns (shift) | sign-off |
| Hold | A 40 ps, B 60 ps of uncertainty | +0.195 / +0.123 / +0.069 ns at slow / typical / fast | +0.181 / +0.106 / +0.049 ns with 60 ps | +0.162 / +0.081 / +0.037 ns with 60 ps; with Liberty 0.1.4 +0.135 / +0.062 / +0.019 ns | sign-off; 0.1.4: `make handoff-liberty-revision` |
| Hold endpoints under 20 ps | sized for stepping B | none at any corner (+0.049 ns at fast with 60 ps) | | none at any corner (+0.037 ns at fast with 60 ps) | `make eco-size` on pass 5; C: sign-off |
| Max data transition | A 1.0 ns, B 0.75 ns | met, worst 0.906 ns at slow | met, worst 0.647 ns at slow, 0.475 ns at typical | met, worst 0.692 ns at slow, 0.552 ns at typical | sign-off |
| Capacitance | Liberty limits, SRAM outputs 64 fF | met | met | met | sign-off |
| Clock slew | 150 ps at typical | met, worst 103.8 ps | met, worst 99.9 ps | met, worst 147.9 ps | sign-off |
| Port budgets | framer 4.2, samples 3.8, strobe 5.0, register port 8 of 20 ns | met, port registers within 0.147 ns of the mean arrival | met, within 0.148 ns | met, within 0.081 ns | sign-off |
| Clock insertion, skew | 3.0 ns; 0.6 ns (0.4 over registers, 0.2 macro advance) | 2.807 ns; **register spread 0.411 ns, over 0.4** (skew 0.411 ns); every SRAM within 0.132 ns; typical 1.814 ns, 0.270 ns; fast 1.285 ns, 0.217 ns | 2.807 ns; **register spread 0.411 ns, over 0.4** (tree frozen); typical 1.811 ns, 0.267 ns; fast 1.283 ns, 0.215 ns | 2.911 ns, register spread 0.357 ns, largest macro advance 0.172 ns (`u_bank_1_1`); typical 1.899, 0.278, 0.151 ns; fast 1.319, 0.219, 0.128 ns | own check `clock_tree` at slow (commit 7d9b263); typical and fast `make clock-tree-corners` |
| Hold buffers | <= 10% of cell area | 4.44% (2,668 cells, 43,437 um2) | 4.44%; the ECO added 1 hold cell (16.3 um2, 0.002%) | 4.71%; the ECO added 17 hold cells (277.6 um2) | own check `clock_tree`; ECO report |
| Moved cells | B: <= 5% of A's 62,087 | | 13 moved, 81 added, 35 resized (limit 3,104) | not limited (full-layer revision) | sign-off goal `cells_moved` |
| Idle power | <= 15% of full load | 8.60% (4.333 of 50.395 mW of standard-cell power) | 8.60% (4.332 of 50.389 mW) | 7.62% (3.159 of 41.487 mW) | own check `idle_power` |
| Power at full load (three symbol periods after the first sample, typical) | | 71.586 mW: standard cells 50.079 (clock 22.641, sequential 16.508, combinational 10.930), SRAMs 21.507 | 71.581 mW: standard cells 50.074 (clock 22.636, sequential 16.500, combinational 10.938), SRAMs 21.507 | 62.768 mW: standard cells 41.261 (clock 13.901, sequential 16.453, combinational 10.908), SRAMs 21.507; 17.6% under B, goal <= 42.56 mW met | A, B: sign-off on the release databases, commit 488ff65; C: release 1.1 run |
| Static IR drop, at full load | <= 2% per rail | 0.101% (1.207 mV), at assumed TopMetal2 crossings | 0.101% (1.207 mV) | 0.094% (1.133 mV) | A, B: commit 488ff65; C: release 1.1 run |
| Outline, utilization | die <= 8.6 mm2, 53% at start | 3,581.76 x 2,396.52 um (8.58 mm2), 53.01% at floorplan, 57.5% final | same outline (frozen), 57.6% | same outline (frozen against B), 57.1% | sign-off goal; floorplan check |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation | 0 markers, LVS clean, no antenna violation | 0 markers, LVS clean, no antenna violation | sign-off |
| DRC, kit's extra rules | clean | 0 markers (pass 5 layout, equal to the release run's) | 0 markers (equal layout built in the clone of pass 5) | 0 markers, 862 rules (70 min on three threads) | `signoff run --only drc` with extra rules |
| Instances | planned about 58,000, bar 116,000 | 62,087 placed cells | 62,199 placed cells | 61,642 placed cells | sign-off |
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
- Stepping C (release 1.1): SIGNOFF PASS `dmt_tx-c` in the release 1.1
  run, standard-cell power at full load 41.261 mW against B's 50.074 mW
  (-17.6%, goal 42.56 mW), and every own check: scan shift through all nine
  chains, four-state reset, floorplan, clock tree at slow, typical and fast,
  idle power (7.62%) and the supply-wire comparison (117,261 shapes equal).
  Its flow (`flow/stepping_c.mk`, `flow/stepping_c/`) shares A's
  placement, builds a tree for power, and in the post-route ECO delays the
  one early SRAM (`u_bank_1_1`) by a delay cell in its own clock chain
  (advance 0.345 to 0.172 ns at slow). Seven tree trials at global route and
  three routed, the clock reviews of its tree and of the delay cell (design
  review DR-31 to DR-43), hand-off views (`make handoff`, 29 read-back
  checks pass), hold with Liberty 0.1.4 (+0.135 / +0.062 / +0.019 ns with
  60 ps) and the kit's extra DRC rules (0 markers).
- Stepping A and stepping B: every sign-off check, in one `make signoff`
  from a fresh clone of the release 1.0 commit and again in the release 1.1
  run, where their final DEFs equal release 1.0's byte for byte. Own checks
  on both pass but for the tree check at slow (open, below): scan shift
  through all nine chains, four-state reset, floorplan and utilization,
  hold-cell area, idle power; for B also the supply-wire comparison against
  A, 117,261 shapes equal.
- Stepping B's ECO: 13 moved cells of 3,104 allowed, 81 added, 35 resized,
  one hold cell. Its last two transition misses were nets that the router
  took around an SRAM row at two to three times their placed length; the
  ECO now puts a buffer half way along such a routed wire.
- DRC with the kit's extra rules on all three final layouts: 0 markers (A:
  2 h 30 min on two threads; B: 71 min on three; C: 70 min on three).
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

- **Register spread of steppings A and B at slow: 0.411 ns**, 11 ps over
  the 0.4 ns split of the 0.6 ns skew (design review DR-40). Until commit
  25b1d6f the tree check read the flow's nominal extraction at slow and gave
  0.369 and 0.365 ns, so release 1.0's "every own check passes" did not
  hold on sign-off's parasitics. Skew over all sinks (0.411 ns) and
  insertion (2.807 ns) meet the specification. The layouts stay those of
  release 1.0, as release 1.1 requires, and both rows stand in
  `signoff/pending`.
- Two flow extractions put several corners in one session, where
  `adjust_rc` scales from its last factor: the fast parasitics of
  `flow/route_extract.tcl` carry 0.786 of nominal capacitance (for 0.88),
  and the typical ones of `eco/extract.tcl` 0.893 (for 1.0). The
  post-route ECO's fast scene and the stepping B ECO's typical scene read
  them, so their hold repair is pessimistic there. No sign-off figure, own
  check or hand-off view reads them (DR-41). They are left as they are,
  because A's and B's layouts must stay those of release 1.0.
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
  (`make handoff-liberty-revision`) slack stays positive but is 18 to 63 ps
  smaller: hold at fast +0.029 ns in A, +0.009 ns in B and +0.019 ns in C
  with 60 ps. C's ECO kept 0.08 ns of hold margin against B's 0.06 ns, and
  sign-off read +0.037 ns at fast, 15 ps less than on C's first layout.
- The tree check reads the late rising arrival with no common-path credit.
- In stepping B's ECO the resizer may still buffer a net on its estimate
  before the routed-wire split reaches it (one net in round 2 of the
  release run, which met the limit after routing); the stage does not hold
  such nets back.
- The extra DRC rules ran on layouts equal to the release runs', not on the
  release runs' own files, because they take over an hour. C's hand-off
  views and its tree check at typical and fast likewise come from the
  working build's layout, whose DEF equals the release 1.1 run's.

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

The full pass is `make signoff`: it builds stepping A's placement, then A
to GDS on eight threads and stepping C from A's placement on six threads
side by side, then stepping B by its ECO (135 minutes in the release 1.1
run), runs sign-off on all three one after another with the project's own
checks beside them (68 minutes), and fails on any miss that
`signoff/pending` does not list, or on an own check that passes but is
listed. `make release` runs A and B under the release bars (30 minutes on
six threads each). `make handoff` writes the hand-off views of every
stepping built (about 5 minutes a stepping on three threads), `make
handoff-liberty-revision` times them with both revisions of the
standard-cell Liberty, `make clock-tree-corners` runs the tree check at
typical and fast on a stepping's views, and `make drc-extra` and `make
drc-extra-c` run the kit's extra DRC rules once on A and B, and on C.
