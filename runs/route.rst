Routing and the first sign-off runs
===================================

These runs take the full design from the clock tree to GDS and run
``signoff run signoff/dmt_tx.toml`` with every check on the result. The
stages after the tree are:

- ``make grt``: ORFS's global route with the layer adjustments of
  ``flow/fastroute.tcl``. Before routing, ``flow/sram_antenna.tcl`` puts an
  ``sg13g2_antennanp`` beside every driven SRAM input and beside every cell
  input that an SRAM output drives, because the SRAM views state no antenna
  area. ORFS then repairs design rules, setup and hold at both corners on
  the routes (hold margin 0.06 ns) and repairs antennas.
  ``flow/grt_report.tcl`` reports slack by corner and writes the parasitics
  for the tree check.
- ``make route``: detailed route on Metal2 to Metal5, plain fill cells, then
  the ECO stage. ``flow/route_extract.tcl`` extracts the routes with the
  kit's rules and via resistances and scales them 11% up for the slow corner
  and 11% down for the fast one. ``flow/route_eco.tcl`` repairs slew,
  capacitance, setup and hold on those parasitics, legalizes, removes the
  wires of every moved, resized or new cell, and routes them again.
- ``make final``: ORFS's final report (extraction, the flow's own drop
  analysis) and the GDS.

Pass 1
------

Pass 1 ran the flow of commit f0ac772 from synthesis. Synthesis to global
route took 36 minutes and detailed routing 28 minutes on eight threads.
Global route overflowed nowhere (Metal2 33%, Metal3 36%, Metal4 and Metal5
15%). Its repair met setup within 4 ps and hold with the full margin, but the
incremental routes and antenna repair that follow the repair moved some of
it again::

    slow: setup WNS -0.763 ns, TNS -0.77 ns; hold WNS -0.071 ns, TNS -0.13 ns
    fast: setup WNS 3.188 ns, TNS 0.00 ns; hold WNS -0.154 ns, TNS -4.19 ns

The one setup miss ends at ``u_fft.u_butterfly_1.product_re[17]``, where an
``sg13g2_xnor2_1`` drives a long wire (1.30 ns). Detailed routing converged
to zero violations (5.35 m of wire, 376,930 vias), and one antenna violation
was left after five rounds of repair, on a scan input in ``u_bank_0_2``.

The ECO stage stopped in detailed routing with 61 nets reported as
non-orthogonal wires (``DRT-1010``). A new session that reads the routed
database and routes again shows no such error, so the wires were changed in
the ECO session itself: the extractor had reordered them before the router
read them. Extraction now runs in a session of its own, and the ECO reads
its SPEF files.

To get a first verdict, the final stage and the GDS were made by hand from
the routed and filled database without the ECO, and sign-off ran on that
(19 minutes on eight cores):

=============  ======  ================================================================
Check          Result  Cause
=============  ======  ================================================================
antenna        FAIL    ``bank_rdata[89]`` on Metal2 at a scan input, ratio 286.5 of 200
electrical     FAIL    403 pins over 1.0 ns slew at slow (worst 1.94 ns), two over
                       capacitance, the ``reg_clk`` root driving 32 buffers
slack          FAIL    setup -0.257 ns at slow (one path), hold -0.261 ns at slow,
                       -0.277 ns at typical, -0.269 ns at fast (18 to 34 endpoints)
clocks         FAIL    clock slew 339 ps at typical on three flops of ``u_bank_1_3``
sdc            FAIL    the flow's 40 ns bound on ``scan_en`` and ``test_mode`` reached
                       func.sdc, against the 9.435 ns limit on max delays
exceptions     FAIL    the same bound matched no path in either mode
record         ERROR   no ``runs/signoff.csv`` yet
=============  ======  ================================================================

Every other check passed: bench, gatesim on the final netlist, equivalence
with the synthesized netlist and with the RTL (functional mode), crossings,
structure, coverage, mutants, faults, placement, grid, macros, routing, power
(47.6 mW at typical), static drop (0.10%), DRC (no marker, without the extra
rules) and LVS. The project's own clock tree check on the final parasitics
read 3.75 ns insertion, 1.07 ns skew and register spread, and four SRAM clock
pins up to 0.29 ns ahead of their slices. Hold cells were 5.26% of the
standard-cell area. The first reading of that figure (1.18%) had counted fill
cells as standard cells, and the check now leaves them out. Scan shift
through all nine chains, the four-state reset run and the floorplan check
passed on the same database.

Fixes for pass 2:

- The shift-period bound is set only when ``func.sdc`` has not held the
  scan ports (``scan_held``).
- ``flow/cts_repair.tcl`` splits any clock net with more than eight loads
  into groups of eight behind buffers of the driver's cell.
- The ECO stage repairs slew and capacitance with a 10% margin, then setup
  and hold, on the extracted parasitics.

Pass 2
------

