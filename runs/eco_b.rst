Stepping B: hold and transition ECO
===================================

Stepping B takes 60 ps of hold uncertainty (A has 40 ps) and a data
transition limit of 0.75 ns (A has 1.0 ns). It is made as an ECO on a copy of
stepping A's routed database. RTL, macros, pins, the power grid and the clock
tree stay as they are, and at most 5% of A's placed instances may move. A's
RTL, constraints and scripts are unchanged, so ``make final`` still builds A.
B needs no RTL or test change, so ``eco/`` holds no patch.

Every run below is on the stand-in for A's final database: the flow variant
``tree`` of flow commit 6bc9149 (sign-off pass 3). B is written to the
variant ``tree_b``.

Constraints and sign-off configuration
--------------------------------------

``constraints/stepping_b.sdc`` is read after ``func.sdc`` or ``shift.sdc``
and sets only the two changes:

==================  =========  =========
Setting             A          B
==================  =========  =========
Hold uncertainty    0.04 ns    0.06 ns
Max transition      1.0 ns     0.75 ns
==================  =========  =========

``signoff/dmt_tx_b.toml`` includes the locked limits and the feed points, and
adds a ``[[timing.clock]]`` entry that holds hold uncertainty to 60 ps on
``clk`` and ``reg_clk`` in both modes. ``make eco-check-bad`` gives sign-off
an SDC with 40 ps in its place, and the sdc check fails as it must::

    fail uncertainty/func: clk hold, reg_clk hold: 0.04 ns (above 0 and at least 0.06)
    fail uncertainty/shift: clk hold, reg_clk hold: 0.04 ns (above 0 and at least 0.06)

The locked limits already set ``max_slew_ns = 1.0``, and an included value
cannot be changed, so sign-off holds B to 0.75 ns only through the SDC's
``set_max_transition``. The ``[frozen]`` table keeps ports, logic, clock
tree, pins, pin order and outline against A's final database, which
``make eco`` copies into B's variant as ``6_0_start.odb``. The goal on
``cells_moved`` is 5% of A's 57,753 placed instances (the 16 SRAMs aside),
0.05 x 57,753 = 2,887.65, so at most 2,887.

Size of the change
------------------

``make eco-size FLOW_VARIANT=tree ECO_SIZE_SPEF=build/signoff/pass3b_copy/parasitics``
runs ``scripts/eco_size.tcl`` on A's final database with sign-off's own
extraction of it, once for each mode. It counts the hold endpoints under
20 ps of slack with 40 ps of uncertainty, which fail with 60 ps, then reads
B's SDC over A's and counts the pins over 0.75 ns. Both modes gave the same
counts:

=========  ============  ==================  ==============  ==============
Corner     Hold, 40 ps   Endpoints < 20 ps   Hold, 60 ps     Pins > 0.75 ns
=========  ============  ==================  ==============  ==============
slow       +0.039 ns     0                   +0.019 ns       781
typical    +0.019 ns     1                   -0.001 ns       13
fast       +0.008 ns     3                   -0.012 ns       2
=========  ============  ==================  ==============  ==============

The failing endpoints are SRAM write-data pins (``u_bank_2_0``
``A_DIN[11]``, ``u_bank_0_3`` ``B_DIN[20]`` and ``u_bank_0_0``
``B_DIN[17]`` at fast).
No clock pin is over 0.75 ns, so the frozen tree needs no change for the
transition limit. The slew misses lie on long routed nets, most of them
driven by placement buffers (worst 1.334 ns at ``place27746/A``). Even if
every driver of such a net and every hold fix moved one of A's cells, the
change would stay far below the 2,887 cells that may move. The count reruns
unchanged on a new stepping A, after sign-off has extracted it.

The ECO stage
-------------

``make eco`` reads A's final results of the current ``FLOW_VARIANT`` and
does not build them, so ``make final`` comes first. Its content stamp hashes
A's final database, SDC and synthesized netlist together with the ECO's own
files. Each round of ``eco/stepping_b.tcl`` works as follows:

- It reads the database and the previous extraction at slow, typical and
  fast, which ``eco/extract.tcl`` writes in a session of its own.
- Clock nets are set dont_touch and every register and clock-gate cell
  dont_use, so that no register is resized.
