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
