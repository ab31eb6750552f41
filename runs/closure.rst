Stepping A closure
==================

Sign-off pass 3 (flow of commit 6bc9149) ended in SIGNOFF OPEN with two
classes of misses, data slew and capacitance, and the clock tree. This record
takes each class to its cause in the reports, states the fix that the flow now
carries, and gives the figures before and after. Pass 4 is the flow with all
fixes, run in the working checkout as flow variant ``p4``.

Data slew and capacitance
-------------------------

Pass 3 left 35 pins over the 1.0 ns limit at the slow corner (worst 1.334 ns on
``place27746/A``) and two read outputs of ``u_bank_1_2`` over the SRAM's
64 fF. The post-route ECO had upsized the drivers of long nets, which cannot
mend a net whose wire resistance sets its slew.

On the final database of pass 3 the run compared the placement estimate and the
global-route estimate with sign-off's own extraction at the slow corner, for
the 4,369 signal nets whose pins span more than 300 um.

==============  =====  ===================  =========  ==============  ===============  ==================
Pin span (um)   Nets   Slew, estimate /     Ratio      Ratio, 90th     Extracted over   Capacitance,
                       extracted (median)   (median)   percentile      0.75 / 1.0 ns    extracted / routes
==============  =====  ===================  =========  ==============  ===============  ==================
300 to 500      1,926  0.309 / 0.333 ns     1.01       1.43            38 / 0           1.06
500 to 800      1,456  0.351 / 0.377 ns     1.10       1.54            80 / 7           1.50
800 to 1,200    885    0.369 / 0.389 ns     1.02       2.02            95 / 1           1.33
over 1,200      102    0.605 / 0.641 ns     0.96       1.42            31 / 2           1.39
==============  =====  ===================  =========  ==============  ===============  ==================

The capacitance column includes sign-off's scale of 1.12 at the slow corner.
The median net is estimated well, but one in ten comes out 1.4 to 2 times
slower than estimated, and the global routes' capacitance was about 1.2 times
low on nets over 500 um before that scale. Sign-off also extracts with 20 ohm
a cut on Via1 to Via4, where the platform's estimate uses 2 ohm. The fixes:

- ``flow/set_rc.tcl`` is the estimate's parasitics for every stage: the
  platform's layer values with capacitance times 1.2, times 1.12 at the slow
  and 0.88 at the fast corner, and the kit's 20 ohm vias.
- Placement repair runs with a maximum wire length of 600 um and 40% slew and
  20% capacitance margin (``flow/place_repair.tcl``, ``flow/place.mk``). A
  distributed wire on the estimate's average layer reaches about 0.3 ns of
  slew at 840 um, and 600 um leaves room for the 1.2 times detour of routed
  nets. The slew margin takes the 90th percentile of the routed-to-estimated
  ratio (1.4) from 1.0 ns down to stepping B's 0.75 ns: 0.75 / 1.4 = 0.54,
  rounded to 0.6 ns.
- Every SRAM read output drives one ``sg13g2_buf_4`` at its pin (576 in all,
  every bank and table), which holds the output at a few femtofarads against
  its 64 fF limit whatever the placement does with the capture flop.
- Global route repairs again on its own parasitics with the same margins
  (``flow/grt_repair.tcl``), before hold repair.
