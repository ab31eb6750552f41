# dmt_tx: VDSL2 upstream DMT transmitter

`dmt_tx` is the upstream DMT transmitter of a VDSL2 CPE modem (profile
17a) on IHP SG13G2 at 105.984 MHz. It codes framed bits with the 16-state
four-dimensional trellis code, maps them onto up to 2,048 tones, runs an
8,192-point real IFFT (a 4,096-point complex transform in four-bank SRAM buffers plus
a split stage) and adds the 640-sample cyclic extension with up to 255
samples of raised-cosine overlap. One 16-bit sample leaves every third
cycle. The block is flat, with 16 SRAM macros and about 62,000 placed
instances. There are four steppings:

- A, the base layout (release 1.0)
- B, a hold and transition ECO on A (60 ps of hold uncertainty, 0.75 ns
  transition limit, release 1.0)
- C, a full-layer power revision with B's settings (release 1.1)
- D, an area derivative of C on a die of 6.99 mm2 (release 1.2, on the RTL
  before the mend and withdrawn; open on the current RTL)

Release 1.3 mended the register port (reg_ack is low at every reg_clk edge
of a core reset, and a request whose acknowledge the reset cut is served
again), which changed the RTL at 3319c9e. A, B and C are laid out on it and
signed off: SIGNOFF PASS for all three in the release 1.5 run. **D is open:**
it has no signed-off layout of the current RTL. In the release 1.5 run D
was built to the end and judged: SIGNOFF FAIL, with 26 checks passed,
routing and LVS failing on supply shorts at the corners of its spine's
mouth, one pin at 0.766 ns against the 0.75 ns transition limit, and the
standard-cell power goal open (see Open items). These misses are listed in
`signoff/pending`. D's release 1.2 layout is on the RTL before the mend, which has the reg_ack defect, and
is withdrawn.

The DMT transmitter specification, the interface note, the integration note
and the design review are in `doc/`.

![Routed layout of stepping C, release 1.3: SRAMs and signal routing](runs/layout_c.png)

## Targets and results

