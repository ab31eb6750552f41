Stepping D: area derivative
===========================

Stepping D puts stepping C's netlist, macros, ports and settings on a die of
at most 7.0 mm2, against 8.58 mm2 for A to C. It shares A's synthesis and
lays the block out from its own floorplan on, with C's clock tree, post-route
ECO and stepping B's ECO. The derivation of the outline and channels is in
the specification's floorplan section for stepping D. All trials ran with
four threads in the working build and were judged at placement (global
route of the placed design, placed timing at slow with ideal clocks) and,
where that showed no overflow, after the tree at global route.

Outline
-------

Row 1 sets the width: four lanes, the twiddle table, three 20 um gaps and a
gate for 106 north pins need 3,316 um, so a 7.0 mm2 die is about 1.6:1.
``CORE_UTILIZATION`` 65.2 and ``CORE_ASPECT_RATIO`` 0.625 give a core of
3,316.3 x 2,071.4 um and a die of 3,336.5 x 2,094.1 um (6.987 mm2,
1.593:1), with a 97.7 um gate, a 534.4 um spine and bands of 298.8 and
about 250 um. The pin band drops from 60 to 20 um.

Floorplan trials
----------------

Three floorplans were laid out, each on the same outline:

- Trial 1 kept A's rows. Both tone tables are wider than lanes 0 and 1, so
  tone 1 went under lane 2, east of the spine, with the window table at the
  east edge. That closed band L east of the spine to 250 um.
- Trial 2 moved the spine east by one lane (lanes 0 to 2 against the west
  edge in rows 1, 2 and 4), so that it opened onto row 3's free span
  between tone 1 and the window table, with the clock trunk down the
  spine's centre line. Band U then carried lanes 0 to 2 west of the spine.
- Trial 3 trades rows 3 and 4: buffer 2 stands under buffer 1 with the same
  lanes (N), so that the spine runs straight through both rows, and the
  tone and window tables stand on the south edge (FS), facing band L from
  below. The south edge between tone 1 and the window table stays free for
  cells. Metal3 keeps 65% of its tracks in global routing instead of 50%,
  because the overflow of trials 1 and 2 was mostly on the horizontal
  layers.

=====================  ===========  ===========  ===========  ==========
Figure                 A (release)  Trial 1      Trial 2      Trial 3
=====================  ===========  ===========  ===========  ==========
Setup WNS, placed      +0.488 ns    +0.507 ns    +0.370 ns    +0.598 ns
HPWL after placement   4.31 m       4.33 m       4.27 m       4.27 m
Nets across the spine  1,103        1,073        1,111        1,056
Global route, placed   0 (14        3,411 (H     9,195 (H     0 (25
overflow (rounds)      rounds)      2,721, V     6,233, V     rounds)
                                    690)         2,962)
Wirelength, placed     6.22 m       7.29 m       7.90 m       6.50 m
=====================  ===========  ===========  ===========  ==========

The overflow of trial 1 lay in band L east of the spine (x 1.8 to 2.8 mm,
y 0 to 1.0 mm), where routes from the spine to the extension, the window
table, tone 1 and lanes 2 and 3 of buffer 2 had only band L's 250 um. Its
global route after the tree was still ripping up after 40 minutes and was
stopped. The overflow of trial 2 lay around the gate and the spine's mouth
in band U (x 1.4 to 2.2 mm, y 1.0 to 2.0 mm), where three lanes of both
buffers met the IFFT and the register port from one side. Trial 2 was
stopped at placement. Neither reached a global route after the tree, so
they have no power estimate there.

Trials 1 and 2 were run from the working tree before commit f8e1ffc, whose
scripts keep only trial 3's options (``ROW_3``). Their settings are those
named above; the figures come from their logs in the working build.

Trial 3 after the tree
----------------------