- Fill is removed and the incremental global route is started.
- The buffer or inverter that drives a pin over 0.75 ns on the extracted
  routes is swapped for its strongest size, as in A's own ECO.
- ``repair_design`` runs with a slew margin of 30% and a capacitance margin
  of 10%, then ``repair_timing -hold`` with a margin of 0.06 ns. Setup is
  repaired only if the ECO broke it, without removing buffers.
- Unchanged cells are LOCKED for ``detailed_placement`` and get their
  status back afterwards. The stage stops if any cell on a clock net has
  moved or changed its master, or if a clock net would be routed again.
- The wires of every net of a new, resized or moved cell are destroyed and
  routed again, and antenna repair and detailed routing repeat up to three
  times. Fill and ``global_connect`` follow.

Round 1 starts from A's database and round 2 from round 1's, on its fresh
extraction. ORFS's ``do-6_report`` and ``do-gds`` then write
``6_final.odb``, ``.v``, ``.spef`` and ``.gds`` of the variant.

The hold margin of 0.06 ns comes from A's own ECO in pass 3. It repaired
hold to 0.060 ns on its estimates, and after the routes of its changed nets
its extraction read +0.001 ns at fast, so about 60 ps was given back by the
routes. The extraction of ``eco/extract.tcl`` scales only capacitance, by
1.12 at slow and 0.88 at fast, as sign-off does. It then reads A's database
as sign-off does at slow and fast (setup +0.354 ns, hold +0.019 and
-0.012 ns with 60 ps, 781 and 2 pins over 0.75 ns), and 13 ps more
pessimistic for hold at typical.

First run: one round
--------------------

The first ``make eco FLOW_VARIANT=tree`` had one round with a slew margin
of 20%, and its extraction scaled resistance and capacitance by 1.11 and
0.89. It upsized 163 drivers, inserted 569 buffers in 526 nets and 88 hold
cells, and routed 1,863 nets again (43 minutes on four threads, with 66 and
then 4 antenna violations repaired by 170 diodes). Sign-off on it
(``--only timing,frozen,goals,equiv,placement,routing,antenna,grid``):

=============  ======  ================================================================
Check          Result  Cause
=============  ======  ================================================================
frozen         PASS    ports, logic, clock tree, pins, pin order and outline unchanged;
                       149 cells moved, 349 resized, 657 added, 0 removed
slack          FAIL    hold -0.0013 ns at fast in both modes, ``u_bank_0_0``
                       ``B_DIN[17]``; setup +0.492 ns
electrical     FAIL    74 pins over 0.75 ns at slow (worst 1.192 ns at
                       ``place25272/A``), 16 at typical, 2 at fast; ``u_bank_1_2``
                       ``A_DOUT[4]`` at 65.21 fF of 64
clocks         FAIL    235.1 ps of 150 at typical on ``u_bank_1_1.b_wdata_q[9]``, as in A
goals          ERROR   cells_moved 149 of 2,887 passed; the bench figures were not run
=============  ======  ================================================================

sdc, constrained, exceptions, corners, parasitics, equiv, placement,
routing, antenna and grid passed. Sign-off's ``cells_moved``,
``cells_resized`` and ``cells_added`` equal the stage's own counts, and fill
is not counted. The repair had judged the new buffers' nets on its
placement estimate, and their routes came out longer, so the stage now runs
a second round on the routes of the first, with a slew margin of 30%.

Result
------

``make eco FLOW_VARIANT=tree NUM_CORES=4`` with two rounds took 77
minutes. Round 1 upsized 156 drivers, inserted 1,067 buffers and 106 hold
cells and routed 3,137 nets again. Its extraction still read 118 pins over
0.75 ns at slow, and also 38 at typical and 31 at fast, mostly on the new
buffers' routes and on ``a_wdata_q`` inputs behind hold cells. Round 2
upsized 37 drivers, inserted 153 buffers and 16 hold cells and routed 464
nets again. The stage's last extraction::

    slow: setup WNS 0.540 ns, TNS 0.00 ns; hold WNS 0.114 ns, TNS 0.00 ns; 57 pins over the slew limit
    typ: setup WNS 3.181 ns, TNS 0.00 ns; hold WNS 0.025 ns, TNS 0.00 ns; 11 pins over the slew limit
    fast: setup WNS 3.516 ns, TNS 0.00 ns; hold WNS -0.001 ns, TNS -0.00 ns; 10 pins over the slew limit

