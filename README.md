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
signed off: SIGNOFF PASS for all three in the release 1.4 run. **D is open:**
it has no routed layout of the current RTL. Its build of the release 1.4 run
stopped in the global-route stage (EST-0005, after antenna repair on a route
left with congestion). D's release 1.2 layout is on the RTL before the mend,
which has the reg_ack defect, and is withdrawn.

The DMT transmitter specification, the interface note, the integration note
and the design review are in `doc/`.

![Routed layout of stepping C, release 1.3: SRAMs and signal routing](runs/layout_c.png)

## Targets and results

Figures are at slow (1.08 V, 125 C, 5% OCV) unless stated, from the release
1.4 run (R4: `make signoff` in a fresh clone of 55581f9, stopped after 37
minutes and run again at 2be8d54, which changes only D's global-route
inputs). A's, B's and C's final DEFs and netlists there are byte for byte
those of release 1.3, and so are A's and B's sign-off figures.

| Target | Limit | A (R4) | B (R4) | C (R4) |
|---|---|---|---|---|
| Setup WNS at 105.984 MHz | 9.435 ns | +0.575 ns func, +1.997 ns shift | +0.579, +2.009 ns | +0.644, +1.897 ns |
| Hold WNS, slow / typical / fast | A 40 ps, B and C 60 ps of uncertainty | +0.140 / +0.092 / +0.062 ns | +0.120 / +0.072 / +0.042 ns | +0.163 / +0.093 / +0.056 ns |
| Max data transition | A 1.0 ns, B and C 0.75 ns | 0.919 ns, 0.761 ns at typical | 0.669 ns, 0.533 ns at typical | 0.650 ns, 0.511 ns at typical |
| Capacitance | Liberty limits, SRAM outputs 64 fF | met | met | met |
| Clock slew at typical | 150 ps | 99.0 ps | 99.0 ps | 128.8 ps |
| Port budgets | framer 4.2, samples 3.8, strobe 5.0, register port 8 of 20 ns | met, port registers within 0.133 ns of the mean arrival | within 0.136 ns | within 0.107 ns |
| Clock insertion / skew over all sinks, slow, typical, fast | 3.0 ns, 0.6 ns at every corner | 2.846 / 0.446, 1.857 / 0.309, 1.311 / 0.242 ns (largest SRAM advance 0.136 ns) | 2.843 / 0.446, 1.854 / 0.309, 1.309 / 0.240 ns | 2.852 / 0.332, 1.885 / 0.270, 1.328 / 0.217 ns (largest SRAM advance 0.186 ns) |
| Hold-cell area | 10% of cell area | 4.47% (2,690 cells, 43,796 um2) | 4.46% | 4.64% (2,699 cells, 43,943 um2) |
| Moved cells | B: 5% of A's 62,087 | | 9 moved, 87 added, 39 resized (limit 3,104) | not limited |
| Idle power | 15% of full-load standard-cell power | 8.82% (4.453 of 50.478 mW) | 8.83% (4.453 of 50.458 mW) | 7.74% (3.248 of 41.984 mW) |
| Power at full load (three symbols after the first sample), typical | C: standard cells 42.56 mW | 71.661 mW: standard cells 50.155 (clock 22.321, sequential 16.536, combinational 11.298), SRAMs 21.506 | 71.641 mW: 50.134 (22.305, 16.528, 11.302) | 63.252 mW: standard cells 41.745 (13.977, 16.483, 11.285), SRAMs 21.506 |
| Static IR drop at full load | 2% per rail | 0.089% (1.065 mV), at assumed TopMetal2 crossings | 0.089% (1.065 mV) | 0.089% (1.071 mV) |
| Outline, utilization | die 8.6 mm2, 53% at start | 3,581.76 x 2,396.52 um (8.58 mm2), 57.58% final | same outline, 57.60% | same outline, 57.18% |
| DRC, LVS, antennas | clean | clean, 0 markers | clean | clean |
| Kit's extra DRC rules | clean | not run on these layouts | not run | not run |
| Placed instances | about 58,000, bar 116,000 | 62,446 | 62,537 | 61,941 |
| Symbol period, samples, latency | 26,496 cycles, 8,832, 53,024 cycles | 26,496, 8,832, 53,002 | same RTL | same RTL |
| Mutants caught | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | 93.3% (28 of 30, mutant 2 proved equivalent in this run), 95% | 93.3% (28 of 30), 95% |
| RTL coverage | 90% lines and branches | 100% lines, 99.56% branches | same | same |

- R4: SIGNOFF PASS for `dmt_tx` (29 passed), `dmt_tx-b` (30) and `dmt_tx-c` (30); every own check passes on all three (scan shift, four-state reset, floorplan, clock tree at three corners, idle power, and for B and C the supply-wire comparison). D's build stopped in global route.

Stepping D, the area derivative on a die of 3,336.48 x 2,094.12 um (6.99
mm2, limit 7.0 mm2), has no figures of the current RTL. Its targets are C's
with the outline above and C's 41.26 mW as the standard-cell power goal.

`make handoff`, `make release`, the Liberty 0.1.4 comparison and the kit's
extra DRC rules were not run on the release 1.4 layouts. `make handoff`
wrote and read back A's, B's and C's views from the identical release 1.3
databases (HANDOFF CHECK PASS for all three).

## Open items

- **Stepping D has no layout of the current RTL** (run record "Stepping D:
  area derivative", the mended RTL). D's own global-route repair now bars
  delay cells from every repair but hold repair and skips power recovery
  while setup is missed, its global routes are resistance-aware, and its
  placement target is 0.50. With these, D's placement and tree meet setup
  on the estimate (+0.126 ns). In the release 1.4 run, a full route after
  the repair on the global routes kept congestion at the corners of row 2
  beside the spine's mouth, and antenna repair on it left no routes
  (EST-0005). At b0f14b4 only the repaired nets are routed again, and
  antennas are left to the detailed router. On the same first route this
  stage ends at -0.059 ns (TNS -0.12 ns) at slow, with 261 nets over the
  antenna rule. A detailed route of that stage still had 507 violations
  after ten passes, nearly all at `u_bank_1_2`'s north-west corner, where
  the congestion is. D is not signed off. `make signoff` at this commit has not given a result for
  D.
- D's standard-cell power goal (43.084 mW against C's 41.26 mW in release
  1.2) stays listed in `signoff/pending`. D's repair skipped power recovery
  at -0.048 ns, so its figure on the current RTL is not known.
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
- Four surviving mutants are argued equivalent, not proved (sign-off's own
  proof settled mutant 2 in B's and C's runs, not in A's).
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
side by side, 15 threads at CI's `NUM_CORES=4`. `.ci/run` passed at f331199
in a clean clone with an empty HOME in 24 minutes, at low priority beside a
detailed route of D (15.1 minutes at d551f12 with no other long run).

### Build, sign-off and hand-off

`build/` must be a link to a folder outside the checkout.

- `make build-steppings` builds A's placement, then A, C and D side by side,
  then B by its ECO.
- `make signoff` builds all four steppings and judges each as its build
  ends, with the own checks. It fails on a miss that `signoff/pending` does
  not list, or on a listed check that passes. At 2be8d54 it failed on D's
  build (see Open items).
- `make release` runs all four under the release bars. It was last run in
  the release 1.2 clone, on the RTL before the mend.
- `make handoff` writes the hand-off views of every stepping built.

The release history, the runs of record with their commits and run times,
and the commits that touch `make signoff` are in `runs/releases.rst`.
`runs/runs.rst` is the table of runs, and `runs/signoff.csv` holds the
recorded sign-off figures.