The stock 30 rounds of rip-up left an overflow of 6 after the tree (11,016,
1,993, 89, 60, 22 and 6 at rounds 5 to 30), all at the spine's mouth into
band U, and the full route after hold repair an overflow of 2. With 50
rounds for both (``flow/stepping_d/route.mk``) the route converged at about
round 37 with no overflow. In the working build the global-route rule was
restarted at its repair step once the repair's rounds were raised, with the
first route and the tap pads kept, and its stamp written by hand. A fresh
build runs the whole rule, and has not been run for D.

=============================  ===================  ===================
At global route, slow          C (release 1.1 run)  D, trial 3
=============================  ===================  ===================
Overflow                       0                    0 (31.4% of tracks)
Setup WNS / TNS                -0.029 / -0.06 ns    -0.217 / -0.70 ns
Hold WNS, slow / fast          +0.184 / +0.057 ns   +0.222 / -0.105 ns
clk insertion / skew           (not recorded)       2.830 / 0.402 ns
Standard-cell power, estimate  44.80 mW (trial 6)   46.37 mW
=============================  ===================  ===================

Stepping A's global route read -0.239 ns of setup in the release run and
ended at +0.098 ns after the post-route ECO, so D's -0.217 ns, all inside
the butterflies' multipliers, was taken on to detailed routing. Hold at fast
is repaired by the post-route ECO and stepping B's ECO, as in C. On the
global routes the tree's register spread is 0.402 ns and the SRAMs of
``u_bank_1_0`` to ``u_bank_1_2`` lead their slices by 0.29 to 0.38 ns, over
the tree builder's 0.4 and 0.2 ns allocation but within the 0.6 ns skew
target. The power estimate is ``make power-estimate`` on the routes'
slow-corner parasitics with the full-load dump of stepping C's release
netlist, and ranks layouts only. It is 3.5% over C's chosen trial (44.80 mW
at global route, 41.26 mW signed off), so D's full-load figure may land
above C's 41.26 mW.

Detailed routing and ECOs
-------------------------

Detailed routing of trial 3 took 25.5 minutes on four threads (stepping C:
39 minutes on six) and went from 21,248 violations after the first pass to
none. On the routes' own extraction, one corner a session, setup was
+0.453 ns at slow and hold +0.044 and +0.005 ns at slow and fast with the
flow's 40 ps. The post-route ECO then:

- made the first of the two own clock buffers of ``u_bank_1_0`` and
  ``u_bank_1_2`` an ``sg13g2_dlygate4sd2_1``, taking their lead over their
  slices from 0.365 to 0.194 ns and from 0.400 to 0.233 ns. ``u_bank_1_1``
  (0.269 ns) hangs on no chain of two own buffers and was left as it is;
- buffered 104 long nets with 82 buffers and added 26 hold buffers, then
  routed them again with 28 antenna diodes.

Stepping B's ECO took the layout to 60 ps of hold uncertainty and 0.75 ns of
transition in two rounds, each on an extraction of one corner a session
whose totals carry exactly sign-off's scaling (1.1200 and 0.8800 of the
typical one). It added 197 cells (24 hold cells, 391.9 um2), resized 111
and moved 58, and the 50 pins over 0.75 ns at slow went to none.

On the ECO's last extraction with 60 ps, setup is +0.454 ns at slow and
hold +0.116, +0.077 and +0.053 ns at slow, typical and fast, with no pin
over 0.75 ns.

Sign-off of trial 3
-------------------

``make signoff-stepping-d-judge FLOW_VARIANT=base_d`` on the working build's
layout of trial 3 gave SIGNOFF FAIL with 29 checks passed and two failed, both now
listed in ``signoff/pending``:

- ``clocks`` (since fixed in the tree step, see `Long clock leaves`_):
  303.89 ps of clock slew at typical against 150 ps on 8 of 5,412 clock
  pins. They hang on one leaf, ``clknet_leaf_43_clk_buffer_1_north_net``,
  an ``sg13g2_buf_16`` at x 1,619 um that drives read-data flops of
  ``u_bank_1_1`` and ``u_bank_1_2`` on both sides of the spine, 900 um
  apart. The tree builder made it so, and the tree step's long-leaf split
  reported it (910 um) with 39 others that it could not split, because
  its parent had no room for three more leaves under the fanout limit of
  8. The other 39 stayed under the slew limit.