Sign-off on B (``signoff run signoff/dmt_tx_b.toml -D variant=tree_b
--only timing,frozen,goals,equiv,placement,routing,antenna,grid``) against
A, whose hold and slew columns are the counts above with B's SDC:

==========================  ==============  ==============  ==============
Figure                      A (pass 3)      B, one round    B, two rounds
==========================  ==============  ==============  ==============
Setup WNS, slow             +0.354 ns       +0.492 ns       +0.540 ns
Hold WNS with 60 ps, slow   +0.019 ns       +0.116 ns       +0.114 ns
Hold WNS, typical           -0.001 ns       +0.040 ns       +0.040 ns
Hold WNS, fast              -0.012 ns       -0.0013 ns      -0.0013 ns
Pins over 0.75 ns, slow     781             74              57
Pins over 0.75 ns, typical  13              16              27
Pins over 0.75 ns, fast     2               2               10
SRAM outputs over 64 fF     2               1               0
Clock pin slew, typical     240.7 ps        235.1 ps        229.0 ps
Cells moved                                 149             226
Cells resized                               349             643
Cells added                                 657             1,342
Nets routed again                           2,677           4,716
==========================  ==============  ==============  ==============

Sign-off counts neither fill nor antenna diodes as added cells, and its
moved and resized counts equal the stage's own. Frozen passed with no change
to ports, logic, clock tree, pins, pin order or outline, and 226 moved cells
are 0.39% of A's placed instances, against the 5% allowed. The ECO added 122
hold cells (``sg13g2_dlygate4sd3_1``), 1,992 um2 or 0.21% of the
standard-cell area. ``make own-b-clock_tree`` counts 4.51% of hold cells in
the whole of B (A 4.44%, cap 10%). sdc, constrained, exceptions, corners,
parasitics, equiv, placement, routing, antenna and grid passed.
``make supply-compare`` found B's 117,261 supply shapes equal to A's, and
``make supply-compare-bad`` failed on a copy of A with one Metal5 strap of
``VDD`` removed.

What stays open in B:

- Hold at fast misses by 1.3 ps in both modes at ``u_bank_0_0``
  ``B_DIN[17]``. Its path (``b_wdata_q[17]``, ``load_slew28582``,
  ``sram_hold29680``) is A's and was not changed by the ECO, and its slack
  is A's 18.7 ps less the extra 20 ps. In both runs and both rounds
  ``repair_timing -hold`` ended with every endpoint at its 60 ps margin on
  its own view, named no endpoint that it gave up on, and left this path as
  it was. The cause was not found. A last step that puts a delay cell before
  each pin still under 0 on the final extraction (``insert_buffer
  -load_pins``) would mend it. It has not been written.
- Slew stays over 0.75 ns on 57 pins at slow, 27 at typical and 10 at fast
  (worst 1.318 ns at ``_111696_/A``). Round 2 mended the long nets of
  round 1 only in part, and its new routes broke the limit at typical and
  fast on nets that had met it. The drivers are logic gates, placement
  buffers and hold cells on long ``a_wdata_q`` inputs, which the stage does
  not upsize.
- Clock pin slew at typical (229.0 ps of 150) is A's open item. The tree is
  frozen in B, so it stays open unless the tree is changed.

Not run on B: bench, gatesim, rtl, structure, crossings, macros, power,
ir, drc, lvs, coverage, mutants, faults and record. The goals check ended in
ERROR because the bench figures were not measured in this run, while its
``cells_moved`` goal passed. The own checks on B:

==================  ========  ======================================================
Check               Result    Figures
==================  ========  ======================================================
scan_shift          PASS      all nine chains shift through (5,412 flops)
reset_xcheck        PASS      RTL and the synthesized netlist, which B shares with A
utilization         A's       the floorplan and placement are A's
clock_tree          FAIL      insertion 3.225 ns, skew and spread 0.602 ns, as in A;
                              every SRAM within 0.2 ns (at most 0.197 ns)
idle_power          not run   stopped after 25 minutes, still building the
                              gate-level simulation
==================  ========  ======================================================

