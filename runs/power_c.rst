Stepping C: power recovery
==========================

Stepping C is a full-layer revision of the same RTL (commit 332a9fe),
macros, pins, pin order, outline, starting utilization and power grid, made
to cut standard-cell power at full load by at least 15% against stepping B
while holding every target of the specification and stepping B's two
settings (60 ps of hold uncertainty, 0.75 ns of data transition). This
record gives the breakdown that chose the fixes, each fix with the saving it
was expected to give and the saving it gave, and what failed.

Full load and the breakdown tool
--------------------------------

Full load is the idle-power check's full-load window: the three whole symbol
periods after the first sample of the workload run (1,268,947 to
2,018,916.28 ns). Sign-off's ``[power]`` counts the same window from this
release on (``from_ns`` names the FIGURE ``workload_start_ns``; the bench
prints no figure at the window's end, so ``to_ns`` is that time).

``scripts/power_breakdown.py`` runs OpenSTA at the typical corner on a final
netlist, its extraction and the full-load dump of the idle-power check
(``workload.vcd``), and writes each instance's power and each clock net's
pin and wire capacitance. It sorts the instances into parts by the names
that the clock scripts and the tree builder give, by cell (registers, tie
cells) and by the first level of the instance name (unit). Of the clock
nets, the switching power of each driver is split into wire and pins by the
net's wire and pin capacitance. Synthesis is flat and names combinational
cells by number, so logic by unit is given for registers only; the rest of
the logic is one line.

Stepping B, release database, before
------------------------------------

Netlist, extraction and dump of the release run (fresh clone of commit
66bdea6, ``base_b``); 186,549 pins annotated from the dump, 640 not (pins of
cells that the extraction lists and the netlist leaves out). Power in mW at
the typical corner:

=============== ========= ========= ======= ========
OpenSTA group   internal  switching leakage total
=============== ========= ========= ======= ========
Clock           14.797    8.117     0.002   22.916
Sequential      15.274    1.064     0.004   16.342
Combinational   3.435     7.688     0.009   11.132
Macro (SRAMs)   21.470    0.000     0.010   21.480
Total           54.976    16.868    0.025   71.869
=============== ========= ========= ======= ========

Standard cells: 50.389 mW (the idle-power check's full-load figure of the
release run is the same, 50.389 mW).

Clock group by part (mW; wire and pins split the switching power):

========================= ===== ======== ========= ===== ====== =====================
Part                      cells internal switching total wire / pins  cells
========================= ===== ======== ========= ===== ====== =====================
trunk (pin to hubs, legs) 6     0.093    0.086     0.179 0.075 / 0.011 buf_16
hubs                      1     0.016    0.015     0.030 0.010 / 0.005 buf_16
taps and tap legs         36    0.391    0.247     0.638 0.181 / 0.065 buf_16
tap pads                  62    0.809    0.197     1.007 0.055 / 0.143 buf_16
clock gates               6     0.017    0.031     0.048 0.010 / 0.021 slgcp_1
tree levels               416   3.694    4.250     7.944 1.860 / 2.389 buf_16
leaf buffers              939   8.670    3.206     11.878 1.864 / 1.342 buf_16
dummy loads               442   0.839    0.000     0.839 --           buf_1 288, buf_16 62, inv 92
register-port tree        33    0.237    0.063     0.301 0.024 / 0.040 buf_16
========================= ===== ======== ========= ===== ====== =====================

The trunk counts its legs as one part; five of its buffers are not named by
the trunk script's pattern and sit with the taps' legs. The 939 leaf nets
carry 13.9 pF of register clock pins and 18.4 pF of wire (about 100 um a
leaf).

Registers (sequential group) by unit, mW: IFFT 6.164 (1,566 flops), bank
slices 6.027 (1,419), extension 1.589 (322), register port 1.227 (335),
window 0.332, mapper 0.262 (637), trellis 0.237 (709), sequencer 0.201,
twiddle ROM 0.200, tone slices 0.066, reset synchronizers 0.037. Nearly all
of it is internal power (15.27 of 16.34 mW), which the clock edge draws in
every clocked flop whether its data changes or not.

Other standard cells, mW: placement repair buffers (``place*``, 7,430 cells)
3.746, of which 2.966 is the switching of the nets they drive; wire repair
buffers (``wire*``, 2,845) 2.269; hold cells (1,327 sg13g2_dlygate4sd3_1)
0.186; SRAM input delay cells (1,342) 0.167; other repair cells 0.18; the
remaining logic (34,891 cells) 4.675.

Reading
~~~~~~~

The clock group is 45% of standard-cell power, and 19.8 of its 22.9 mW are
the 1,355 buffers that the tree builder made, every one an sg13g2_buf_16:
the only cell in the tree builder's list, so its root, level and leaf
buffers all took it. Of those 19.8 mW, 12.4 are the buffers' own internal
power and 2.4 the leaves' input capacitance on the levels above them
(17.0 fF an input, against 2.9 fF for a register's clock pin). A leaf with
six registers and 100 um of wire drives about 37 fF, a load for an
sg13g2_buf_4 or buf_8. The pads that balance the taps are sg13g2_buf_16 as
well and drive one input each.

The registers' own clock power (about 15 mW) and the SRAMs' 21.5 mW are set
by the RTL: only a clock that stops or an access that is left out lowers
them (see "Candidates for a later RTL job"). Repair buffers and the SRAM
input delay cells together draw under 6.5 mW, most of it the switching of
nets that would switch without them.

Fixes and what each was expected to save
----------------------------------------

Expected savings are from the table above, scaling each cell's internal
power and input capacitance with its size (both halve from sg13g2_buf_16 to
sg13g2_buf_8 in the kit's Liberty: 17.0 to 8.6 fF, 1,385 to 693 pW of
leakage, and quarter to sg13g2_buf_4: 3.7 fF).

1. Tree builder's cells (``flow/stepping_c.mk``): sg13g2_buf_8 as root,
   level and leaf buffer. Expected: leaf internal 8.67 to about 4.3 mW,
   level internal 3.69 to about 1.8 mW, the leaves' input capacitance on the
   levels 2.39 to about 1.2 mW: about 7.4 mW.
2. Leaf clusters of eight, the kit's fanout limit, in the same 100 um
   (``-sink_clustering_size 8``): about 5,400 registers on some 780 leaves
   in place of 939. Expected: a sixth of the leaves' internal power, about
   0.7 mW after fix 1.
3. Tap pads of sg13g2_buf_4 (``flow/stepping_c/cts_repair.tcl``,
   ``flow/stepping_c/grt_pads.tcl``). Expected: 1.0 to about 0.3 mW.
4. Dummy loads follow the tree builder's list, so its 62 sg13g2_buf_16
   dummies become sg13g2_buf_8. Expected: about 0.3 mW.

Total expected: about 8.7 mW, from 50.4 to about 41.7 mW (-17%).

An SRAM's clock pins join a leaf of its slice. With eight registers on a
leaf, few leaves have room, so a macro whose chosen leaf is full gets a
buffer of its own: beside the leaf on its parent net, or one level up where
the parent is full too.

Not chosen:

- SRAM input hold by the macro clock arrival instead of a delay cell on
  every input: the 1,342 delay cells draw 0.167 mW at full load, and
  removing them would put every SRAM input's hold on the tree's arrival at
  three corners.
- Clock routing rule for capacitance: the tree is already routed on Metal4
  and Metal5 without a non-default rule; leaf wire is 18.4 pF of the tree's
  switching load and its coupling share was not separated.
- Downsizing with positive slack after routing: the repair buffers' own
  internal power is 1.5 mW in all; left for a later trial.

Trials at global route
----------------------

Each trial starts from stepping A's placement (the release run's
``3_place.odb``, copied into the trial's flow variant) and runs the clock
tree and global route of ``flow/stepping_c.mk`` with six threads. Power is
judged at global route with ``make power-estimate``: the trial's netlist
from ``5_1_grt.odb``, the routes' slow-corner parasitics, and the full-load
dump of stepping B's release netlist. Nets that a trial shares with B take
B's activity; its own clock nets take OpenSTA's clock activity, which leaves
the gates' enables out (they are open at full load). The estimate ranks
trials and is not a sign-off figure: the same estimate of stepping A's
global route in the release run gives 53.82 mW of standard-cell power,
against 50.39 mW on the final extraction. Tree figures are the project's
tree check at the slow corner on the same parasitics (limits: insertion
3.0 ns, register spread 0.4 ns, macro advance 0.2 ns).

======================================  ============  ========  =========  ======  ========================
Trial                                   Estimate mW   Clock mW  Insertion  Spread  Macro advance over 0.2
======================================  ============  ========  =========  ======  ========================
A, release run (reference)              53.82         24.53     2.890      0.263   none (0.104 at most)
1: buf_4 leaves of 8, buf_8 levels      not run       --        (3.195)    --      --
2: buf_8 everywhere, leaves of 8        43.02 (-20%)  14.10     3.110      0.370   12 pins, up to 0.578
3: as 2, leaves of 7, heavy to buf_16   44.80 (-17%)  15.82     3.116      0.460   6 pins, up to 0.401
4: A's tree, buf_8 where slew <= 0.10   46.44 (-14%)  17.14     3.073      0.449   6 pins, up to 0.270
5: A's tree, buf_8 where slew <= 0.13   45.94 (-15%)  16.87     3.158      0.435   4 pins, up to 0.270
6: buf_16 levels, buf_8 leaves of 8     44.80 (-17%)  15.76     2.953      0.354   2 pins, 0.213
7: buf_16 levels, buf_8 leaves of 6     47.09 (-13%)  18.03     2.835      0.248   none
======================================  ============  ========  =========  ======  ========================

- Trial 1 (sg13g2_buf_4 leaves of eight registers, sg13g2_buf_8 levels and
  roots, pads of sg13g2_buf_4 taken at 0.1 ns) was stopped in global-route
  repair. Leaves drove up to 0.14 pF in 0.36 ns at a slew of 0.23 ns, the
  pads took 0.137 to 0.152 ns each, a third more than assumed, and the taps'
  target on the routes was 3.195 ns, over the 3.0 ns limit.
- Trial 2 (sg13g2_buf_8 as the tree builder's only cell, leaves of eight):
  13 of 16 SRAMs found no leaf with room. Those whose leaf's parent was full
  too hung on one buffer a level up, about one stage ahead of their slice:
  u_bank_1_1 led by 0.578 ns. Insertion is 0.22 ns over A's on the same
  parasitics, in the smaller cells' stages below the taps (five levels at
  0.15 to 0.19 ns each, against about 0.13 ns with sg13g2_buf_16).
- Trial 3 (leaves of seven, so that more leaves keep room; every tree
  buffer with an output slew over 0.12 ns at placement made sg13g2_buf_16,
  64 of them; the level-up SRAM buffer a chain of two): power rose by
  1.8 mW against trial 2, and the spread widened to 0.46 ns, because
  upsizing some branches of a tap and not others unbalanced the tap.
- Trials 4 and 5 (the tree builder's sg13g2_buf_16 tree, as in A, then each
  buffer made sg13g2_buf_8 unless its slew exceeded 0.10 or 0.13 ns) keep
  A's topology but not its balance: the resized branches of a tap no longer
  match, and the spread came to 0.45 and 0.44 ns, for less saving.

Every trial's spread and insertion grew in global-route repair, which
routes every net again after the pads are set (trial 4: pads set for
3.029 ns, 3.073 ns after repair). In stepping A the spread also grew from
global route (0.263 ns) to the final extraction (0.369 ns).

Trial 2 was then routed in detail (its own variant, six threads). On the
routes' extraction before the post-route ECO, the tree check read an
insertion of 3.262 ns and a register spread of 0.773 ns, against 3.110 and
0.370 ns at global route; stepping A's went the other way, from 2.890 and
0.263 ns at global route to 2.727 and 0.369 ns final. Leaves of eight that
span up to 1,305 um (the review's DR-34) carry the worst of it. A first
clock balance in the post-route ECO, which made every leaf more than 0.3 ns
ahead of the latest register one size smaller, took 773 of 820 leaves down
a size and narrowed the spread to 0.680 ns only; that step was dropped, and
the run was stopped before its detailed route.

Trees of sg13g2_buf_8 throughout were therefore given up. Trials 6 and 7
keep the tree builder's sg13g2_buf_16 roots and levels, which hold the
taps' balance, and make only the leaves sg13g2_buf_8 where their slew at
placement stays under 0.1 ns (825 of 856 leaves in trial 6, 1,049 of 1,065
in trial 7). Both also drop the south hub and the trunk buffer ahead of it,
which drove nothing (DR-35). At the tree stage their taps' target was
2.742 and 2.713 ns, against 2.739 ns in A. Trial 6, with leaves of eight,
saves 17% on the estimate and passes every tree figure at global route but
one macro advance (``u_bank_1_1``, 0.213 ns), which the post-route ECO's
SRAM step addresses. Trial 7, with leaves of six, keeps A's spread but
saves 13% only, short of the 15% target. Trial 6 is the tree of record
(``flow/stepping_c.mk``) and trial 7 the fallback, both routed in detail.

The earlier choice, before detailed routing, was trial 2's tree, which saves the most and has the narrowest spread.
Two changes follow from the trials. The SRAMs' own clock buffers are
sg13g2_buf_4, one beside the leaf where the leaf's parent has room, else a
chain of two from the level above, so that a macro stays at its slice's
depth. And the leaves are sized on the routes' extraction in the post-route
ECO (``flow/stepping_c/route_eco.tcl``, "Clock balance on the routes"): the
latest leaves one size larger, leaves more than 0.3 ns ahead of the latest
register one size smaller, and an SRAM's own buffers one size smaller where
it leads its slice by more than 0.15 ns, each step timed again on the
extraction.

Routes of trials 6 and 7
------------------------

Both were routed in detail (six threads each). The tree check on the
routes' extraction before the post-route ECO, slow corner:

===================  =========  =======  ==============================
Trial                Insertion  Spread   Worst macro advance
===================  =========  =======  ==============================
A, final (release)   2.727      0.369    0.085 (0.104 at global route)
6, leaves of eight   2.912      0.551    0.334 (``u_bank_1_1``)
7, leaves of six     2.758      0.417    under 0.15
===================  =========  =======  ==============================

In trial 6, 16 registers on two long sg13g2_buf_16 leaves of the
``buffer 1`` north tap (slew 0.14 to 0.20 ns) came last at 2.85 to
2.91 ns, and the whole ``buffer 0`` north tap came first (2.360 to
2.469 ns), while most registers lay between 2.55 and 2.75 ns. The spread
was thus between taps, which the pads had lined up by their latest
register only. Making the latest leaves one size larger did not help: in
trial 7 four such leaves moved the latest register 4 ps later, because
their parents then drove more.

The post-route ECO therefore lines the taps up again on the extraction: a
tap whose earliest register leads the latest of all by more than 0.37 ns
gets sg13g2_buf_4 pads (0.151 ns each, measured on the pads already there)
as long as its own latest register stays 10 ps short of the latest of all.
On trial 6 (the tree of record, flow variant ``base_c``)::

    Clock balance: before, latest register 2.912 ns, spread 0.551 ns over 820 leaves.
    u_bank_1_1.u_ram.u_macro leads its slice by 0.334 ns.
    Clock balance: 3 SRAM clock buffers one size smaller.
    Tap clk_buffer_0_north: registers 2.360 to 2.469 ns, 2 pads added.
    Tap clk_buffer_2_south: registers 2.389 to 2.585 ns, 2 pads added.
    Tap clk_fft_middle: registers 2.514 to 2.694 ns, 1 pads added.
    Tap clk_always_north: registers 2.420 to 2.446 ns, 1 pads added.
    Clock balance: 6 pads on the extraction (0.151 ns a stage), latest 2.911 ns, spread 0.353 ns.

The SRAM step of the same ECO first made an early macro's own clock
buffers one size smaller, which moved ``u_bank_1_1`` by 1 ps: its lead of
0.334 ns comes from two long leaves of its own slice, 0.15 ns later than the
rest, not from its buffers. Stages of sg13g2_buf_4 after its own buffer (two
for ``u_bank_1_1``, one for ``u_bank_1_2``) were tried next, but the setup
repair that follows stopped on the new nets to the macros' clock pins
(GRT-0703), in two runs, the second with the new cells legalized and
globally routed first. The first layout of record (commit 92447ec) left the
SRAMs as the tree stage set them, and its tree check failed on
``u_bank_1_1`` (0.313 ns at slow on the flow's nominal extraction; see below).

SRAM clock delay by a change of cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From commit 40513bf the same ECO delays an early SRAM without a new net: an
SRAM that leads its slice by more than 0.15 ns on the extraction and hangs
on a chain of two own clock buffers gets the first of them, which drives
only the second, changed to the delay cell that brings its lead closest to
0.1 ns. The second sg13g2_buf_4 still drives the macro's clock pins. A probe
on the first layout's routes (``u_bank_1_1``, slow corner, the ECO's
extraction) chose the stage: a delay cell in place of the buffer that
drives the pins gave leads of 0.202 to 0.119 ns but 0.20 to 0.23 ns of slew
at the macro's clock pins, over the clock-pin slew limit of 150 ps, while in
the first stage it leaves the pins' slew at 0.079 ns. The ECO's log on
trial 6's routes::

    u_bank_1_1.u_ram.u_macro leads its slice by 0.334 ns.
      clock_sram_4 as sg13g2_dlygate4sd1_1: lead 0.249 ns.
      clock_sram_4 as sg13g2_dlygate4sd2_1: lead 0.164 ns.
      clock_sram_4 as sg13g2_dlygate4sd3_1: lead -0.147 ns.
      clock_sram_4 made sg13g2_dlygate4sd2_1: lead 0.164 ns.
    u_bank_1_2.u_ram.u_macro leads its slice by 0.152 ns.
      It has no chain of two own clock buffers, and is left as it is.
    Clock balance: 1 SRAM clock buffers made delay cells.

The ECO's setup repair then ran as before (setup WNS +0.173 ns, hold
+0.048 ns at fast on the ECO's own extraction). On the final database of
stepping C's ECO the tree check reads ``u_bank_1_1`` 0.172 ns ahead at slow
(0.151 ns at typical, 0.128 ns at fast), with insertion 2.911 ns and
register spread 0.357 ns at slow.

Stepping C of record
--------------------

Layout ``base_c`` (trial 6) with the post-route ECO's pads and the SRAM
clock delay cell, then stepping B's ECO with a 0.08 ns hold margin
(``base_c_b``): 105 cells added (17 hold cells, 277.6 um2), 39 resized and
12 moved against the layout. Built and judged by ``make signoff`` in a
fresh clone of commit 40513bf, C on six threads from A's placement (the
release 1.1 run): **SIGNOFF PASS dmt_tx-c**, 30 passed (lock, rebuilt,
levels and record not applicable in the clone). The same run gave SIGNOFF
PASS for ``dmt_tx`` and ``dmt_tx-b``, whose final DEFs equal release 1.0's
byte for byte. The first layout of record (commit 92447ec, judged at
403c510) is in the third column.

=====================================  ================  ================  ================
Figure (sign-off, full load, typical)  Stepping B        C, first layout   C of record
=====================================  ================  ================  ================
Standard cells, mW                     50.074            41.285            41.261 (-17.6%)
Clock group, mW                        22.636            13.904            13.901 (-38.6%)
Sequential, mW                         16.500            16.450            16.453
Combinational, mW                      10.938            10.931            10.908
SRAMs, mW                              21.507            21.507            21.507
Block, mW                              71.581            62.792            62.768
Static IR drop                         0.101%            0.094%            0.094%
Setup WNS, slow (func / shift)         +0.122 / +1.999   +0.152 / +1.952   +0.151 / +1.954
Hold WNS with 60 ps, slow              +0.181            +0.181            +0.162
Hold WNS with 60 ps, typical           +0.106            +0.099            +0.081
Hold WNS with 60 ps, fast              +0.049            +0.052            +0.037
Worst data transition, slow            0.647 ns          0.652 ns          0.692 ns
Clock slew, worst                      99.9 ps           147.4 ps          147.9 ps
=====================================  ================  ================  ================

Against the targets of the issue: standard-cell power 17.6% under B's on
sign-off's figure, and the goal of 42.56 mW (85% of B) is met. Hold with the
kit's Liberty 0.1.4 on C's hand-off views is +0.135 / +0.062 / +0.019 ns at
slow / typical / fast with 60 ps (``make handoff-liberty-revision``),
against +0.009 ns at fast for B. The margin of 0.08 ns in C's ECO was
derived from B's figures (sign-off 11 ps under the ECO's margin, 0.1.4
another 40 ps under 0.1.3). C came out 43 ps under its margin at fast and
18 ps lower again with 0.1.4. The delay cell costs 74 ps of hold at
``u_bank_1_1``'s inputs at fast (design review, DR-40 to DR-43), but those
inputs keep +0.121 ns, so the worst hold path lies elsewhere.

Own checks of stepping C in the same run: scan shift (nine chains),
four-state reset, floorplan, idle power (7.62%, 3.159 of 41.487 mW) and the
supply-wire comparison against its layout (117,261 shapes equal) pass. The
tree check below passes at every corner. Its slow figures come from commit
25b1d6f on, which extracts the final database at slow with sign-off's
capacitance scaling of 1.12. Before that, the check read the flow's
nominal extraction (DR-40), which gave 0.140 ns for ``u_bank_1_1`` here
and 0.313 ns on the first layout. Typical and fast are read on the
hand-off SPEF of each corner.

===================  ======  =======  =======
Figure               slow    typical  fast
===================  ======  =======  =======
Insertion, clk       2.911   1.899    1.319
Register spread      0.357   0.278    0.219
u_bank_1_1 advance   0.172   0.151    0.128
===================  ======  =======  =======

Every other SRAM is within 0.2 ns, and hold cells are 4.71% of
standard-cell area. The kit's extra DRC rules (``make drc-extra-c``, 862
rules, 70 minutes on three threads) give 0 markers on the same layout.