- ``goals``: 43.315 mW of standard cells at full load against C's
  41.26 mW. The global-route estimate already showed the cause: more
  long-wire buffers (3,416 against 2,711) and more placement repair in the
  narrower channels. Trials 1 and 2 did not route, so no floorplan of the
  three reached C's figure.

Every own check on D's final database passes: scan shift, four-state
reset, floorplan (die 6,986,989 um2 within 7,000,000, 1.593:1 within 1.4
to 1.6, 65.24% against 65.2%), clock tree at three corners (2.803 / 0.390,
1.822 / 0.263 and 1.270 / 0.209 ns), idle power (7.23%, 3.147 of
43.529 mW), supply wires against D's layout (83,888 shapes equal) and
extraction scaling (1.1200 and 0.8800 of typical). A rerun of sign-off's
clocks, power and goals groups read both failures as listed in
``signoff/pending``. ``make handoff``
wrote and read back D's views (``HANDOFF CHECK PASS``, pins against
``doc/pin_order_d.txt``).

============================  =====================  =====================
Figure                        C (release 1.1 run)    D
============================  =====================  =====================
Die                           8.58 mm2               6.99 mm2 (-18.6%)
Utilization, floorplan/final  53.0% / 57.1%          65.2% / 70.5%
Setup WNS func / shift        +0.151 / +1.954 ns     +0.454 / +0.843 ns
Hold slow / typ / fast, 60ps  +0.162/+0.081/+0.037   +0.116/+0.077/+0.053
Same, Liberty 0.1.4           +0.135/+0.062/+0.019   +0.087/+0.054/+0.026
Clock slew at typical         147.9 ps               303.9 ps (one leaf)
clk insertion / skew, slow    2.911 / 0.357 ns       2.803 / 0.390 ns
Hold cells                    4.71%                  4.84%
Standard cells, full load     41.261 mW              43.315 mW (+5.0%)
Block at full load            62.768 mW              64.825 mW
Static IR drop                0.094%                 0.083%
Placed instances              61,642                 62,005
Wire length                   5.35 m                 5.50 m
============================  =====================  =====================

The kit's extra DRC rules (``make drc-extra-d``) ran once on D's final
database of trial 3: 862 rules, 0 markers, 2,452 s on three threads.

Long clock leaves
-----------------

The tree builder holds ``-sink_clustering_max_diameter`` only across the
short side of each tap's sink box: it scales x and y by the box's width and
height before it measures the diameter. A re-implementation of its
clustering on D's sinks gave the builder's clusters exactly. D's band taps
are strips (``clk_buffer_2_south`` 3,289 x 113 um, ``clk_buffer_1_north``
3,284 x 128 um), so a "100 um" cluster may run about 2.6 mm along them.
Leaf 43 of ``clk_buffer_1_north`` is such a cluster: four read-data flops
above ``u_bank_1_1`` and four above ``u_bank_1_2``, placed next to their
banks, 898 um apart in x and 12 um in y.

No setting of the tree builder fixes this in one run. Smaller diameters,
clustering by size alone, or no clustering left 47 to 57 leaves over 300 um
and up to 2,000 leaves; a diameter for each tap scaled to its aspect left 15
but needs one run of the builder for each tap, which this version does not
allow in one session. Leaves over 300 um straight after the builder, on the
same placements: A 76, C 84, D 92.

The fix is in D's tree step (``flow/stepping_d/cts_repair.tcl``, the
specification's section "Clock tree as built"). Every leaf over 300 um is
split, full parent or not, and the step stops (FLW-0418) if one remains;
``make check-leaf-rule-bad`` shows the stop with the check alone tightened to
50 um (716 leaves). Four versions ran on D's placement:

=====================================  ========  ========  ========  ========
Tree step on D's placement             Trial 3   First     Third     Bounded
=====================================  ========  ========  ========  ========
Leaves over 300 um before the repair   92        92        92        92
Leaves split / left over 300 um        52 / 40   92 / 0    92 / 0    92 / 0
Copies beyond 400 um of their host     n/a       not read  48        5
Tap target, placement estimate         2.725 ns  2.889 ns  2.690 ns  2.661 ns
Worst SRAM off its target              0.093 ns  0.425 ns  0.064 ns  0.064 ns
=====================================  ========  ========  ========  ========

Trial 3 ran stepping C's repair alone. The first version hung copies on any
net of the level with room and put parent copies at the group, which made
the tree 0.16 ns later and took the room that the SRAM step needs. The third
kept a load free for the SRAMs and put parent copies next to the parent; its
review (design review DR-46 to DR-51) found the long wire moved onto the host
nets. The bounded version keeps copies within 400 um of their host's driver
but for five groups, which the step reports (FLW-0420, 444 to 774 um).

Power attempts
--------------

D's standard cells read 43.315 mW at full load on trial 3 against C's
41.26 mW. Each attempt went at a cause and was ranked with
``make power-estimate`` at global route (the trial's routes at slow, D's
trial 3 full-load dump; a ranking, not a sign-off figure).

1. Power recovery on setup slack. On trial 3's global route,
   ``repair_timing -recover_power 100`` at zero setup margin resized 4,292
   cells (-0.3% of area) and took the estimate from 45.842 to 45.674 mW. It
   left the worst slack at -0.217 ns but took the total from -0.70 to
   -20.46 ns. D's global route read 0.67 ns under sign-off on its worst path
   (-0.217 against +0.454 ns), so zero on the estimate is the margin kept.
   It runs after the repair at global route (``POWER_RECOVERY``), and hold
   is repaired again after it.
2. Repair buffering. D's long-wire buffers (3,416 against C's 2,711) sit on
   nets between band U and band L: 694 such trees carried 1,589 of them
   (C: 373 and 808), and 644 of the 741 buffers added at global route were
   on them. Vertical wires pass D's two stacked bank rows only in the spine
   and the lane gaps, since the SRAMs block Metal1 to Metal4, and Metal2 kept
   35% of its tracks, so the routes detoured and broke the slew target. The
   600 um length limit of placement repair costs about 1,350 buffers in C
   and D alike and stays, because routed nets came out at 1.4 ns where the
   estimate said 0.35 ns before it. Metal2 now keeps half of its tracks from
   global routing on (``flow/stepping_d/global_route.tcl``); the placement
   is unchanged.
3. Clock power. The split leaves 259 leaves of one to four registers, each
   on an ``sg13g2_buf_8``. Those whose slew stays under 0.1 ns and whose
   output is at most 30 ps later become ``sg13g2_buf_4`` (99).

=================================  ==========  ==========  ==========  ==========
At global route, D                 Trial 3     + 1         Split,      + 3
                                               (no route)  1 and 2
=================================  ==========  ==========  ==========  ==========
Overflow after the stock route     0           n/a         0           0
Wire                               6.81 m      n/a         6.45 m      6.46 m
Setup WNS / TNS, slow              -0.217 /    -0.217 /    -0.466 /    -0.374 /
                                   -0.70 ns    -20.46 ns   -2.66 ns    -2.59 ns
Long-wire buffers                  3,416       3,416       3,123       3,147
Leaf and split buffers             8.381 mW    8.381 mW    9.153 mW    8.815 mW
Standard cells, estimate           45.842 mW   45.674 mW   45.809 mW   45.467 mW
=================================  ==========  ==========  ==========  ==========

With the split tree and Metal2 at 35%, the stock global route ended its 50
rounds with an overflow of 40 and the flow stopped (GRT-0116), twice, so the
split alone has no row. At half of Metal2's tracks it routed in 4 minutes
against 22, with 0.46 m less wire. Attempt 2 took 0.49 mW off the long-wire
buffers, and the split put 0.77 mW onto the leaves (205 copies). C's global
route read 44.802 mW on the same estimate.