Figures are at slow (1.08 V, 125 C, 5% OCV) unless stated, from the release
1.5 run (R5: `make signoff` in a fresh clone of 99f0ee3). A's, B's and C's
final DEFs and netlists there are byte for byte those of the release 1.3
and 1.4 runs (C's after its ECO at 40f139e).

| Target | Limit | A (R5) | B (R5) | C (R5) | D (R5, not signed off) |
|---|---|---|---|---| --- |
| Setup WNS at 105.984 MHz | 9.435 ns | +0.575 ns func, +1.997 ns shift | +0.579, +2.009 ns | +0.644, +1.897 ns | +0.069, +1.002 ns |
| Hold WNS, slow / typical / fast | A 40 ps, B and C 60 ps of uncertainty | +0.140 / +0.092 / +0.062 ns | +0.120 / +0.072 / +0.042 ns | +0.163 / +0.093 / +0.056 ns | +0.187 / +0.120 / +0.077 ns |
| Max data transition | A 1.0 ns, B and C 0.75 ns | 0.919 ns, 0.761 ns at typical | 0.669 ns, 0.533 ns at typical | 0.650 ns, 0.511 ns at typical | **0.766 ns at slow on one pin (over)**, 0.629 ns at typical |
| Capacitance | Liberty limits, SRAM outputs 64 fF | met | met | met | met |
| Clock slew at typical | 150 ps | 99.0 ps | 99.0 ps | 128.8 ps | 73.8 ps |
| Port budgets | framer 4.2, samples 3.8, strobe 5.0, register port 8 of 20 ns | met, port registers within 0.133 ns of the mean arrival | within 0.136 ns | within 0.107 ns | within 0.068 ns |
| Clock insertion / skew over all sinks, slow, typical, fast | 3.0 ns, 0.6 ns at every corner | 2.846 / 0.446, 1.857 / 0.309, 1.311 / 0.242 ns (largest SRAM advance 0.136 ns) | 2.843 / 0.446, 1.854 / 0.309, 1.309 / 0.240 ns | 2.852 / 0.332, 1.885 / 0.270, 1.328 / 0.217 ns (largest SRAM advance 0.186 ns) | 2.812 / 0.333, 1.820 / 0.223, 1.257 / 0.169 ns |
| Hold-cell area | 10% of cell area | 4.47% (2,690 cells, 43,796 um2) | 4.46% | 4.64% (2,699 cells, 43,943 um2) | 4.61% (2,680 cells, 43,633 um2) |
| Moved cells | B: 5% of A's 62,087 | | 9 moved, 87 added, 39 resized (limit 3,104) | not limited | not limited |
| Idle power | 15% of full-load standard-cell power | 8.82% (4.453 of 50.478 mW) | 8.83% (4.453 of 50.458 mW) | 7.74% (3.248 of 41.984 mW) | own check not ended when recorded |
| Power at full load (three symbols after the first sample), typical | C: standard cells 42.56 mW | 71.661 mW: standard cells 50.155 (clock 22.321, sequential 16.536, combinational 11.298), SRAMs 21.506 | 71.641 mW: 50.134 (22.305, 16.528, 11.302) | 63.252 mW: standard cells 41.745 (13.977, 16.483, 11.285), SRAMs 21.506 | 64.196 mW: standard cells **42.687 against the 41.26 goal (open)** (14.161, 16.502, 12.024), SRAMs 21.509 |
| Static IR drop at full load | 2% per rail | 0.089% (1.065 mV), at assumed TopMetal2 crossings | 0.089% (1.065 mV) | 0.089% (1.071 mV) | 0.094% (1.124 mV) |
| Outline, utilization | die 8.6 mm2, 53% at start | 3,581.76 x 2,396.52 um (8.58 mm2), 57.58% final | same outline, 57.60% | same outline, 57.18% | 3,336.96 x 2,094.12 um (6.99 mm2, limit 7.0), 70.35% final |
| DRC, LVS, antennas | clean | clean, 0 markers | clean | clean | **4 supply shorts and 10 Metal4 shorts (routing), 2 LVS shorts**; the kit's deck and antennas clean |
| Kit's extra DRC rules | clean | not run on these layouts | not run | not run | not run |
| Placed instances | about 58,000, bar 116,000 | 62,446 | 62,537 | 61,941 | 62,285 |
| Symbol period, samples, latency | 26,496 cycles, 8,832, 53,024 cycles | 26,496, 8,832, 53,002 | same RTL | same RTL | same RTL |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% (28 of 30, mutant 2 proved equivalent), 95% (19 of 20) | 93.3% (28 of 30), 95% | 93.3% (28 of 30), 95% | 93.3% (28 of 30), 95% |
| RTL coverage | 90% lines and branches | 100% lines, 99.56% branches | same | same | same |

- R5: SIGNOFF PASS for `dmt_tx` (29 passed), `dmt_tx-b` (30) and `dmt_tx-c` (30); every own check passes on all three (scan shift, four-state reset, floorplan, clock tree at three corners, idle power, and for B and C the supply-wire comparison). R5: SIGNOFF FAIL for `dmt_tx-d` (26 passed; routing, LVS and electrical failed, goals open); D's own checks scan shift, four-state reset, floorplan and clock tree at three corners pass, and idle power, the supply-wire comparison and the extraction scaling had not ended when these figures were written.

Stepping D, the area derivative on a die of 3,336.96 x 2,094.12 um (6.99
mm2, limit 7.0 mm2), has C's targets with the outline above and C's
41.26 mW as the standard-cell power goal. Its column is R5's layout of the
current RTL, which is not signed off. Its routed layout is in
`runs/layout_d.png`.

`make handoff`, `make release`, the Liberty 0.1.4 comparison and the kit's
extra DRC rules were not run on the release 1.5 layouts. `make handoff`
wrote and read back A's, B's and C's views from the identical release 1.3
databases (HANDOFF CHECK PASS for all three).

## Open items

- **Stepping D has no signed-off layout of the current RTL** (run record
  "Stepping D: area derivative", keep-outs at the spine's mouth). Every net
  between D's spine and band U east or west of it turns at one of the two
  corners where the spine opens into band U, over the pin edges of
  `u_bank_1_1` and `u_bank_1_2`, and the detailed route does not clear
  them. With
  cells kept 60 um off both corners (99f0ee3) the detailed route in R5 came
  down to 18 violations in its 20 passes, all at the corners, against a
  stall near 500 before. Antenna repair after it (327 violations) opens
  them again, each of the flow's rounds of antenna repair routes again for
  up to 20 passes, and passes at the corners take up to 25 minutes on eight
  threads. After three rounds the stage ended with 78 violations (33 at
  the corners, most of the rest along the same pin edges) and no antenna
  violation, 3 h 34 min after it started. D's post-route ECO then started
  from -0.253 ns of setup at slow on the routed extraction; its first
  detailed route ended at 13 violations and, after antenna repair, at 25.
  The ECO's second route ended at 49 violations, and stepping B's ECO on
  D at 48. Sign-off then found 4 shorts of signal nets to VDD and VSS and
  10 Metal4 shorts along the pin edges near the corners (its own deck
  found none), 2 shorts in LVS, and one pin, `wire36841/A`, at 0.766 ns
  against 0.75 ns at slow. Setup (+0.069 ns), hold (+0.077 ns at fast),
  clocks, IR drop and the gate-level runs (the reset run among them) pass
  on D's final netlist. Keep-outs of 100 um (attempt 2) left more violations at each
  pass than 60 um (245 against 112 in pass 10). Withholding tracks from the
  global route at the corners (attempt 3) spread its overflow over both
  bank rows, and that route did not converge.
- After these three attempts the misses are listed in `signoff/pending`
  with R5's figures and cause, as the requirements' rule asks: routing and
  LVS shorts, the one transition, and D's standard-cell power, 42.687 mW
  against C's 41.26 mW (43.084 mW in release 1.2 on the RTL before the
  mend). A second `signoff run` of D on R5's databases against the new
  list (in the release clone at fcfcea9) gave SIGNOFF OPEN: 27 passed;
  routing, LVS, electrical and goals open. `make handoff` for D from R5's final database (in the release
  clone) fails its check on two findings: D's pins differ from
  `doc/pin_order_d.txt`, which was written from release 1.2's database (the
  die is now 0.48 um wider), and 73 pins differ in layer or position from
  the written abstract. Neither was looked into, and no views of D are
  delivered.