Breakdown after
~~~~~~~~~~~~~~~

``make power-breakdown BREAKDOWN_VARIANT=base_c_b`` on the first layout of
record (commit 92447ec): C's final netlist, extraction and the full-load
dump of its own idle-power check (which gives 41.511 mW of standard cells
against B's 50.389 mW, -17.6%, and idle power of 7.61%, 3.159 mW). The
layout of record differs from it in one SRAM clock buffer and its ECO, and
its sign-off figure is 0.024 mW lower. The breakdown was not run again.
Clock group by part, mW:

========================= ================== ================== ========
Part                      B (cells, mW)      C (cells, mW)      Saved
========================= ================== ================== ========
trunk and hubs            7, 0.209           7, 0.177           0.03
taps and tap legs         36, 0.638          36, 0.632          0.01
tap pads                  62, 1.007          55, 0.266          0.74
clock gates               6, 0.048           6, 0.040           0.01
tree levels               416, 7.944         296, 5.394         2.55
leaf buffers              939, 11.878        730, 6.871         5.01
SRAM clock buffers        --                 13, 0.069          -0.07
dummy loads               442, 0.839         168, 0.458         0.38
register-port tree        33, 0.301          33, 0.188          0.11
Clock group               22.864             14.096             8.77
========================= ================== ================== ========

Registers (16.29 mW), repair buffers (6.34 mW), the rest of the logic
(4.62 mW) and the SRAM input delay cells (0.17 mW) are within 0.1 mW of
B's. Against the expectations above: the leaves saved 5.0 mW (expected
about 5.4 with fixes 1 and 2 on the leaves), the levels 2.6 mW, more than
expected, because leaves of eight left 120 fewer level buffers as well as
lighter inputs; the pads 0.74 mW (expected 0.7) and the dummy loads
0.38 mW (expected 0.3).

Candidates for a later RTL job
------------------------------

The registers draw 16.4 mW and the SRAMs 21.5 mW at full load, and only the
RTL can lower either. Estimates from the breakdown of B:

- Bank slices: 1,419 registers draw 6.0 mW, almost all of it clock-pin
  internal power. The buffer clock gates open for a whole symbol period
  whenever a bank is in use; a gate for each slice's write-data and address
  registers, opened only in the cycles that load them, would remove the
  part of that power spent in cycles without a load. The dump gives each
  register's load rate, which bounds the saving; it was not measured.
- SRAM accesses: the 16 SRAMs draw 21.5 mW at full load, set by how often
  each is enabled. Whether any enabled cycle reads data that no unit uses
  was not examined, and the breakdown has no per-access count, so no saving
  is estimated.