Release build
-------------

D was built once more in the release 1.2 run, a fresh clone of d4f5cc1 on
four threads, with the bounded split, all three attempts and Metal2 at half
from global routing on. Its placement is byte for byte the working build's,
and its tree step and global route repeat trial_d_a3's figures exactly
(-0.374 / -2.59 ns at global route).

=================================  =====================  =====================
Figure                             Trial 3 (working)      Release 1.2 run
=================================  =====================  =====================
Setup after detailed route, slow   +0.453 ns              -0.152 ns
Setup after post-route ECO, slow   +0.457 ns              -0.163 ns
Setup after B's ECO, slow          +0.454 ns              +0.260 ns
Sign-off setup func / shift        +0.454 / +0.843 ns     +0.260 / +1.006 ns
Hold slow / typ / fast, 60 ps      +0.116/+0.077/+0.053   +0.097/+0.057/+0.032
Clock slew at typical              303.9 ps               85.9 ps
Worst clock pin slew at slow       372.0 ps               127.5 ps
Leaves over 300 um, final          40 (widest 1,185 um)   0 (widest 299 um)
clk insertion / skew, slow         2.803 / 0.390 ns       2.716 / 0.246 ns
Same, typical                      1.822 / 0.263 ns       1.768 / 0.203 ns
Same, fast                         1.270 / 0.209 ns       1.227 / 0.159 ns
Largest SRAM advance, slow         0.255 ns               0.086 ns
Hold cells                         4.84%                  5.27%
Standard cells, full load          43.315 mW              43.084 mW
Block at full load                 64.825 mW              64.588 mW
Static IR drop                     0.083%                 0.089%
Wire length                        5.50 m                 5.42 m
=================================  =====================  =====================