- A request is counted as acknowledged from `reg_ack` as sampled at a
  `reg_clk` edge. When `rst_n` falls inside that edge's setup and hold
  window, the host and the port can decide differently; if the port counts
  it and the host does not, the host waits with `reg_req` high. This is the
  window of any asynchronous reset and is not closed by the design.
- A's, B's and C's trees keep the tree builder's long leaves; C's ECO moves
  registers whose clock pins pass 140 ps at typical. D's tree step splits
  every leaf over 300 um.
- DR-41 stays open for A's, B's and C's flows (two extractions with several
  corners in one session, read only by the ECOs' hold repair).
- Idle power is from zero-delay simulation, so glitches are not counted.
- Three surviving mutants are argued equivalent, not proved (sign-off's own
  proof settled mutant 2 in A's, B's and C's runs of R5).
- B holds its 0.75 ns transition limit through its SDC only.
- The tree check takes no common-path credit.
- B's ECO may buffer a net on its estimate before the routed-wire split.
- A host chosen by its estimated arrival, as the review of D's split
  proposed (DR-46), was not written.

Each item is set out in `runs/releases.rst` or, for D, in the run record
"Stepping D: area derivative" (`runs/area_d.rst`).

## Build and test

### Tools

The flow needs the tools of the `chip` machine image: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. The installed `signoff` command is a required tool that the
project does not contain. Only its SIGNOFF PASS is a sign-off.

### Test

The test command, which CI (`.ci/run`) calls, is:

    make ci

It runs the model's checks, `signoff run signoff/dmt_tx.toml --only
lock,design,bench,mutants`, coverage and the deliberate faults, the flow
through global placement for A and D with their checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies, floorplan and scan rules, D's leaf rule on a bad input), and
`signoff run --early` on both placed databases. The parts run in five lanes
side by side, 15 threads at CI's `NUM_CORES=4`. `.ci/run` passed at 99f0ee3
in a clean clone with an empty HOME in 24 minutes, at low priority beside
D's detailed routes (15.1 minutes at d551f12 with no other long run).

### Build, sign-off and hand-off

`build/` must be a link to a folder outside the checkout.

- `make build-steppings` builds A's placement, then A, C and D side by side,
  then B by its ECO.
- `make signoff` builds all four steppings and judges each as its build
  ends, with the own checks. It fails on a miss that `signoff/pending` does
  not list, or on a listed check that passes. At 99f0ee3 (R5) it reached
  D's sign-off, which failed on misses that were listed only after the run
  (see Open items); the run had not ended when these figures were
  written.
- `make release` runs all four under the release bars. It was last run in
  the release 1.2 clone, on the RTL before the mend.
- `make handoff` writes the hand-off views of every stepping built.

The release history, the runs of record with their commits and run times,
and the commits that touch `make signoff` are in `runs/releases.rst`.
`runs/runs.rst` is the table of runs, and `runs/signoff.csv` holds the
recorded sign-off figures.
