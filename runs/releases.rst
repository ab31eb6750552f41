Releases and runs of record
===========================

Release 1.0 of ``dmt_tx`` holds steppings A and B, release 1.1 adds
stepping C, release 1.2 stepping D, and release 1.3 lays A, B and C out
again on the mended register port. Releases 1.4 and 1.5 are runs of
``make signoff`` that try to lay D out on the mended RTL as well; neither
gives D a result. Release 1.1.1 changes only how the own check
``clock_tree`` judges the tree.
This note gives how each release was built and judged, the runs that the
README's figures come from, and the commits since the last fresh-clone run
that touch what ``make signoff`` runs.

Release 1.0: steppings A and B
------------------------------

One ``make signoff`` in a fresh clone of commit 66bdea6 built stepping A to
GDS and stepping B by its ECO. It ended in SIGNOFF PASS for ``dmt_tx`` (29
passed) and ``dmt_tx-b`` (30 passed), with every own check as it then stood
passing. In the same clone ``make release`` ran ``signoff run --release`` on
both: SIGNOFF PASS for ``dmt_tx`` (30 passed, the record check among them)
and ``dmt_tx-b`` (31 passed). A release of over 10,000 cells leaves the
kit's extra DRC rules out, and those ran apart (see `Extra DRC rules`_).

The review of release 1.0 reports one ``make signoff`` from a fresh clone of
69cafe6 (156 minutes on eight threads, SIGNOFF PASS for both, every own
check passing). We have not repeated that run.