On D's release database, ``make power-breakdown BREAKDOWN_VARIANT=base_d_b``
(the idle-power check's full-load dump) gives 14.792 mW for the clock cells
of 43.327 mW of standard cells: leaf buffers 5.898 mW (670), the split's
leaf and parent copies 2.041 mW (229), tree levels 4.858 mW, taps and legs
0.856 mW, dummy loads 0.454 mW. Long-wire buffers are 3,565 (2.737 mW)
against 3,147 at global route, the difference added by the post-route ECO.

Leaf spans and clock-pin slews come from ``make clock-leaf-report`` on the
tree check's extractions; the tree figures from the own check ``clock_tree``
of each run. The post-route ECO repaired 919 slew misses on the routes'
extraction (170 on trial 3) and left ``u_bank_0_0``'s write data at
-0.163 ns, which stepping B's ECO repaired on its estimate and which
sign-off reads at +0.260 ns. Half of Metal2's tracks thus moved the slew
repair from global routing to the post-route ECO rather than removing it.

The power goal stays missed: 43.084 mW against 41.26 mW (+4.4%), 0.23 mW
under trial 3. The split's 205 leaf copies, which the clock slew needs,
cost about as much as the three attempts saved, and the rest is the
narrower die's repair buffering, of which the 600 um placement rule and the
stacked bank rows set the larger part. The goal stays in
``signoff/pending``.

Shift-mode setup
----------------

D's shift-mode setup WNS of +0.843 ns, against +1.954 ns for C under the
same constraints, is no scan path. The worst path in both is the test-mode
reset under the shift SDC's ``set_max_delay 9.435 -ignore_clock_latency``
from ``rst_n``, which sign-off's report names:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_bank_0_3.a_en_q$_SDFF_PN0_
                                 9.4350    9.4350   max_delay
                                           0.8426   slack (MET)

The reset leaves the reset slice by the north pin, passes the bank-enable
decode in the sequencer and returns north to the enable flops of bank row 0.
C places the sequencer near the middle of the die (y about 960 um); D places
it in band L (y about 470 um), and with rows 1 and 2 only 11 um apart D's
return leg runs east, back west to the spine and north through the gap
under row 0, 3.7 mm of cells against 1.9 mm in a straight line. The data
path is 1.117 ns longer (repeaters +0.541, logic +0.390, wire +0.186 ns).

============================  ===================  ===================
Worst shift path (slow)       C                    D
============================  ===================  ===================
Endpoint                      u_bank_0_0.a_en_q    u_bank_0_3.a_en_q
Slack                         +1.954 ns            +0.843 ns
Data path                     4.492 ns             5.608 ns
Route length along the cells  4.4 mm               6.4 mm
============================  ===================  ===================

It is the floorplan's geometry and no defect: D's worst scan path
(``scan_in[0]`` to the mapper) has +21.56 ns, the reset paths carry no hold
check, and no pin on the path is over 0.75 ns (0.386 ns the slowest edge).
The figures come from OpenSTA on sign-off's exported database and slow
extraction of D's working build (scripts and reports not committed), which
gave sign-off's +0.8426 and +1.9544 ns exactly. In both steppings about
2.64 ns of the 9.435 ns bound is the clock latency at the port's reference
pin, which OpenSTA still counts on the launch side under
``-ignore_clock_latency``; this is the same for C and D and was not changed.

The mended RTL
--------------

Everything above is on the RTL before the register port's mend (3319c9e).
The release 1.3 run built D from the mended RTL with the same flow and did
not close it: setup WNS -0.295 ns after the tree's repair on the placement
estimate, -2.015 ns on the global routes before their repair, -1.888 ns
after it, and -2.488 ns (TNS -663 ns) on the final global routes once power
recovery had resized 3,972 cells. The post-route ECO's setup repair then
stopped with GRT-0703.

Two causes show in the reports.

- Power recovery ran at a WNS of -1.888 ns. It took every path down toward
  the worst slack, and made 232 long-wire repeaters (``wire*``) and 333 SRAM
  read buffers the kit's delay cells: ``wire36953``, an ``sg13g2_buf_8``
  through the tree, became an ``sg13g2_dlygate4sd3_1`` with 2.09 ns on the
  worst path. C's global-route stage, which runs no recovery, has no delay
  cell outside the hold cells.
- Before any repair the global routes read 1.7 ns more than the placement
  estimate on the same path, from ``u_fft.u_butterfly_1.cross_high[0]`` to
  ``product_im[18]`` (13.182 against 11.426 ns of arrival). Its 45 stages
  include six nets of 600 to 760 um that run between the spine
  (y = 1,100 um) and band U over ``u_bank_1_1`` (y = 1,490 um), and their
  wire capacitance on the routes is 1.5 to 1.9 times the estimate. At the
  placement target of 0.45 the spine filled to 41 to 48% in 200 um tiles,
  and the 7,867 cells between butterfly 1's registers were split between
  the spine and band U, 800 um apart.

The fix is in D's own repair script at global route
(``flow/stepping_d/grt_repair.tcl``, A to C keep theirs) and D's settings.
Delay cells are barred from every repair but hold repair, power recovery is
skipped while setup is missed (FLW-0441), global routes are
resistance-aware, and the placement target is 0.50. The attempts ran from
the working build on D's floorplan, each to the end of the global-route
stage. Attempts 1 and 2 start from the release 1.3 run's tree.

==============================  ===========  ===========  =============  ===========  =============
At slow                         Release 1.3  1. Script    2. And         3. Target    4. Target
                                run          alone        resistance-    0.55         0.50 and 2.
                                                          aware routes
==============================  ===========  ===========  =============  ===========  =============
Threads                         4            4            4              3            4
Placement repair, ideal clock   -0.36 ns     same         same           +0.37 ns     -0.02 ns
After the tree's repair         -0.295 ns    same         same           met          +0.126 ns
First route, overflow           0            0            0              57           0
Repair's start                  -2.015 ns    -2.015 ns    -0.886 ns      stopped      -0.818 ns
After setup repair              -1.888 ns    -1.888 ns    -0.725 ns                   -0.048 ns
Power recovery                  3,972 cells  skipped      skipped                     skipped
Repair's route, overflow        0            1, stop      0                           25 in 20
                                                                                      cells, stop
Final routes, setup WNS / TNS   -2.488 /     n/a          -1.001 /                    n/a
                                -663 ns                   -32.0 ns
==============================  ===========  ===========  =============  ===========  =============

- A critical-net share of 10% in the global router gave exactly the routes
  of attempt 1, and was dropped.
- Attempt 3 kept butterfly 1's datapath closer together (ideal-clock setup
  +0.37 ns), but its first route kept 57 overflows at the two corners of
  row 2 where they meet the spine's mouth, and stopped.