- The post-route ECO trims slew on the routes' own extraction. Pass 4 ran it
  with 25% margin (0.75 ns, stepping B's limit). From commit e7ccf9c it keeps
  the placement's 40% (see Pass 4).

Clock tree
----------

Pass 3 missed insertion (3.222 ns of 3.0), skew (0.606 of 0.6), the plan's
register spread (0.606 of 0.4) and one macro's advance (0.212 of 0.2), and one
clock pin reached 240.7 ps of 150 at the typical corner. A reading of the
tree on sign-off's extraction of pass 3, by tap, gave the causes:

- Two taps had been pulled towards the die centre until clear of macros, so
  one tap drove its only register over a 549 um net on the signal layers, at
  3.30 ns, the latest sink of the clock.
- The tree builder's leaf clusters had no diameter limit, and one leaf of the
  buffer 1 branch spanned two banks, 1.4 mm. Its registers arrived 0.2 to
  0.3 ns apart, and it carried the slow clock pin.
- Below each large tap the builder placed a buffer every 200 um on Metal4 and
  Metal5, ten levels in all, where the wire allows far longer spans.
- In every tap a few registers hung one level above the leaves, one buffer
  (about 0.1 ns) early.
- The fft gate sat in the spine at its largest region's centroid and fed its
  north tap by a leg back up to band U.
- The tap pads were set on placement estimates with the platform's 2 ohm
  vias, and the taps came out up to 0.26 ns apart on the routes.

The fixes, all in ``flow/cts_prepare.tcl``, ``flow/cts_repair.tcl``,
``flow/cts.mk`` and ``flow/grt_pads.tcl``:

- A point on a macro moves to the nearest free point in any direction.
- Leaf clusters hold at most six registers within 100 um, and tree buffers
  stand up to 400 um apart.
- Registers hung early get a buffer of the tap's leaf cell, so every register
  of a tap is the same number of buffers below it (54, then 8 registers).
- A gate with sinks in several regions sits at the hub nearest its largest
  region and feeds every tap by a leg.
- After global routing the pads are set again on the routes' parasitics, at
  0.12 ns a pad as measured there, rounded towards fewer pads.

=================================  ==================  ==================
Figure (slow corner)               Pass 3, run 14      Pass 4
                                   (global route)      (global route)
=================================  ==================  ==================
Insertion delay, clk               3.184 ns            2.891 ns
Skew and register spread, clk      0.577 ns            0.262 ns
Macro pins over 0.2 ns advance     0                   0
Deepest tap, levels below tap      10                  6
Hold-cell area                     4.24%               4.04%
Setup WNS at slow                  +0.019 ns           -0.162 ns
Hold WNS at fast                   +0.060 ns           +0.059 ns
Global route overflow              0                   0
=================================  ==================  ==================

Pass 4's global-route figures come from the working checkout (variant
``p4``), with the tap pads rounded to the nearest; the committed flow rounds
towards fewer pads. On placement estimates after the tree, clusters of six
and 400 um spacing took the latest register from 3.35 to 3.09 ns, the 100 um
cluster limit to 2.98 ns, and the gates at their hubs to 2.84 ns.

Pass 4
------

Pass 4 ran ``make signoff`` from a fresh clone of commit 31358ef, with
``build/`` linked outside the checkout and no flow variant named. Sign-off
ended in SIGNOFF FAIL with ``signoff/pending`` empty: 27 checks passed, and
two items failed by small margins.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst place31227/A 1.003 ns (at most 1)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 162.12 ps (at most 150), u_seq.fill_open$_DFF_PN0_/CLK; 2 of 5412 pins over

==================================  ==================  ==================
Figure                              Pass 3              Pass 4
==================================  ==================  ==================
Data pins over 1.0 ns, slow         35 (1.334 ns)       1 (1.003 ns)
SRAM outputs over 64 fF             2 (75.4 fF)         0
Data pins over 0.75 ns, slow        781                 18
Data pins over 0.75 ns, typical     13                  3
Data pins over 0.75 ns, fast        2                   0
Clock pins over 150 ps, typical     1 (240.7 ps)        2 (162.1 ps)
Insertion delay, clk                3.222 ns            2.661 ns
Skew and register spread, clk       0.606 ns            0.326 ns
Setup WNS, func, slow               +0.354 ns           +0.067 ns
Hold WNS slow / typical / fast      +0.039 / +0.019 /   +0.214 / +0.128 /
                                    +0.008 ns           +0.069 ns
Hold endpoints under 20 ps          3 (fast)            0 at every corner
Hold-cell area                      4.44%               4.44%
Placed cells                        57,753              61,823
Utilization                         56.9%               57.5%
Power at typical                    47.2 mW             41.8 mW
Clock power                         21.3 mW             15.1 mW
Static IR drop                      0.07%               0.06%
==================================  ==================  ==================

Pass 3 figures are sign-off's. For pass 4 the insertion, skew and hold-cell
area come from the own tree check on the flow's extraction, the counts over
0.75 ns and under 20 ps from ``make eco-size`` on sign-off's extraction, and
the rest from sign-off. Pass 4 added 4,070 cells: 576 SRAM read buffers and
the long-wire and slew buffers of placement and global route.