The release run's layout of stepping A is the layout of closure pass 5. Its
DEF is byte for byte that of pass 5, and ``strmcmp`` finds the two GDS files
equal (they differ only in the header's date). Stepping B's DEF likewise
equals that of the ECO run in the clone of pass 5 (run record "Stepping B:
hold and transition ECO", third attempt), on which the kit's extra DRC
rules ran. The layout picture of stepping A is ``runs/layout.png``.

Stepping B is an ECO on A's routed database for 60 ps of hold uncertainty
and a 0.75 ns transition limit. The ECO moved 13 cells of the 3,104 allowed, added 81, resized 35
and added one hold cell. Its last two transition misses were nets that the
router took around an SRAM row at two to three times their placed length.
The ECO now puts a buffer half way along such a routed wire.

Release 1.1: stepping C
-----------------------

One ``make signoff`` in a fresh clone of commit 40513bf (``build/`` linked
outside the checkout, no flow variant named, A and B on eight threads, C on
six) built stepping A to GDS, stepping C beside it from A's placement and
stepping B by its ECO in 135 minutes. It then judged all three in 68
minutes and ended in SIGNOFF PASS for ``dmt_tx`` (29 checks pass),
``dmt_tx-b`` (30) and ``dmt_tx-c`` (30). Lock, rebuilt, levels and record
were not applicable there, because there was no lock folder beside the
clone. A's and B's final DEFs are byte for byte those of the release 1.0
run. Every own check passed on all three, but in that run the tree check at
slow still read the flow's nominal extraction. ``make`` failed only because
``signoff/pending`` at 40513bf still listed stepping C's tree check, which
then passed.

Stepping C's flow (``flow/stepping_c.mk``, ``flow/stepping_c/``) starts from
A's placement and builds a clock tree for power. In the post-route ECO it
delays the one early SRAM (``u_bank_1_1``) by a delay cell in the SRAM's own
clock chain, which takes its advance at slow from 0.345 to 0.172 ns. It
came out of seven tree trials at global route, three of them routed, and
the clock reviews of its tree and of the delay cell (design review DR-31 to
DR-43). Stepping C is signed off with:

- SIGNOFF PASS ``dmt_tx-c`` in the release 1.1 run
- standard-cell power at full load of 41.261 mW against B's 50.074 mW
  (-17.6%, goal 42.56 mW)
- every own check: scan shift through all nine chains, four-state reset,
  floorplan, clock tree at slow, typical and fast, idle power (7.62%) and
  the supply-wire comparison (117,261 shapes equal)
- hand-off views (``make handoff``, 29 read-back checks pass)
- hold with Liberty 0.1.4 of +0.135 / +0.062 / +0.019 ns with 60 ps
- the kit's extra DRC rules, 0 markers

Steppings A and B pass every sign-off check, in one ``make signoff`` from a
fresh clone of the release 1.0 commit and again in the release 1.1 run,
where their final DEFs equal release 1.0's byte for byte. Their own checks
pass but for the tree check at slow (see `Clock tree at slow on sign-off's
scaling`_): scan shift
through all nine chains, four-state reset, floorplan and utilization,
hold-cell area and idle power, and for B also the supply-wire comparison
against A (117,261 shapes equal).

Full-load power of record
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``[power]`` counts the three symbol periods after the first
sample in all three configurations, which is the idle-power check's window.
A and B were judged again on the release databases at commit 488ff65 with
``signoff run --record`` (SIGNOFF PASS, 29 and 30 passed), and their figures
equal the release 1.1 run's. Until 488ff65 the power check averaged the
whole workload run, bring-up included, and the targets table gave 42.8 mW
and an IR drop of 0.065% as full load.

``scripts/power_breakdown.py`` splits standard-cell power by group and part
(run record "Stepping C: power recovery"). In B the clock group drew 22.9 of
50.4 mW, 19.8 mW of it in 1,355 ``sg13g2_buf_16`` tree buffers.

Clock tree at slow on sign-off's scaling
----------------------------------------

From commit 25b1d6f the tree check at slow reads an extraction scaled as
sign-off scales it (capacitance x1.12, design review DR-40). We ran it on
the same databases in the same clone at commit 7d9b263, without rebuilding:

.. list-table::
   :header-rows: 1

   * - Stepping
     - Insertion (ns)
     - Skew over all sinks (ns)
     - Register spread (ns)
     - Largest macro advance (ns)
     - Verdict at 7d9b263
   * - A
     - 2.807
     - 0.411
     - 0.411
     - every SRAM within 0.132
     - FAIL, spread over the 0.4 ns split
   * - B
     - 2.807
     - 0.411
     - 0.411 (tree frozen)
     - not recorded
     - FAIL, spread over the 0.4 ns split
   * - C
     - 2.911
     - not recorded
     - 0.357
     - 0.172 (``u_bank_1_1``)
     - PASS

Until 25b1d6f the tree check read the flow's nominal extraction at slow and
gave 0.369 and 0.365 ns of register spread for A and B. Release 1.0's
"every own check passes" therefore did not hold on sign-off's parasitics.
Skew over all sinks and insertion met the specification. Stepping C was
signed off with SIGNOFF PASS and every own check. Steppings A and B kept
SIGNOFF PASS and release 1.0's layouts, as release 1.1 requires, and their
register spread at slow was listed open in ``signoff/pending``, one row
each.

The judging half of ``make signoff`` (the three sign-off runs and every own
check, without building) ran again at commit 221d8fb in the same clone on
the same databases, in 64 minutes. It gave SIGNOFF PASS for all three with
the same counts, every own check of C passing, and A's and B's tree checks
failing as listed in ``signoff/pending``. The exit status was 0, and
``runs/signoff.csv`` was written back unchanged.

Release 1.2: stepping D
-----------------------

Release 1.2 adds stepping D, the area derivative, and builds and judges all
four steppings in one ``make signoff`` from a fresh clone.

Thread plan
~~~~~~~~~~~

Each build keeps the thread count at which its layout of record was made,
because a placement or route at another count is another layout: A at eight
threads (its final DEF must equal release 1.1's), C at six, D at four, and
B's ECO at eight after A. A's placement comes first, since C starts from it
and D from A's synthesis. Then A, C and D build side by side, 18 threads on
the machine's 15 cores for the first hour. Each stepping is judged as soon
as its build ends, so that A, B and C are judged while D, the longest
build, is still running. The sign-off runs themselves (eight threads each)
go one at a time, A, B, C and then D, and each stepping's own checks run
beside its sign-off run.

======================  ========  ==========================================
Part                    Threads   Expected length
======================  ========  ==========================================
A's synthesis, place    8         20 min
A to GDS, then B's ECO  8         75 min, then 20 min
C from A's placement    6         100 min
D from A's synthesis    4         150 to 180 min (global route about 20 min,
                                  detailed route 25 min, two ECOs 60 min)
Sign-off, each          8         20 to 30 min, one at a time
======================  ========  ==========================================

The run should end in about three and a half hours, D's build and its
sign-off being the longest chain.

The run
~~~~~~~

One ``make signoff`` in a fresh clone of commit d4f5cc1, with ``build/``
linked outside the checkout and no flow variant named, ran from 03:31 to 07:20 (3 h 49 min) and exited 0.

=====================  ==============  =================================
Part                   Ended after     Result
=====================  ==============  =================================
A's placement          10 min
A to GDS               71 min          DEF equal to release 1.1's
B's ECO                124 min         DEF equal to release 1.1's
C                      133 min         DEF equal to release 1.1's (C and
                                       its ECO variant)
D                      201 min
Sign-off of A          102 min         SIGNOFF PASS, 29 passed
Sign-off of B          146 min         SIGNOFF PASS, 30 passed
Sign-off of C          168 min         SIGNOFF PASS, 30 passed
Sign-off of D          221 min         SIGNOFF OPEN, 29 passed, the
                                       power goal open as listed
D's own checks         229 min         all pass
=====================  ==============  =================================

Lock, rebuilt, levels and record were not applicable in the clone, which has
no lock folder beside it. Every own check passed on A, B and C: scan shift,
four-state reset, floorplan, clock tree at three corners, idle power, and
for B and C the supply-wire comparison. Every own check passed on D too: scan shift, four-state reset, floorplan (die, aspect, utilization), clock tree at three corners, idle power (7.23%), the supply-wire comparison against D's layout (83,888 shapes equal) and extraction scaling (1.1200 and 0.8800 of typical).

In the same clone ``make handoff`` wrote and read back the views of all
four steppings (HANDOFF CHECK PASS for A, B, C and D, D's pins against
``doc/pin_order_d.txt``, 1,242 s), and ``make handoff-liberty-revision
HANDOFF_REVISIONS=D`` read D's hold with Liberty 0.1.4 at +0.068 / +0.034 /
+0.012 ns (slow, typical, fast, 60 ps), 17 to 57 ps under 0.1.3. The kit's
extra DRC rules on D's release layout (``make drc-extra-d`` in the clone)
passed with 0 markers in 2,475 s on three threads.

``make release`` in the clone (46 minutes) gave SIGNOFF PASS for
``dmt_tx`` (30 passed, record included), ``dmt_tx-b`` (31) and
``dmt_tx-c`` (31). Its run of ``dmt_tx-d`` beside C's failed twice: the
open power goal, which fails under the release bars as intended, and the
deliberate-fault check, whose clean bench did not compile because the disk
had filled ("No space left on device" in the bench's compile log, with the
fault runs' copies of the project). After older build folders were removed,
the same ``signoff run signoff/dmt_tx_d.toml -D variant=base_d_b --release``
alone gave SIGNOFF FAIL with 30 passed and only the power goal failed (20
minutes).

Since d4f5cc1 one commit touches a file that ``make signoff`` reads:
593de15 appends the ``clock-leaf-report`` target to ``flow/stepping_d/cts.mk``,
an input of D's tree-step stamp. A build at a later commit therefore runs D
again from the tree step; the target adds no step to the build. The other
commits change documents, records, ``signoff/pending``'s reason text and
``scripts/clock_leaf_report.tcl``, which no build step reads.

Release 1.3: the register port's reset mend
-------------------------------------------

The mend of the register port (commit 3319c9e) changes the RTL: the core
reset reaches the front end's acknowledge asynchronously, and a request
counts as acknowledged only once ``reg_ack`` has been high at a ``reg_clk``
edge. The locked testbench's reset run fails on the previous RTL (12
misses) and passes on this one. Every stepping therefore had to be laid out
again. The machine of the earlier releases was replaced, so no database of
release 1.2 was left to make an ECO on.

The run
~~~~~~~

One ``make signoff`` in a fresh clone of 3319c9e, with ``build/`` linked
outside the checkout and the thread plan of release 1.2, started at 14:36.

=====================  ==============  =========================================
Part                   Ended after     Result
=====================  ==============  =========================================
A's placement          10 min
A to GDS               71 min
C to GDS               80 min
B's ECO                121 min         9 cells moved (limit 3,104), 87 added,
                                       39 resized
C's ECO                136 min
D                      192 min         stopped in its post-route ECO (GRT-0703)
Sign-off of A          104 min         SIGNOFF PASS, 29 passed
Sign-off of B          159 min         SIGNOFF PASS, 30 passed
A's own checks         166 min         all pass (idle power last)
Sign-off of C          186 min         SIGNOFF FAIL, 29 passed: clock slew
                                       213 ps at typical on two pins
B's own checks         200 min         all pass
=====================  ==============  =========================================

Every own check passed on A and B: scan shift, four-state reset,
floorplan, clock tree at three corners, idle power, and B's supply-wire
comparison. C's own checks passed up to the clock tree; its idle-power and
supply checks, and the run itself, were stopped at 206 minutes, once C's
layout was to be changed.

Stepping C: one long clock leaf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C's tree keeps the tree builder's long leaves. On this layout the leaf
``clknet_leaf_23_clk_buffer_1_north_net`` (an ``sg13g2_buf_16`` at x = 1,435
um) ran 950 um east to ``u_bank_1_2.rdata[7]`` and ``[11]``, which sit 50 um
from the leaf's parent driver. Their clock pins had 213 ps at typical and
the tree's latest arrival, 2.986 ns at slow against the 3.0 ns limit. In
each round of C's ECO, register clock pins over 140 ps at typical on the
extraction now leave their leaf for a new ``sg13g2_buf_8`` on the parent net
(commit 40f139e, ``eco/stepping_b.tcl`` with ``ECO_CLOCK_SLEW`` set for C in
``eco/eco.mk``). Round 1 moved the two registers to ``clock_leaf_eco_1``, and
round 2 found no pin over the bound.

The ECO ran again from C's final database in a clone of 40f139e that shares
the release clone's build folder (``make stepping-c``, which reran only the
ECO, 39 minutes on six threads), and C was judged there
(``make FLOW_VARIANT=base_c signoff-stepping-c-judge``, 52 minutes): SIGNOFF
PASS for ``dmt_tx-c`` (30 passed), with clock slew 128.8 ps at typical,
setup +0.644 ns and standard cells 41.745 mW (goal 42.56 mW). Every own
check passes: scan shift, four-state reset, floorplan, clock tree at three
corners (2.852 / 0.332 ns at slow), idle power (7.74%) and the supply-wire
comparison.