- Attempt 4 ran D's released settings up to the repair's route, which kept 25
  overflows in 20 routing cells at the same two corners after 50 rounds (21
  to 24 cells from round 35 on) and stopped with GRT-0116. That route now
  goes on with up to 30 congested cells (FLW-0442 above), which are left to
  the detailed router.

In the release 1.4 run D repeated attempt 4 exactly up to the repair's
route, which now went on with its 20 congested cells. Antenna repair then
inserted 165 and 2 diodes, and the next estimate stopped with EST-0005, since
no global routes were left (run record "Releases and runs of record",
release 1.4). 821c4d2 routes again in that case (FLW-0443).

D's build from 821c4d2 in the release clone confirmed the cause: after the
same two rounds of antenna repair FLW-0443 fired, and the second route kept
28 congested cells and 224 nets over the antenna rule for the detailed
router. Its global routes read -2.417 ns of setup at slow (TNS -40.64 ns),
worst at ``u_fft.u_butterfly_1.difference_cross[16]``, where the repair had
reached -0.048 ns on the first route. A full route after the repair on
this placement undoes the repair's gain. That build was stopped in its
detailed route.

D's repair script at b0f14b4 therefore keeps the repair's routes. Only the
nets that the timing repair changes are routed again, with congestion
allowed, and antennas are left to the detailed router's repair, since
antenna repair on a congested route drops the routes. Run on the same first
route (attempt 4's, in the working build), the stage ends with these global
routes at slow and fast:

=============================  ==================  ==================
Global routes of D             Full route after    Repaired nets only
                               the repair          (b0f14b4)
=============================  ==================  ==================
Setup WNS / TNS, slow          -2.417 / -40.64 ns  -0.059 / -0.12 ns
Hold WNS, slow / fast          +0.228 / +0.014 ns  +0.259 / +0.100 ns
Nets over the antenna rule     224                 261
=============================  ==================  ==================

A detailed route of that stage's database on eight threads, in the working
build, went from 32,747 violations to 507 in ten passes (564, 514, 514
and 507 in passes 6 to 9) and was stopped in pass 10. In pass 5, 550 of
its 590 violations (mostly shorts) lay within 100 um of ``u_bank_1_2``'s
north-west corner (x = 1,936 um, y = 1,380 um), the corner where the global
routes kept their congestion.

Keep-outs at the spine's mouth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The nets in those violations are long-wire repeater chains from the spine
(x 1,820 to 1,922 um, y 860 to 1,240 um) to band U east of it (x 2,000 to
2,580 um), whose next repeater stands in the first row above
``u_bank_1_2``'s pin edge (y = 1,391 um). Every net between the spine and
band U east or west of it turns at one of the two corners where the spine
opens into band U, and there the global routes kept their last overflows,
some in routing cells inside the macros' edges that have no free track.
Cells placed up to the macros' 10 um halo also take the corners' tracks for
their pins.

Three attempts were made at this cause:

1. 99f0ee3: hard placement blockages at both corners, a 60 um square on the
   spine's side and a 120 by 60 um band on band U's
   (``flow/stepping_d/macro_place.tcl``, ``MOUTH_KEEPOUT``). This is the
   release 1.5 run's D (run record "Releases and runs of record"), on eight
   threads.
2. The same with 100 um (200 by 100 um on band U's side), in the working
   build on four threads.
3. On attempt 1's placement and tree, half of the tracks of Metal2 to
   Metal5 withheld from the global route by
   ``set_global_routing_region_adjustment`` within 150 um of either corner,
   from 20 um below to 30 um above the pin edges, so that the turns spread
   into band U. Working build, four threads; the script is not in the tree.

==============================  =================  =================  =================
At slow                         b0f14b4 (attempt   1. Keep-outs of    3. And tracks
                                4's placement)     60 um              withheld
==============================  =================  =================  =================
First route, congested cells    26 at round 20,    2 at round 20,     1,091 at round
                                0 at the end       0 at the end       20, 10,275 at
                                                                      round 25, stopped
Repair's start                  -0.818 ns          -0.719 ns
After setup repair              -0.048 ns          +0.002 ns
Power recovery                  skipped            3,991 cells
                                                   resized
End of the stage, setup WNS /   -0.059 / -0.12 ns  -0.190 / -0.30 ns
TNS
End of the stage, hold WNS      +0.259 / +0.100    +0.242 / +0.066
slow / fast                     ns                 ns
Nets over the antenna rule      261                306
Detailed route, passes 0 to     32,747 ... 507     32,048 ... 18
last                            (stalled, pass 9)  (pass 19)
==============================  =================  =================  =================

Attempt 1's detailed route went 32,048, 10,498, 9,258, 611, 311, 263, 241,
232, 209, 194, 112, 73, 64, 64, 13, 13, 11, 21, 18, 18 in passes 0 to 19
(59.5 minutes). In pass 5, 251 of its 263 violations lay along the pin
edges at the two corners (y 1,360 to 1,400 um; x 1,920 to 2,050 um and
1,390 to 1,450 um), mostly shorts on Metal5 over the macros' edges and on
Metal2 to Metal4 at the pins, against 550 of 590 around one corner before. The keep-outs
took the stall away, but did not clear the corners.

The stage then repaired 327 antenna violations after the detailed route
with diodes, and routed again: 11,562 violations in the first pass, 1,336,
950, 348 and 287 after it, and 196 in pass 10, some passes taking 14 to 25
minutes at the corners. ``MAX_REPAIR_ANTENNAS_ITER_DRT`` (the flow's 5)
repeats this while antennas remain: the second round ended at 38 violations
and 15 antenna violations, and the third began at 1,159.

Attempt 3's global route did not converge: the withheld tracks spread its
overflow over both bank rows, and it was stopped at round 25.

Attempt 2's first route had 11 congested cells at round 20 and none at the
end. Its repair started at -0.892 ns and reached -0.130 ns, so recovery was
skipped (FLW-0441), and the stage ended at -0.132 ns (TNS -0.35 ns) at
slow, hold +0.092 ns at slow and +0.095 ns at fast, with 233 nets over the
antenna rule. Its detailed route, run on six threads without the antenna
repair so that it compares with attempt 1's first 20 passes, went 37,111,
12,722, 11,131, 1,452, 760, 545, 540, 504, 489, 385 and 245 in passes 0 to
10, against attempt 1's 112 in pass 10. The wider keep-outs push the
turning nets' repeaters further from the corners without taking the turns
away, and the route does worse at every pass.

Of the three attempts, keep-outs of 60 um remove the stall but leave the
corners short of tracks for the last few dozen wires, and the antenna
repair after the detailed route opens them again in every round. The
release 1.5 run's D was built to the end from 99f0ee3 and judged: SIGNOFF
FAIL, with 4 supply shorts and 10 Metal4 shorts along row 2's pin edges
near the corners, one pin at 0.766 ns against 0.75 ns, and the power goal
open (run record "Releases and runs of record", release 1.5). Timing, hold,
clocks, IR drop and the gate-level runs pass. These misses are listed in
``signoff/pending``. The antenna repair's rounds and the post-route ECO's
routes are where D's build time goes (3 h 34 min for the detailed-route
stage on eight threads).

