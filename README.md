# dmt_tx: VDSL2 upstream DMT transmitter

`dmt_tx` is the upstream transmitter of a single-line VDSL2 CPE modem (profile
17a) on IHP SG13G2 at 105.984 MHz. It takes framed bits from the framer, codes
them with the 16-state four-dimensional trellis code, maps them onto up to
2,048 tones, runs an 8,192-point real IFFT (a 4,096-point complex transform in
four-bank SRAM buffers plus a split stage), adds the 640-sample cyclic
extension with a raised-cosine overlap of up to 255 samples, and sends one
16-bit sample every third cycle, 8,832 samples a symbol. It is one flat block
with 16 SRAM macros. The DMT transmitter specification, the interface note
with every port and register, and the design review are in `doc/`.

![Routed layout: SRAMs and signal routing on Metal2 to Metal5](runs/layout.png)

The design is **not signed off**. The full block runs from RTL to GDS, and
`make signoff` on the routed layout ends in **SIGNOFF OPEN**: 29 checks pass,
and clocks (one clock pin's slew) and electrical (35 pins of data slew, two
SRAM outputs' capacitance) are open. The project's own clock tree check
misses insertion, skew, spread and one SRAM's advance by small margins; its
other own checks pass. Every open item is listed in `signoff/pending`. The RTL is frozen at
commit 332a9fe. Figures below come from sign-off pass 3 (flow of commit
6bc9149, variant `tree`, `build/signoff/dmt_tx`), unless the row names
another run; the rerun of `make signoff` with `signoff/pending` in place
(pass 3b) gave the same figures.

## Targets and results

| Target (slow corner 1.08 V, 125 C, 5% OCV) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 105.984 MHz (9.435 ns) | setup WNS +0.354 ns (func, slow), +1.234 ns (shift) | sign-off pass 3 |
| Setup uncertainty | 300 ps | in both mode SDCs; sdc check passes | sign-off pass 3 |
| Hold, 40 ps (stepping B 60 ps) | slack >= 0 at slow and fast | +0.039 ns slow, +0.019 ns typical, +0.008 ns fast | sign-off pass 3 |
| Max data transition | 1.0 ns (B 0.75 ns) | **35 pins over at slow, worst 1.334 ns; 1 at typical** | sign-off pass 3 |
| Capacitance | Liberty limits | **two SRAM outputs of `u_bank_1_2` at 75.4 and 69.4 fF of 64** | sign-off pass 3 |
| Port budgets | framer 4.2, samples 3.8, strobe 5.0, register port 8 of 20 ns | met; port registers within 0.216 ns of the mean arrival | sign-off pass 3 |
| Clock skew, insertion | 0.6 ns (0.4 over registers), 3.0 ns | **0.606 ns skew and spread, 3.222 ns insertion**, SRAM advance up to 0.212 ns (limit 0.2) | `make own-clock_tree` on the final extraction |
| Clock slew | 150 ps at typical | **240.7 ps on one of 5,412 clock pins** | sign-off pass 3 |
| Idle power | <= 15% of full load | 6.82% (5.40 of 79.29 mW of standard-cell power) | `make own-idle_power` in `make signoff` on the pass 3 database |
| Power at full load | | 47.2 mW at typical (clock 21.3 mW, SRAMs 8.3 mW) | sign-off pass 3 |
| Hold buffers | <= 10% of cell area | 4.44% | `make own-clock_tree` |
| Outline, utilization | 1.5:1, 53% at start | 3,582 x 2,397 um die, 53.01% at floorplan, 56.9% final | floorplan check; sign-off pass 3 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, grid Metal1, Metal5, TopMetal1; routing check passes | sign-off pass 3 |
| Static IR drop | <= 2% per rail | 0.07% (0.82 mV), fed at assumed TopMetal2 crossings | sign-off pass 3 |
| DRC, LVS, antennas | clean | no DRC marker (extra rules left out), LVS clean, no antenna violation | sign-off pass 3 |
| Instances | about 30,000 | 57,753 placed cells (40,289 logic cells and 5,412 flops at synthesis) | sign-off pass 3 |
| Symbol period | 26,496 cycles | 26,496 | bench workload |
| Samples a symbol | 8,832 | 8,832 | bench workload |
| Latency | <= 53,024 cycles | 53,002 | bench workload |
| Mutants caught | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | sign-off pass 3 |
| RTL coverage | 90% lines and branches | 100% lines, 99.6% branches | sign-off pass 3 |

Bold figures miss their target and stand in `signoff/pending`.

## What is closed and what is open

Closed:

- Specification, interface note and design review (DR-1 to DR-16), and the
  bit-exact reference model with its checks.
- RTL, frozen at commit 332a9fe. The first full sign-off run called for no
  RTL change, and coverage runs in CI from the freeze.
- In sign-off pass 3: bench, gatesim on the final netlist, equivalence with
  the synthesized netlist and with the RTL, crossings, structure, coverage,
  mutants, faults, setup and hold at every corner in both modes, port
  budgets, sdc, exceptions, placement, macros, grid, antennas, routing,
  power, static drop, DRC and LVS.
- The project's own checks on the final database: scan shift through all
  nine chains, the four-state reset run, the floorplan and utilization check,
  hold-buffer area, and idle power.

Open (each row of `signoff/pending`):

- Data slew at slow on 35 pins of long routed nets, and two SRAM outputs of
  `u_bank_1_2` over their capacitance limit. The post-route ECO upsizes the
  drivers of such nets, but does not buffer them: buffering every net over
  400 um put 4,536 buffers in, and the incremental global route did not end.
- The clock tree (run record "Clock tree and SRAM input hold", runs 11 to
  15): an own trunk with a tap for each region of each branch gives 3.22 ns
  insertion and 0.61 ns skew after routing. The always-on south tap's last
  net stays on the signal layers and arrives later than its pads were set
  for. One clock pin reaches 241 ps of slew at typical, and the SRAM of
  `u_bank_1_1` leads its slice by 0.212 ns.
- Hold at the fast corner has 8 ps of slack, which covers the 40 ps
  uncertainty of stepping A but not the 60 ps of stepping B. The stepping-B
  ECO is not started.
- Idle power is measured from the testbench's own idle run with zero-delay
  simulation, so glitches are not counted, and over the busiest window of
  the workload. Over a whole symbol period the ratio is higher (8.7% on
  routing pass 1).
- The placed instance count (57,753) is well above the estimate of about
  30,000. The IFFT is about half of the logic.
- DRC runs without the kit's extra rules (`[decks] extra_rules = false`),
  as a release over 10,000 cells does, because they take over an hour on
  this die.
- The swap run accepts either of the two boundaries for a request within a
  few cycles of it. A surplus framer word is specified as free.
- The hand-off views (LEF, Liberty) are not built yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `dmt_tx.sv` is the top |
| `tb/` | top-level testbench (`dmt_tx_tb`, eleven runs) and a simulation model of the clock gate |
| `model/` | bit-exact reference model in Python and its checks |
| `tests/` | vector generator (`gen_cases.py`), generated vectors in `tests/cases/`, unit benches in `tests/unit/`, deliberate faults in `tests/faults/` |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's SDC |
| `flow/` | ORFS configuration and the project's own Tcl stages |
| `scripts/` | own checks: floorplan, scan shift, four-state reset, clock tree, idle power; feed points for the drop analysis |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface note, design review |
| `runs/` | table of runs, run records, layout picture |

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

The full pass is `make signoff`: it builds the layout to GDS (`make final`,
about 90 minutes on eight threads), runs every sign-off check in the
background and the project's own checks beside it, and fails on any miss
that `signoff/pending` does not list.