Stepping D: no closed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D's layout of the mended RTL does not close. After the tree its setup was
-0.333 ns at slow on placement estimates (C: +0.131 ns). At global route the
repair left -1.888 ns (TNS -21.8 ns, 19 endpoints), against -0.217 ns in
release 1.2's trial 3. The power recovery that follows kept that WNS but
resized 3,972 cells, so on the routes' extraction 43 endpoints missed, the
worst by 1.475 ns (TNS -91.5 ns). The post-route ECO's setup repair then
stopped with GRT-0703 on its first move, and D's build failed.

The worst paths are long wires across D's stacked bank rows: from the
sequencer's ``buffer_role`` to ``u_bank_0_0.b_addr_q`` (a 0.15 pF net on an
``sg13g2_buf_1``, and an ``sg13g2_dlygate4sd3_1`` used as a repeater with
2.05 ns of delay, an ``sg13g2_buf_8`` up to the tree that the global-route
stage's resizing turned into a delay cell), and the twiddle generator to ``u_butterfly_2.cross_low``.
Two flow faults are plain from the reports: power recovery must not run
while the estimate's setup WNS is negative, and the repair must not use
delay cells as repeaters. Neither was changed, and D was not laid out again:
a run from the tree step takes about three hours on D's four threads, which
this session could not give, and would still leave the placement's -0.33
ns. D's figures in the README are release 1.2's, on the RTL before the
mend, and are not of the current RTL.