Pass 2 ran the flow of commit cdeab9f from synthesis, with the tree of
run 5. The clock fanout split put the 32 leaf buffers of ``reg_clk`` behind
four buffers. At global route setup missed by 0.195 ns and hold by 0.126 ns
at fast. The ECO stage ran through this time: it read 1,000 nets of moved,
resized or new cells out and routed them again, with 60 buffers and 139
resized cells for slew and 45 hold buffers. Its own extraction afterwards::

    slow: setup WNS -0.072 ns, TNS -0.23 ns; hold WNS 0.076 ns, TNS 0.00 ns
    fast: setup WNS 3.522 ns, TNS 0.00 ns; hold WNS 0.026 ns, TNS 0.00 ns

Sign-off on the result (``--out build/signoff/pass2``) passed sdc and
exceptions, and hold at every corner. What failed:

=============  ======  ================================================================
Check          Result  Cause
=============  ======  ================================================================
antenna        FAIL    ``net27997`` on Metal3 at an ``a22oi`` input, ratio 438 of 200
electrical     FAIL    111 pins over 1.0 ns slew at slow (worst 1.41 ns), three at
                       typical; SRAM output ``u_bank_1_2`` A_DOUT[10] at 67.7 fF of 64
slack          FAIL    setup -0.016 ns at slow, one SRAM read into ``u_bank_1_2``
clocks         FAIL    clock slew 298 ps at typical on three flops of ``u_bank_1_0``
=============  ======  ================================================================

The slew misses sit on nets of 250 to 940 um, mostly from ``sg13g2_buf_4``
placement buffers. The ECO's own extraction read the same slews before and
after its repair (1.48 and 1.49 ns at ``_111620_/A``), so ``repair_design``
had not judged them on the SPEF but on its own placement estimate. The ECO
now buffers every net over 400 um, repairs setup with a 0.05 ns margin and
repeats antenna repair up to three times.

Pass 3
------

Pass 3 ran from synthesis in the flow variant ``tree``, with the trunk tree
of clock tree run 14 and the final ECO of commit 6bc9149. At global route
setup missed by 0.117 ns at slow on one path and hold was met at both
corners. Detailed routing took 21 minutes and left no antenna violation.
Before the ECO, on the stage's own extraction::

    slow: setup WNS -0.239 ns, TNS -0.24 ns; hold WNS -0.046 ns, TNS -0.23 ns
    fast: setup WNS 3.558 ns, TNS 0.00 ns; hold WNS -0.075 ns, TNS -0.89 ns

A first ECO that buffered every net over 400 um inserted 4,536 buffers and
routed 12,453 nets again. Its incremental global route ran single-threaded
for over 20 minutes and was stopped. The ECO now upsizes the buffer or
inverter that drives a pin over the slew limit on the extracted routes (152
drivers), and then repairs as before (45 buffers, 39 resized cells, 6 hold
buffers, 1,481 nets routed again). After it::

    slow: setup WNS 0.374 ns, TNS 0.00 ns; hold WNS 0.037 ns, TNS 0.00 ns
    fast: setup WNS 3.559 ns, TNS 0.00 ns; hold WNS 0.001 ns, TNS 0.00 ns

``make signoff FLOW_VARIANT=tree`` then ran sign-off (``--record``, 25
minutes) beside the project's own checks. Sign-off passed 28 checks and
failed two:

=============  ======  ================================================================
Check          Result  Cause
=============  ======  ================================================================
electrical     FAIL    35 pins over 1.0 ns slew at slow (worst 1.334 ns at
                       ``place27746/A``), one at typical; ``u_bank_1_2`` A_DOUT[2] and
                       A_DOUT[7] at 75.4 and 69.4 fF of 64
clocks         FAIL    240.7 ps of 150 at typical on one clock pin of ``u_bank_1_1``
=============  ======  ================================================================

Slack passed at every corner in both modes (setup +0.354 ns at slow, hold
+0.039 ns at slow, +0.019 ns at typical and +0.008 ns at fast). Antenna,
routing, DRC, LVS, static drop (0.07%), power (47.2 mW), equivalence,
gatesim, crossings, coverage, mutants and faults passed. ``record`` wrote
``runs/signoff.csv``. The run ended in SIGNOFF FAIL, since
``signoff/pending`` was written after it started. With the file in place,
``make signoff FLOW_VARIANT=tree`` ran again on the same database (pass 3b,
24 minutes): 29 checks passed, ``record`` matched ``runs/signoff.csv``,
clocks and electrical were OPEN, the own clock tree check failed and was
listed, and the target ended in SIGNOFF OPEN with exit status 0.

The own checks on the same database:

==================  ======  ======================================================
Check               Result  Figures
==================  ======  ======================================================
scan_shift          PASS    all nine chains shift through
reset_xcheck        PASS    no control output unknown after reset (RTL, netlist)
utilization         PASS    53.01% at the floorplan
clock_tree          FAIL    insertion 3.222 ns, skew and spread 0.606 ns,
                            ``u_bank_1_1`` SRAM 0.212 ns ahead, hold cells 4.44%
idle_power          PASS    5.404 of 79.285 mW of standard-cell power, 6.82%
==================  ======  ======================================================

Not done in this pass: buffering of the remaining long nets and of the two
SRAM outputs, a second ECO round, the stepping-B hold margin (8 ps at fast
against the 20 ps that 60 ps of uncertainty needs), and the kit's extra DRC
rules.