The floorplan check traces scan chains on the placed database and stops at
the first hold buffer of a routed one. It fails so on A's final database as
well, so ``make own-b-utilization`` takes A's result.

On the database of closure pass 5
---------------------------------

Closure pass 5 built stepping A with 40% slew margin and 0.1 ns hold
margin, so that B starts with little to mend. ``make eco-size`` on A's final
database and sign-off's extraction of it (both modes alike):

=========  ============  ==================  ==============  ==============
Corner     Hold, 40 ps   Endpoints < 20 ps   Hold, 60 ps     Pins > 0.75 ns
=========  ============  ==================  ==============  ==============
slow       +0.195 ns     0                   +0.175 ns       6 (0.906 ns)
typical    +0.123 ns     0                   +0.103 ns       2
fast       +0.069 ns     0                   +0.049 ns       0
=========  ============  ==================  ==============  ==============

``make eco`` ran in the clone of pass 5, brought to commit a5f49ec without
rebuilding A (45 minutes on eight threads beside other runs). Its reports:

.. code-block:: text

   6_0_start:  slow: ... 6 pins over the slew limit
   6_0_round1: 1 hold cells in this round, 201 nets routed again
   6_0_round1: slow: ... 4 pins over the slew limit
   6_1_fill:   0 hold cells in this round, 18 nets routed again
   against stepping A (62103 cells without fill): 91 added, of them 1 hold cells; 36 resized, 14 moved, 0 removed
   hold cells added: 16.3 um2, 0.00% of standard-cell area 979458 um2 (fill aside)
   6_final:    slow: setup WNS 0.114 ns, TNS 0.00 ns; hold WNS 0.181 ns, TNS 0.00 ns; 2 pins over the slew limit

Sign-off of B (``make signoff-stepping-b``) passed every check but
electrical, which stands in ``signoff/pending``:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst wire37448/A 0.891 ns (at most 0.75), wire36269/A 0.7652 ns (at most 0.75)
   fail slew/func/typ_1p20V_25C: 1 pins over; worst wire37448/A 0.7548 ns (at most 0.75)

Frozen, slack at every corner in both modes with 60 ps, sdc, goals (moved
cells among them) and the rest passed. The first run of it ended the record
check in ERROR, because B's sign-off did not record its figures; it now
does, after A's, and ran again. Own checks on B: scan shift, reset, floorplan,
clock tree (insertion 2.723 ns, skew 0.366 ns, hold cells 4.44%) and supply
wires (117,261 shapes equal) passed. Idle power stopped in the power tool's
VCD reader as A's did, and passed when run again on B's final database with
the fixed script: 8.60% (4.331 of 50.383 mW).

The two pins left are inputs of repeaters that placement's repair put on
long nets. Both rounds judged the ECO's own new buffers on estimates, as A's
ECO does, and the routes came out slower. A step that puts a buffer at the
middle of such a routed net, on the extraction, was not written in that
run, so B was not signed off there; the third attempt below adds it.

Third attempt: a buffer on the routed wire
------------------------------------------

The two pins left were read on B's database with sign-off's extraction.
Both are the only load of a two-pin net whose driver is already
``sg13g2_buf_16``:

==============  =================  ====================  ==============  ==========  ========
Load            Driver             Placed apart          Routed length   Wire cap.   Wire R
==============  =================  ====================  ==============  ==========  ========
wire37448/A     wire41856/X        155 + 763 um          2,705 um        0.588 pF    1,714 Ω
wire36269/A     place29995/X       134 + 506 um          2,255 um        0.478 pF    not read
==============  =================  ====================  ==============  ==========  ========

Both nets cross a row of SRAMs (``u_tone_1`` and ``u_bank_1_1``; the
space under ``u_bank_1_2``), and the router took each round it through the
channel between the SRAM columns, at two to three times the placed length.
The resizer buffers a net on its Steiner estimate, which runs straight over
the SRAMs where no buffer can stand, and so saw nothing to mend; upsizing
had already been done. In the run before, ``wire37448/A`` went from
0.839 ns on A's database to 0.891 ns after round 1; the cause of that change
was not traced.

