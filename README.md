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

![Placed layout](runs/place.png)

The design is **not signed off**. It has been carried through global
placement with scan chains, and through a trial clock tree and global route
that do not yet meet the clock and hold targets. Detailed routing, GDS,
sign-off and the stepping-B ECO are still to come. The figures below come from the commits and
runs named in the table.

## Targets and results

Figures come from the runs named in the last column. Placement figures are
estimates with ideal clocks and no extracted parasitics. The project's own
records are in `runs/`.

| Target (slow corner 1.08 V, 125 C, 5% OCV) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 105.984 MHz (9.435 ns) | setup WNS +0.833 ns, TNS 0 (func), +0.031 ns (flow SDC with scan free) | placement run 4, commit 41372c8 |
| Setup uncertainty | 300 ps | in every SDC; `signoff --early` sdc check passes | early run on placement run 4 |
| Hold, 40 ps (stepping B 60 ps) | slack >= 0 at slow and fast | -0.644 ns slow, -0.255 ns fast on SRAM inputs before repair (DR-1); -0.081 ns slow, -0.412 ns fast at global route after the trial tree's repair | placement run 4; clock tree run 5, commit 1fd224b |
| Max data transition | 1.0 ns (B 0.75 ns) | not measured yet | |
| Port budgets | framer 4.2, samples 3.8, strobe 5.0, register port 8 of 20 ns | constrained from the mean clock arrival; early sdc and constrained checks pass | early run on placement run 4 |
| Clock skew, insertion | 0.6 ns, 3.0 ns | 1.00 ns skew, 3.83 ns insertion, macros up to 0.64 ns ahead of their slices (trial tree, not met) | clock tree run 5, commit 1fd224b |
| Idle power | <= 15% of full load | not measured yet | |
| Hold buffers | <= 10% of cell area | 4.80% (1,342 delay cells plus repair buffers) | clock tree run 5 |
| Outline, utilization | 1.5:1, 53% at start | 3,562 x 2,374 um, 53.01% at floorplan, 55.0% placed | placement run 1 and 4 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | grid on Metal1, Metal5, TopMetal1; routing Metal2 to Metal5; floorplan check passes | placement run 4 |
| Static IR drop | <= 2% per rail | not run yet | |
| Instances | about 30,000 | 50,357 placed (34,877 logic, 5,412 scan flops, 7,377 buffers, 2,691 ties, 16 macros) | placement run 4 |
| Symbol period | 26,496 cycles | 26,496 | bench workload, commit 8ec0bb6 |
| Samples a symbol | 8,832 | 8,832 | bench workload |
| Latency | <= 53,024 cycles | 53,002 | bench workload |
| Chain SQNR (full-load random symbol) | | 66.16 dB | `make model-check` |
| Mutants caught | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | `make mutants`, commit 8ec0bb6 |
| RTL coverage (not yet required) | 90% lines and branches | 99.8% lines, 99.1% branches | `make coverage`, commit 5b8a7d7 |

## What is closed and what is open

Closed, at the commits above:

- Specification, interface note and design review (DR-1 to DR-16).
- Bit-exact reference model with its checks (bank separation over all 13
  passes, twiddles over all 8,192 angles, termination, SQNR), each seen to
  fail on a planted fault.
- Full RTL with two complex multipliers (`FFT_MULTIPLIERS` = 2, the run
  record "Trial synthesis and the multiplier count" gives the reason).
- Top-level testbench with eleven runs, all passing on the RTL and on the
  synthesized netlist from random and all-ones starts (sign-off's gatesim on
  the synthesized netlist). The bench figures meet their goals.
- Mutants over both draws, and three deliberate faults that the bench catches.
- Scan shift through all nine chains of the placed database (eight of 659 or
  660 flops on `clk`, one of 138 on `reg_clk`), and a four-state Icarus run in
  which no control output is unknown after reset, on the RTL and the
  synthesized netlist (run record "Scan shift and reset simulation").
- Constraints for `func` and `shift`, and the flow through global placement:
  floorplan by rows, macros and pins by script, power grid, scan replacement
  and stitching into nine chains, placement with no global-route overflow and
  positive setup slack at the slow corner. `signoff run --early` passes.

Open:

- The clock tree (`make cts`, `make grt`) runs but does not converge: at
  global route insertion is 3.83 ns (limit 3.0), skew 1.00 ns (limit 0.6),
  two SRAMs lead their slices by 0.64 ns (limit 0.2), setup misses by
  0.29 ns on scan-enable crossings and hold by 0.41 ns at the fast corner
  (run record "Clock tree and SRAM input hold"). One delay cell gives about
  0.6 ns at the slow corner, not the 0.94 ns of the hold budget.
- Detailed routing, antennas, fill, GDS, and `make signoff` with every check.
  Until that run no sign-off figure exists, and the design is not signed off.
- The placed instance count (50,357) is well above the estimate of about
  30,000. The IFFT is about half of the logic.
- The swap run accepts either of the two boundaries for a request that lands
  within a few cycles of it, and judges only that SWAP, ACTIVE and the
  samples agree.
- A reset asserted in the middle of a clock cycle cannot be shown by
  zero-delay simulation. The synchronized assertion for SRAM inputs, gate
  enables and write strobes (DR-13) rests on the structure alone until the
  crossings check runs on the final netlist.
- The skew, hold-buffer, utilization and idle power scripts belong to the
  sign-off pass. The scan shift and four-state reset simulations exist
  (`make scan-check`, `make reset-check`) but have run only on the placed
  database and the synthesized netlist, not on a final layout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `dmt_tx.sv` is the top |
| `tb/` | top-level testbench (`dmt_tx_tb`, eleven runs) and a simulation model of the clock gate |
| `model/` | bit-exact reference model in Python and its checks |
| `tests/` | vector generator (`gen_cases.py`), generated vectors in `tests/cases/`, unit benches in `tests/unit/`, deliberate faults in `tests/faults/` |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's SDC |
| `flow/` | ORFS configuration and the project's own Tcl stages |
| `scripts/` | floorplan and scan check |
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
lock,design,bench,mutants`, the flow through global placement with its checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies, floorplan and scan rules), and `signoff run --early` on
the placed database.