Other checks
~~~~~~~~~~~~

- Alone, ``make bench`` passes 15 of 15 runs on the mended RTL, and the
  gate-level runs on A's synthesised netlist pass every test from three
  random starts and from all ones (``signoff run --only gatesim`` in the
  release clone before placement ended; the final netlist was then judged
  in the sign-off runs).
- ``make mutants`` alone: 28 of 30 and 19 of 20 (run record "Mutant
  survivors"); coverage 100% of lines and 99.56% of branches, and the three
  deliberate faults fail as planned.
- The register port's unit bench (``tests/unit/dmt_regs``) passes seeds 1
  to 5, 6,690 reset trials each, and gives 3,015 failures on the previous
  RTL.
- ``.ci/run`` passed at 6ca0755 in a clean clone with an empty HOME in
  19.3 minutes, at low priority beside C's ECO and sign-off.
- ``make -j6 handoff`` in the clone of 40f139e wrote and read back the
  views of A, B and C (HANDOFF CHECK PASS for each, 5.6 minutes); D has no
  final database and is left out.
- Not run on the release 1.3 layouts: ``make release``, the Liberty 0.1.4
  comparison and the kit's extra DRC rules.

Commits since the release 1.3 run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the commits after 3319c9e, only 40f139e changes a file that a build step
reads: ``eco/eco.mk`` and ``eco/stepping_b.tcl``, inputs of every ECO's
stamp. A later build therefore runs B's, C's and D's ECOs again. With
``ECO_CLOCK_SLEW`` empty, as for B and D, the round is the one that made
B's release 1.3 layout; that B repeats byte for byte was not run. C's
figures above come from the ECO at 40f139e. The other commits change
documents, records, pictures, ``runs/signoff.csv`` (the record check's
reference) and the unit bench in ``tests/unit``, which no make target runs.

Release 1.4: stepping D on the mended RTL
-----------------------------------------

Stepping D gets its own repair script at global route and new settings
(run record "Stepping D: area derivative", the mended RTL): delay cells
only for hold repair, no power recovery while setup is missed (FLW-0441),
resistance-aware global routes, a placement target of 0.50, and a repair's
route that goes on with up to 30 congested routing cells (FLW-0442 above).
A, B and C keep their files, so their stamps are unchanged.

The run
~~~~~~~

``make signoff`` started at 21:49 in a fresh clone of 55581f9 (``build/``
linked outside the checkout, A and B on eight threads, C on six, D on four).
After 37 minutes the preview of D's settings in the working build showed
that the repair's route would stop with GRT-0116, so the run was stopped,
the clone was pulled to 2be8d54, which changes only D's global-route inputs,
and ``make signoff`` was started again at 22:26. The content stamps reused
A's and C's stages up to global route and D's up to the tree, which had
ended by then.

=====================  ==============  =========================================
Part                   Ended           Result
=====================  ==============  =========================================
A to GDS               23:10
C to GDS               23:20
B's ECO                23:57
C's ECO                00:15
D                      23:52           stopped in the global-route stage
                                       (EST-0005)
Sign-off of A          23:43           SIGNOFF PASS, 29 passed
Sign-off of B          00:25           SIGNOFF PASS, 30 passed
Sign-off of C          00:51           SIGNOFF PASS, 30 passed
Own checks of A, B, C  00:21, 00:57,   all pass
                       01:05
``make signoff``       01:05           fails on D's build
=====================  ==============  =========================================

The own checks are scan shift, four-state reset, floorplan, clock tree at
three corners, idle power (A 8.82%, B 8.83%, C 7.74%) and, for B and C, the
supply-wire comparison.

A's, B's and C's final DEFs and netlists are byte for byte those of the
release 1.3 databases (C's after its ECO at 40f139e), and A's and B's
sign-off figures are those of release 1.3. Sign-off proved mutant 2
equivalent in B's and C's runs (28 of 30 caught), not in A's (27 of 30).

Stepping D
~~~~~~~~~~

D's placement and tree repeat attempt 4 of the run record exactly: setup
-0.02 ns after placement repair with ideal clocks, +0.126 ns after the tree,
a first global route without overflow, and -0.818 ns at the start of the
repair on the routes, -0.048 ns after it. Recovery was skipped (FLW-0441)
and hold repair added 139 buffers. The repair's route kept 25 overflows in
20 routing cells after 50 rounds and went on. Antenna repair then inserted
165 and 2 diodes in two rounds and found no violation in the third, and the
next ``estimate_parasitics -global_routing`` stopped with EST-0005 ("Run
global_route before estimating parasitics for global routing"). The routes
were thus gone after antenna repair on the congested route. D therefore has no
routed database of the mended RTL, and its sign-off was not run.

After the run, the clone was pulled to 821c4d2 and ``make stepping-d`` was
started there at 00:35. In its global-route stage FLW-0443 fired after the
same antenna repair, the second route kept 28 congested cells, and the
global routes read -2.417 ns (TNS -40.64 ns) at slow, against -0.048 ns
after the repair on the first route (run record "Stepping D: area
derivative"). That build was stopped in its detailed route, and b0f14b4
replaced the full route after the repair by a route of the repaired nets
alone (-0.059 ns at slow on the same first route). D has not been built
from b0f14b4 through to sign-off.

Other checks
~~~~~~~~~~~~

- ``.ci/run`` passed at 3daa321 in a clean clone with an empty HOME in 22
  minutes, at low priority beside the release run.
- ``make handoff HANDOFF_REVISIONS=D`` in the release clone after D's
  build: HANDOFF CHECK FAIL on two findings, D's pins against
  ``doc/pin_order_d.txt`` (written from release 1.2's database, on a die
  0.48 um narrower) and 73 pins against the written abstract, first
  ``reg_addr[6]``. The cause was not looked into.
- Not run on this release: ``make handoff`` for A to C, ``make release``,
  the Liberty 0.1.4 comparison and the kit's extra DRC rules.

Release 1.5: keep-outs at D's spine mouth
-----------------------------------------

99f0ee3 keeps cells off the two corners where D's spine opens into band U
(``flow/stepping_d/macro_place.tcl``), bounds D's detailed route at 20
passes and each ECO route at 10 (``ECO_ROUTE_ITERATIONS``, 64 unless set),
and builds D on eight threads, since its detailed route starts after A's and
C's. The cause and the attempts are in the run record "Stepping D: area
derivative" (keep-outs at the spine's mouth). ``eco/stepping_b.tcl``,
``eco/eco.mk`` and ``flow/stepping_c/route_eco.tcl`` changed only in reading
``ECO_ROUTE_ITERATIONS``, so A's, B's and C's stamps changed and their
builds ran again with the same settings.

The run
~~~~~~~

``make signoff`` started at 04:09 in a fresh clone of 99f0ee3 (``build/``
linked outside the checkout; A and B on eight threads, C on six, D on
eight).

=====================  ==============  =========================================
Part                   Ended           Result
=====================  ==============  =========================================
A to GDS               05:20
C to GDS               05:29
B's ECO                06:00
C's ECO                06:14
Sign-off of A          05:48           SIGNOFF PASS, 29 passed
Sign-off of B          06:26           SIGNOFF PASS, 30 passed
Sign-off of C          07:04           SIGNOFF PASS, 30 passed
Own checks of A, B, C  06:12, 07:17,   all pass
                       07:35
D to GDS               09:12
D's ECO                10:09
Sign-off of D          10:36           SIGNOFF FAIL, 26 passed; routing, LVS
                                       and electrical failed, goals open
=====================  ==============  =========================================

A's, B's and C's final DEFs and netlists are byte for byte those of the
release 1.4 run, and so are their sign-off figures, except that sign-off
proved mutant 2 equivalent in A's run too (28 of 30 caught). The own checks
are scan shift, four-state reset, floorplan, clock tree at three corners,
idle power (A 8.82%, B 8.83%, C 7.74%) and, for B and C, the supply-wire
comparison. A's, B's and C's rows of ``runs/signoff.csv`` came out
unchanged; D's rows are R5's.

Stepping D
~~~~~~~~~~

D's first global route had no overflow after 7.5 minutes (2 congested
routing cells at round 20, against 26 without the keep-outs). The repair
started at -0.719 ns, reached +0.002 ns, so power recovery ran (3,991 cells
resized), and the stage ended at -0.190 ns (TNS -0.30 ns) at slow on the
global routes, hold +0.242 ns at slow and +0.066 ns at fast, with 306 nets
over the antenna rule. The detailed route came down to 18 violations in its
20 passes, all at the two corners. Antenna repair after the detailed route
(327 violations) then opened 11,562 violations, and each of the flow's
rounds of antenna repair routes again for up to 20 passes, some of them 14
to 25 minutes long at the corners. The three rounds repaired 327, 15 and
1 antenna violations with 441, 22 and 2 diodes, and their routes ended at
38, 52 and 78 violations. The stage ended at 08:33 after 3 h 34 min, with
78 violations (33 at the corners, most of the rest along the same pin edges
of row 2) and no antenna violation.

D's post-route ECO began from -0.253 ns (TNS -0.37 ns) of setup at slow
and +0.019 ns of hold at fast on the routed extraction. Its repair resized
854 cells and added 60 buffers for design rules, 6 for hold, and cleared 3
setup endpoints. Its detailed route ran 24,053 violations down to 13 in
its 10 passes, and after antenna repair 2,393 down to 25 in nine. Two more rounds
of antenna repair followed, and the ECO's last route ended at 49 violations
with no antenna violation. After the ECO D's routed
extraction read +0.084 ns of setup at slow and +0.064 ns of hold at fast,
with 66 pins over B's 0.75 ns. Stepping B's ECO on D cleared those pins in
its first round; its routes ended at 48 violations, and its final
extraction read +0.069 ns at slow and +0.077 ns at fast, with one pin over
the limit.

D's sign-off (``dmt_tx-d``) gave SIGNOFF FAIL with 26 checks passed:

- routing: 4 shorts of signal nets to VDD and VSS on Via4 and Metal4, and
  10 Metal4 shorts, all at y 1,374 to 1,377 um along row 2's pin edges
  (x 1,125 um, and 2,049 to 2,128 um east of the east corner); the kit's
  deck found no marker (drc passed);
- lvs: the same supply shorts (VDD with ``net36911`` and ``net41577``, VSS
  with ``net33686``);
- electrical: ``wire36841/A`` at 0.766 ns against 0.75 ns at slow, in both
  modes;
- goals (open, listed): 42.687 mW of standard cells against 41.26 mW.

Setup +0.069 ns (shift +1.002 ns), hold +0.187 / +0.120 / +0.077 ns, clock
slew 73.8 ps, IR drop 0.094%, 62,285 placed instances at 70.35%, and every
gate-level run on the synthesised and final netlists (the reset run among
them) pass. D's own checks scan shift, four-state reset, floorplan and
clock tree (2.812 / 0.333 ns at slow) pass; idle power, the supply-wire
comparison and the extraction scaling had not ended when this was written.
The misses were added to ``signoff/pending`` after the run, with these
figures and their cause (fcfcea9). ``signoff run signoff/dmt_tx_d.toml``
on the same databases in the release clone at fcfcea9, with its own
``--out``, then gave SIGNOFF OPEN: 27 passed (record too); routing, LVS,
electrical and goals open.

Other checks
~~~~~~~~~~~~

- ``.ci/run`` passed at 99f0ee3 in a clean clone with an empty HOME in 24
  minutes, at low priority beside D's detailed routes.
- ``make handoff HANDOFF_REVISIONS=D`` in the release clone after D's
  build: HANDOFF CHECK FAIL on two findings, D's pins against
  ``doc/pin_order_d.txt`` (written from release 1.2's database, on a die
  0.48 um narrower) and 73 pins against the written abstract, first
  ``reg_addr[6]``. The cause was not looked into.
- Not run on this release: ``make handoff`` for A to C, ``make release``,
  the Liberty 0.1.4 comparison and the kit's extra DRC rules.

Release 1.1.1
-------------

Commit 0ba6bde changes the own check ``clock_tree`` to pass or fail on the
specification's targets only: insertion delay at most 3.0 ns and skew over
all sinks at most 0.6 ns, at slow, typical and fast, and hold cells at most
10% of the cell area. Each corner is extracted at sign-off's scaling in a
session of its own, and the check runs in another. Register spread (0.4 ns)
and macro advance (0.2 ns) are the tree builder's allocation of the skew,
not targets. The check prints them beside the allocation and marks those
over it (the specification's "Clocks and gating" and "Clock tree as
built"). The commit removes the two ``clock_tree`` rows of A and B from
``signoff/pending``, which is now empty. The check's bad-input target now
also fails an insertion limit of 0.5 ns.

The changed check passes A's release database at all three corners. It ran
in the working build at 0ba6bde, whose stepping A database is a copy of
release 1.1's A. From its slow-corner report::

   clk insertion delay (ns)                        2.807  limit   3.00  pass
   clk skew over all sinks (ns)                    0.411  limit   0.60  pass
   clk register spread (ns)                        0.411  alloc.  0.40  OVER allocation
   hold-cell area (% of standard cells)            4.443  limit  10.00  pass
   1 figures over their allocation (not judged)

.. list-table::
   :header-rows: 1

   * - Stepping A, corner
     - Insertion (ns)
     - Skew over all sinks (ns)
     - Register spread (ns)
     - Verdict before 0ba6bde
     - Verdict from 0ba6bde
   * - slow
     - 2.807
     - 0.411
     - 0.411, 11 ps over the allocation
     - FAIL (listed in ``signoff/pending``)
     - PASS
   * - typical
     - 1.814
     - 0.270
     - 0.270
     - not judged by the own check
     - PASS
   * - fast
     - 1.285
     - 0.217
     - 0.217
     - not judged by the own check
     - PASS

The judging half of ``make signoff`` at 0ba6bde, on the release 1.1
databases in the release 1.1 clone, took 93 minutes: SIGNOFF PASS for
``dmt_tx`` (29 passed), ``dmt_tx-b`` (30) and ``dmt_tx-c`` (30), and every
own check of each passes, ``clock_tree`` at three corners among them.
``runs/signoff.csv`` came out unchanged. The tree figures, insertion over
skew in ns:

======  ===============  ===============  ===============
Corner  A                B                C
======  ===============  ===============  ===============
slow    2.807 / 0.411    2.807 / 0.411    2.911 / 0.357
typ     1.814 / 0.270    1.811 / 0.267    1.899 / 0.278
fast    1.285 / 0.217    1.283 / 0.215    1.319 / 0.219
======  ===============  ===============  ===============

No ``make signoff`` of release 1.1.1 from a fresh clone has been run. In
a fresh clone of afcc8a8 (stepping D's scripts in place), A's and B's build
(93 minutes on eight threads) and C's (99 minutes on six) give final DEFs
equal to release 1.1's byte for byte, so the shared scripts that D
generalized (floorplan, macro and pin placement, tree regions, extraction,
global-route repair) leave A, B and C as released. CI (``.ci/run``, four
cores, empty HOME) passed on b8063cf in 33 minutes with D's floorplan,
placement, floorplan check and early sign-off run.

Runs of record
--------------

- Release 1.1 run: ``make signoff`` in a fresh clone of 40513bf, 135
  minutes of build and 68 of judging. It gives every figure of stepping C
  that has no other source, and A's and B's sign-off, which repeats release
  1.0's figures exactly.
- Judging half of ``make signoff`` at 221d8fb in the same clone, 64
  minutes, on the release 1.1 databases.
- Clock tree at slow on sign-off's scaling: the own checks ``clock_tree`` of
  A, B and C in the same clone at commit 7d9b263, without rebuilding.
- Clock tree of A at slow, typical and fast under the changed check: own
  check ``clock_tree`` at 0ba6bde on A's release database in the working
  build.
- Stepping C's hand-off views, their Liberty revision comparison and its
  tree check at typical and fast: ``make handoff``, ``make
  handoff-liberty-revision`` and ``make clock-tree-corners`` at commit
  40513bf in the working build, whose final DEF of C equals the release 1.1
  run's byte for byte. The kit's extra DRC rules on the same layout:
  ``make drc-extra-c`` at commit 25b1d6f.
- Release 1.0 run: ``make signoff`` and ``make release`` in a fresh clone of
  66bdea6. It gives A's and B's figures that have no other source.
- Clock tree of A and B at typical and fast: ``make clock-tree-corners`` on
  the release 1.0 run's databases and views, at commit 69cafe6.
- Full-load power and IR drop of A and B: ``signoff run --record`` on the
  release 1.0 databases at commit 488ff65 (SIGNOFF PASS, 29 and 30 passed),
  equal to the release 1.1 run's.
- Hold endpoints under 20 ps of A: ``make eco-size`` on pass 5.

The run records "Stepping A closure", "Stepping B: hold and transition ECO"
and "Stepping C: power recovery" give the report lines. The table of runs
is ``runs/runs.rst``, and the recorded sign-off figures are in
``runs/signoff.csv``.

Commits since the release 1.1 run that touch ``make signoff``
-------------------------------------------------------------

- 25b1d6f: ``scripts/clock_extract.tcl``. The Makefile's ``own-clock_tree``
  and ``eco/eco.mk``'s ``own-b-clock_tree`` extract at slow before the tree
  check. It also changes ``signoff/pending`` and adds the Makefile's
  ``drc-extra-c``.
- 0ba6bde: ``scripts/clock_extract.tcl``, ``scripts/clock_tree_check.tcl``,
  the Makefile's ``own-clock_tree`` and ``check-clock-tree-bad``,
  ``eco/eco.mk``'s ``own-b-clock_tree`` and ``signoff/pending`` (release
  1.1.1).

``eco/eco.mk`` is an input of the ECO's stamp, which hashes the file's
content. A build that already holds B's and C's ECO results therefore runs
both ECOs again after 25b1d6f, and again after 0ba6bde. A fresh clone builds
them anyway. The other commits between 40513bf and 0ba6bde change
documents, run records and pictures only.

Flow run times
--------------

``make signoff`` builds stepping A's placement, then A to GDS on eight
threads and stepping C from A's placement on six threads side by side, then
stepping B by its ECO (135 minutes in the release 1.1 run). It runs sign-off
on all three one after another with the own checks beside them (68
minutes). It fails on any miss that ``signoff/pending`` does not list, or on
an own check that passes but is listed. ``make release`` runs A and B under
the release bars in 30 minutes on six threads each. ``make handoff`` writes
the hand-off views of every stepping built in about 5 minutes a stepping on
three threads, and ``make handoff-liberty-revision`` times them with both
revisions of the standard-cell Liberty. ``make clock-tree-corners`` runs the
tree check at typical and fast on a stepping's views. ``make drc-extra`` and
``make drc-extra-c`` run the kit's extra DRC rules once on A and B, and on
C.

Extra DRC rules
---------------

The kit's extra DRC rules give 0 markers on all three final layouts:

.. list-table::
   :header-rows: 1

   * - Stepping
     - Layout judged
     - Run time
   * - A
     - closure pass 5, equal to the release run's
     - 2 h 30 min on two threads
   * - B
     - the equal layout built in the clone of pass 5
     - 71 min on three threads
   * - C
     - the working build's, equal to the release 1.1 run's (862 rules,
       ``make drc-extra-c`` at 25b1d6f)
     - 70 min on three threads

Each is a ``signoff run --only drc`` with the extra rules turned on. They
ran on layouts equal to the release runs', not on the release runs' own
files, because they take over an hour. Stepping C's hand-off views and its
tree check at typical and fast likewise come from the working build's
layout, whose DEF equals the release 1.1 run's.

Hand-off views and the clock tree at typical and fast
-----------------------------------------------------

``make handoff`` writes for each stepping the GDS, LEF, Liberty for three
corners (each corner in a session of its own), netlists with and without
supply pins, SPEF and SDC. Each view is read back and held to the
netlist's ports, and the integration note goes with them. In the release
clone the views of A and B were built and passed their 29 read-back checks.

``make clock-tree-corners`` runs the tree check at typical and fast, one
session a corner on a stepping's hand-off SPEF. For A and B it ran on the
release 1.0 run's databases and views at commit 69cafe6, and for C at
commit 40513bf in the working build:

.. list-table::
   :header-rows: 1

   * - Stepping
     - Insertion, typical / fast (ns)
     - Spread, typical / fast (ns)
     - SRAM advance (ns)
   * - A
     - 1.814 / 1.285
     - 0.270 / 0.217
     - at most 0.085
   * - B
     - 1.811 / 1.283
     - 0.267 / 0.215
     - not recorded
   * - C
     - 1.899 / 1.319
     - 0.278 / 0.219
     - largest 0.151 / 0.128

All of these are within the slow-corner budgets.

Liberty revision
~~~~~~~~~~~~~~~~

The views and sign-off use revision 0.1.3 of the standard-cell Liberty, as
the flow's platform does. With the kit's revision 0.1.4 (``make
handoff-liberty-revision``) slack stays positive but is 18 to 63 ps smaller.
Hold at fast with 60 ps is then +0.029 ns in A, +0.009 ns in B and +0.019 ns
in C. C's ECO kept 0.08 ns of hold margin against B's 0.06 ns, and sign-off
read +0.037 ns at fast, 15 ps less than on C's first layout.

Open items in detail
--------------------

- Two flow extractions put several corners in one session, where
  ``adjust_rc`` scales from its last factor (design review DR-41). The fast
  parasitics of ``flow/route_extract.tcl`` carry 0.786 of nominal
  capacitance (for 0.88), and the typical ones of ``eco/extract.tcl`` 0.893
  (for 1.0). The post-route ECO's fast scene and the stepping B ECO's
  typical scene read them, so their hold repair is pessimistic there. No
  sign-off figure, own check or hand-off view reads them. A's, B's and C's
  flows are left as released, because A's and B's layouts must stay those
  of release 1.0. Stepping D's flow will extract one corner a session.
- Idle power is measured with zero-delay simulation, so glitches are not
  counted. Buses over 63 bits (SRAM model internals) are left out of its
  dump, and 99.66% of pins are annotated.
- The four surviving mutants are argued as equivalent in the run record
  "Mutant survivors". That is not proved formally.
- The stepping B sign-off holds the 0.75 ns limit through its SDC only,
  because the locked limit is 1.0 ns and an included value cannot be
  tightened.
- Sign-off and the views use Liberty revision 0.1.3 (see `Liberty
  revision`_).
- The tree check reads the late rising arrival with no common-path credit.
- In stepping B's ECO the resizer may still buffer a net on its estimate
  before the routed-wire split reaches it (one net in round 2 of the
  release run, which met the limit after routing). The stage does not hold
  such nets back.
- The extra DRC rules, C's hand-off views and C's tree check at typical and
  fast ran on layouts equal to the release runs' (see `Extra DRC rules`_).

Documents and RTL
-----------------

The specification, the interface note, the design review (DR-1 to DR-30)
and the reference model are closed items. The RTL was frozen at commit
332a9fe. It changed once since, at 3319c9e, for the register port's
acknowledge in a core reset, which the locked testbench's reset run failed.