``eco/split_nets.tcl`` (commit 66bdea6) puts a buffer on the routed wire
itself. In each round, after the drivers are upsized, every load still over
90% of the limit (0.675 ns) on the extracted routes is listed with its
driver. Once timing repair is done, the net's wire is read from the
database as a graph of its points, the route from the driver to the
farthest listed load is found, and an ``sg13g2_buf_16`` is inserted for
those loads at the point of that route nearest its middle that lies on a
row and outside every SRAM and hard blockage. The buffer is legalized with
the other new cells, and the nets on both sides are routed again. A net
that the repair has already changed is left as it is. The split comes after
timing repair because the resizer's estimate, read over the old routes,
would give each half of a split net the old net's wire.

Run: ``make eco NUM_CORES=8`` in the clone of pass 5 with the ECO files of
commit 66bdea6, on A's pass 5 database (40 minutes beside another run).

.. code-block:: text

   6_0_start:  slow: setup WNS 0.098 ns; hold WNS 0.175 ns; 6 pins over the slew limit
   round 1:    2 drivers upsized; 11 routed nets with a load over 90% of the limit after upsizing
               split: net29995, route 2255 um to wire36269/A, buffer eco_split_4 at (1825.0, 1440.2) um, 1125 um from the driver
               split: net41856, route 2705 um to wire37448/A, buffer eco_split_6 at (1411.9, 1249.1) um, 1371 um from the driver
               7 routed nets split by a buffer (4 left to the repair, which had buffered them)
   6_0_round1: slow: 2 pins over the slew limit (place31309/A 1.106 ns, wire37444/A 0.777 ns)
   round 2:    2 drivers upsized; 1 net listed, buffered by the repair first; 0 split
   6_final:    slow: setup WNS 0.122 ns; hold WNS 0.181 ns; 0 pins over the slew limit
               typ:  hold WNS 0.089 ns; 0 pins over the slew limit
               fast: hold WNS 0.049 ns; 0 pins over the slew limit
   against stepping A (62103 cells without fill): 110 added, of them 1 hold cells; 35 resized, 13 moved, 0 removed

Sign-off of that database (``--only timing,frozen,goals``): every slew item
passed at every corner, and electrical failed only on the two pending rows
of B, under which nothing failed any more; slack passed in both modes with
60 ps (setup +0.122 ns, hold +0.181 / +0.106 / +0.049 ns); frozen passed;
``cells_moved`` 13, ``cells_resized`` 35, ``cells_added`` 81 (sign-off
counts no antenna diode). The rows were removed, and the release run below
builds and judges B from a fresh clone.

The kit's extra DRC rules ran on that layout (``signoff run`` with
``extra_rules = true``, ``--only drc -j 3``, 4,241 s): 0 markers.

Release run
-----------

``make signoff`` in a fresh clone of commit 66bdea6 built A and B from
nothing (A to GDS 82 minutes, the ECO 44 minutes, both sign-offs with the
own checks 50 minutes, eight threads). A's DEF equals that of pass 5 byte
for byte, and B's DEF equals that of the run above; ``strmcmp`` finds each
GDS equal to the earlier one. Results:

.. code-block:: text

   SIGNOFF PASS dmt_tx: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS dmt_tx-b: 30 passed; not applicable: lock, rebuilt, levels, record
   own check stepping_b.scan_shift, reset_xcheck, utilization, clock_tree, idle_power, supply_compare: PASS
   slew/func/slow_1p08V_125C: 0 pins over; worst _108260_/A1 0.6465 ns (at most 0.75)
   slew/func/typ_1p20V_25C: 0 pins over; worst place33911/A 0.4745 ns (at most 0.75)
   cells_moved 13 (at most 3104); cells_added 81; cells_resized 35; nets_rerouted 363

``make release`` then ran ``signoff run --release`` on both configurations
in the same clone: SIGNOFF PASS for ``dmt_tx`` (30 passed) and ``dmt_tx-b``
(31 passed, the record check among them). B's own clock tree check gave
insertion 2.723 ns, skew and spread 0.365 ns, 4.44% of hold cells; idle
power 8.60% (4.332 of 50.389 mW).

Round 1's new routes made ``place31309/A`` worse (0.788 to 1.106 ns) before
round 2 mended it, so the result rests on the second round. A third round
is not run. ``repair_design`` still buffers a listed net on its estimate
before the split can reach it, as in round 2; that net met the limit after
its routes, but the stage does not hold listed nets back from the repair.