The two misses have clear causes:

- ``place31227/A`` sits at the end of a 940 um net that the post-route ECO
  itself had buffered. Its new nets are judged on estimates, and with a
  margin of 25% the routed net came out 3 ps over. The ECO now keeps the
  placement's 40% (commit e7ccf9c).
- The clock pins over 150 ps hang on a leaf of the always-on south tap that
  runs 800 um to four registers. The tree builder does not keep to its
  cluster diameter on small taps. Leaves over 300 um are now split over
  copies of their leaf buffer on the same parent net, so no register changes
  level (commit e7ccf9c). On placement estimates 53 leaves were split and 10
  kept for lack of room under the fanout limit of their parent. A first try
  that gave each group a buffer of its own put 3,798 registers one level
  down through the leaf balancing and was dropped.

Hold and setup
--------------

Hold repair kept 0.1 ns of margin at global route and after routing. At
global route the fast corner read +0.036 ns, on the routes' extraction
before the ECO +0.009 ns, and after the ECO +0.057 ns on the flow's
extraction and +0.069 ns at sign-off. No endpoint has less than 20 ps at any
corner, so stepping B's 60 ps leaves every hold check met (+0.049 ns at
fast). Setup at slow was -0.044 ns at global route, +0.066 ns before the
ECO and +0.067 ns at sign-off, so the ECO needed no setup repair. At global route in the working checkout the
worst paths were in the IFFT's multipliers, where the capturing register's
clock arrived up to 0.2 ns before the launching one's.

Not checked
-----------

- The correlation table was made once, on pass 3. It was not repeated on
  pass 4, whose nets are shorter.
- The clock tree check in ``make signoff`` reads the slow corner only.
  ``make clock-tree-corners`` reads typical and fast (after the release
  run of commit 66bdea6: A insertion 1.814 / 1.285 ns, spread 0.270 /
  0.217 ns; B 1.811 / 1.283 ns, 0.267 / 0.215 ns; all pass). Sign-off's
  clock slew check covers the typical corner.
- The rounding of the tap pads towards fewer pads was not run on its own:
  pass 4 is the first run with it.

Pass 5: the run of record
-------------------------

Pass 5 ran ``make signoff`` from a fresh clone of commit e7ccf9c, again with
``build/`` outside the checkout and no flow variant named. It carries the two
fixes above. Sign-off ended in SIGNOFF PASS for ``dmt_tx``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  slack        39 of 39 items passed
   SIGNOFF PASS dmt_tx: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The lock check is not applicable in the clone, which has no lock folder
beside it. It passes in the working checkout (``signoff run signoff/dmt_tx.toml
--only lock``).

================================  ==================  ==================
Figure                            Pass 4              Pass 5
================================  ==================  ==================
Setup WNS, func / shift, slow     +0.067 / +1.878 ns  +0.098 / +1.997 ns
Hold WNS slow / typical / fast    +0.214 / +0.128 /   +0.195 / +0.123 /
                                  +0.069 ns           +0.069 ns
Data pins over 1.0 ns             1                   0
Data pins over 0.75 ns, slow /    18 / 3 / 0          6 / 2 / 0
typical / fast
Clock pins over 150 ps, typical   2                   0 (worst 103.8 ps)
Insertion delay, clk              2.661 ns            2.727 ns
Skew and register spread, clk     0.326 ns            0.369 ns
Hold-cell area                    4.44%               4.44%
Placed cells                      61,823              62,087
Power at typical (clock)          41.8 (15.1) mW      42.8 (16.1) mW
Static IR drop                    0.06%               0.065%
================================  ==================  ==================

The long-leaf split widened the register spread by 43 ps, to 0.369 ns of the
plan's 0.4 ns. Global route read setup -0.239 ns at slow this time, and the
post-route ECO took it to +0.091 ns before and +0.098 ns after its repair.

The own checks of that run passed (scan shift, four-state reset, floorplan,
clock tree) except idle power. Its script stopped in the power tool's VCD
reader (``Error: stoll``) on the bench's own 64-bit and real variables,
which the swap-window change had added. The simulation now dumps the design
only (commit cb71930), and the check was run again on the same database.
