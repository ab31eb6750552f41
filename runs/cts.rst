Clock tree and SRAM input hold
==============================

These runs start from the placed database of ``make place`` (run 4 of the
placement record, 50,357 instances) and go through ``make cts`` and
``make grt``. The tree step is ORFS's own, with the settings of
``flow/cts.mk`` and two hooks:

- ``flow/cts_prepare.tcl`` places the six root-level gates by name and takes
  the 28 SRAM clock pins off their nets, so that the tree builder does not put
  the macros on a tree of their own.
- ``flow/cts_repair.tcl`` hangs each macro on a leaf net of its slice's
  register tree, sets ``::clock_tree_built``, reads ``constraints/dmt_tx.sdc``
  again so that port delays count from the mean clock arrival, puts one delay
  cell on every address, data and mask pin (``sg13g2_dlygate4sd3_1``) and every
  enable (``sg13g2_dlygate4sd1_1``), repairs setup and hold at both corners
  with a 0.06 ns hold margin, and legalizes.

``flow/global_route.tcl`` routes with the layer adjustments of
``flow/fastroute.tcl`` and reports slack at both corners from the routes.
``scripts/clock_tree_check.tcl`` then measures the tree at the slow corner on
the routes' parasitics, over every register and SRAM clock pin, and fails on
any figure over its limit. ``make check-clock-tree-bad`` runs it on the
database of global route with every limit opened to 10, where it passes, then with the
skew limit alone at 10 ps, where it fails, and on a missing database, where
it stops with ``FLW-0502``. All three behaved so on the tree of run 9.

Macro advance is the latest slice flop's clock arrival less the macro's own.
Hold cells are the delay cells plus the buffers that hold repair adds. Setup
and hold are taken with 5% derates, 0.3 ns setup and 0.04 ns hold
uncertainty.

Run 1: the first tree
---------------------

The gates went to the centroid of their sinks, and the tree used a buffer
every 100 um. Run 1 was measured after the tree on placement estimates only.
The tree was deep, with 11 to 13 buffers below each gate, and the insertion
delay came out at 4.13 ns. Setup missed after repair::

    slow after repair: setup WNS -0.237 ns, TNS -21.1 ns, hold WNS 0.078 ns, TNS 0.00 ns

The misses are ``scan_en`` paths into the ``reg_clk`` registers. Once the
tree is built, the input delay counts from the mean clock arrival (3.6 ns),
and the one-period crossing bound then leaves about 2 ns for the scan enable
tree. The line that counts the delay cells had been broken by an edit, so the
cells went in but the count read zero.

Run 2: a buffer every 200 um
----------------------------

``CTS_BUF_DISTANCE`` was doubled to 200 um, the top of the range known to serve
on this kit, which took the gated branches to 8 to 10 buffers. After repair
the tree stage met setup and hold at both corners (+0.014 ns setup, +0.060 ns
hold at fast). The 1,342 delay cells were not enough on their own: one
``sg13g2_dlygate4sd3_1`` adds about 0.6 ns at the slow corner, not the 0.94 ns
of the hold budget, so hold repair found 1,262 endpoints still short and
added 1,274 buffers.

At global route the tree was 4.23 ns deep with 1.52 ns of spread, and hold
missed at fast by up to 0.62 ns inside the IFFT. The tree check read its SPEF
with 1,001 warnings, because the delay cells and their nets had been given the
same name stem::

    [WARNING STA-1652] .../5_1_grt_slow.spef line 38176, pin sram_hold31003:7 not found.

The nets are now named ``sram_hold_net``, and run 3 read the SPEF without a
warning. The tree figures of run 2 may be off on those nets.

Run 3: SRAM leaves by arrival
-----------------------------

In run 2 the latency balancer padded the always-on branch with 13 delay
buffers (1.3 ns) to meet the gated branches, whose gates sat next to their
sinks, far from the pin. For run 3 the hook put the gates at the die centre,
40 um out towards their sinks, where the trunk from the north pin ends. Each
SRAM now also joins the leaf net of its slice whose flops are clocked nearest
to 0.1 ns before the slice's latest flop, within 500 um of its pin.

A plot of the gates and clock buffers, made after run 5, showed that the
gates did not stay. After the tree they stood exactly where they had in
run 2 (``u_cg_ext`` at 2,818 / 1,096 um, ``u_cg_front`` at 1,401 / 665 um),
because the tree builder moves each gate towards its own sinks, wherever the
hook left it. Run 3 therefore changed the SRAM leaves only. Insertion fell by
0.27 ns and spread by 0.25 ns, and five macros lead their slices by more than
0.2 ns, against seven. The balancer still puts the ext and fft gates 0.4 to
0.9 ns after the others, because their branches are shallower.

Most of the remaining spread lies inside the branches. The fft branch alone
spans 3.01 to 3.96 ns. Some leaf clusters hang on a long net from the last
level of the H-tree, while others sit on that level directly::

     7    0.44    0.06    0.16   12.21 ^ clkbuf_6_56_0_clk_fft/X (sg13g2_buf_16)
     5    0.03    0.08    0.81   13.02 ^ clkbuf_leaf_262_clk_fft/X (sg13g2_buf_16)

The last level stops at eight clustered sinks a region, and in the sparse
bands such a region spans several hundred microns of wire.

Run 4: clusters of four
-----------------------

``CTS_CLUSTER_SIZE`` was halved to 4, expecting the H-tree to stop one level
lower. It does not. The stop criterion stays at eight sinks a region
(``CTS-0032``), but the smaller clusters give the builder more sinks to split
(498 in the fft branch, against 375), and the tree grew from 1,276 to 2,040
buffers. Spread fell to 1.00 ns and skew to 1.15 ns, and insertion stayed at
3.99 ns.

Timing at global route got worse, for a cause in the project's own hook. The SRAM of
``u_bank_1_2`` was hung on a leaf net 467 um from its pin, and that wire puts
the macro 0.25 ns after its slice. Its read misses setup and its inputs miss
hold at fast::

    u_bank_1_2.rdata[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.53   12.15   -0.62 (VIOLATED)
    u_bank_1_2.u_ram.u_macro/A_WEN (RM_IHPSG13_2P_1024x32_c2_bm_bist)    3.00    2.22   -0.78 (VIOLATED)

The placement estimate had put that leaf within 0.016 ns of its target. The
search now stops at 200 um from the pin.

Run 5: SRAM leaves within 200 um
--------------------------------

With the search held to 200 um, every macro found a leaf within 0.14 ns of its
target. At global route 14 of the 16 macros lead their slices by 0.2 ns or
less, and the tree is 3.83 ns deep with 1.00 ns of spread. Hold cells take
4.80% of the standard-cell area. The two macros that still miss sit in
``u_bank_1_2`` and ``u_bank_1_3``::

    u_bank_1_3.u_ram.u_macro/A_CLK advance (ns)     0.641  limit   0.20  FAIL

Both are on the buffer 1 branch. Its slices form a thin strip along the top
edge of row 2, and the last H-tree level there spans up to 1.4 mm of wire
(43 clock nets of the tree are longer than 600 um in bounding box). Hold at
fast misses by 0.41 ns on scan paths between slice flops of ``u_bank_1_3``,
for the same reason.

Run 6: buffers on long clock nets, reverted
-------------------------------------------

``repair_clock_nets -max_wire_length 400`` was set to split those nets before the
SRAMs were hung, which put 75 buffers on 45 nets. Every split path gained a
buffer that the balancer did not see, and insertion rose to 4.06 ns, skew to
1.11 ns, and three macros missed their advance. The step was taken out again. Run 7 repeated run 5 from the same
scripts and gave its figures to the last digit.

Run 8: gates fixed at the centre, reverted
------------------------------------------

Run 3 had shown that the gates do not stay where the hook puts them, so run 8
legalized them at the die centre and fixed them (``FIRM``) before the tree.
They stayed there, but every gated branch then starts at the centre and
spans the die again, and the balancer had to match them to the trunk. The
tree came out 1.0 ns deeper, and setup at slow went from -0.29 to -0.74 ns,
on the test-enable path of a gate and on the crossings::

    u_cg_buffer_0.u_gate/SCE (sg13g2_slgcp_1)   10.52   10.94   -0.42 (VIOLATED)
    u_regs.u_front.reg_rdata[16]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.08    9.82   -0.74 (VIOLATED)

The gates now go to the centroid of their sinks, as in run 1, which is where
the tree builder puts them in any case. The trunk of the specification, from
the north pin to gates at the die centre, does not pay on this floorplan,
because the buffer and extension branches span the whole width of the die
below their gates.

Run 9 ran the final scripts, with the gates sent to their sinks' centroid by
the hook, and gave the figures of run 5 to the last digit. So did run 10,
after edits to comments only. The tree check
of run 9 also checked that the SPEF matches the database and that all 28
SRAM clock pins are clocked.

Figures
-------

Tree figures are at the slow corner. Run 1 is on placement estimates after the
tree, the others on global-route parasitics, and so is their timing.

=============================  ==============  ==============  ==============  ==============  ==============  ==============  ==============
Figure                         Run 1           Run 2           Run 3           Run 4           Run 5           Run 6           Run 8
=============================  ==============  ==============  ==============  ==============  ==============  ==============  ==============
Change                         first tree      200 um buffers  leaves by time  clusters of 4   leaves 200 um   long nets       gates fixed
Clock buffers                  1,440           1,276           1,276           2,040           2,040           2,115           2,040
Insertion delay, clk (ns)      4.13            4.23            3.96            3.99            3.83            4.06            4.84
Skew, clk (ns)                 0.98            1.52            1.27            1.15            1.00            1.11            1.39
Register spread, clk (ns)      0.98            1.52            1.27            1.00            1.00            1.11            1.39
Worst macro advance (ns)       0.50            0.49            0.41            0.62            0.64            0.70            0.79
Macros over 0.2 ns             7               7               5               1               2               3               2
Skew, reg_clk (ns)             0.01            0.06            0.15            0.15            0.06            0.07            0.07
Hold cells                     2,622           2,616           2,729           2,864           2,675           2,681           2,809
Hold-cell area                 4.84%           4.88%           5.08%           5.13%           4.80%           4.80%           5.02%
Setup WNS / TNS, slow (ns)     -0.237 / -21.1  -0.298 / -6.08  -0.260 / -4.82  -0.615 / -15.9  -0.293 / -9.70  -0.290 / -10.1  -0.740 / -136
Hold WNS / TNS, slow (ns)      +0.078 / 0      -0.350 / -1.14  -0.091 / -0.13  -0.483 / -7.86  -0.081 / -0.08  -0.112 / -0.22  -0.069 / -0.07
Setup WNS, fast (ns)           +2.628          +2.883          +2.893          +2.866          +2.879          +2.845          +2.613
Hold WNS / TNS, fast (ns)      +0.059 / 0      -0.623 / -12.3  -0.381 / -7.71  -0.779 / -43.0  -0.412 / -5.08  -0.315 / -4.70  -0.513 / -16.5
Global route overflow          not run         0               0               0               0               0               0
=============================  ==============  ==============  ==============  ==============  ==============  ==============  ==============

Limits: insertion 3.0 ns, skew 0.6 ns, register spread 0.4 ns, macro advance
0.2 ns, hold-cell area 10% of the standard-cell area. After the tree and
before global route, every run from run 2 on met setup and hold at both
corners on placement estimates (run 5: +0.005 ns setup at slow, +0.060 ns
hold at fast). Global route overflowed nowhere, with Metal3 the busiest
layer at about 36%.

Runs 11 to 15: the clock on upper metal, taps and an own trunk
--------------------------------------------------------------

These runs start from the same placed database as run 5 and measure the tree
in the same way, after ORFS's global route with the route settings of
``flow/route.mk``. A reading of the run 9 tree came first:

- Every tree cell is an ``sg13g2_buf_16``, and one stage costs 0.12 to
  0.16 ns at the slow corner, about 0.10 ns of it in the cell.
- The root takes 1.0 ns to reach the first H-tree buffer. The port drives
  608 um of wire to a buffer that ``-repair_clock_nets`` added, because the
  tree builder puts its root buffer at the centre of the six gates, 1.4 mm
  from the pin. The gate cell then adds 0.22 to 0.34 ns.
- The latency balancer pads 4 buffers ahead of the fft gate, 7 ahead of the
  ext gate and 14 at the port for the always-on registers.
- 90% of the clock wiring lies on Metal2 and Metal3 (2.5 and 1.5 ohm/um,
  against about 0.65 ohm/um on Metal4 and Metal5).
- The latest sink (3.831 ns, in ``u_bank_1_3``) sits behind a 0.85 ns stage
  whose net runs from band U to five flops below row 2, around two SRAMs.

Run 11 kept the clock on Metal4 and Metal5 (``set_routing_layers -clock``,
stored in the database, and ``set_wire_rc -clock`` for the tree builder).
Every branch got 0.35 to 0.6 ns faster, but global route keeps a net that
reaches a flop on the signal layers, so the long net into row 2 stayed on
thin metal and got worse.

Run 12 gave each branch a tap buffer for every region of the core that rows
2 and 3 cut out (north, middle, south), at the centroid of its sinks there.
The long net was gone and every SRAM came within 0.2 ns of its slice, but the
tree builder's balancer misjudged the taps and added 83 delay buffers.

Runs 13 and 14 built the project's own trunk (a buffer at the pin, hubs in
band U and band L on the centre line, ``sg13g2_buf_16`` at most 600 um apart),
let the tree builder work only below the 14 taps (``-clk_nets``), and padded
ahead of the taps in the hook. Run 13's pad loop raised its own target each
round. Run 14 fixes the target at the deepest tap as built. Run 15 added
``-balance_levels``, which this OpenROAD ignores (``CTS-0132``), and repeated
run 14 to the last digit, so the trunk, taps and pads are reproducible.

=============================  ==============  ==============  ==============  ==============  ==============
Figure                         Run 11          Run 12          Run 13          Run 14 (15)     Run 9 (ref.)
=============================  ==============  ==============  ==============  ==============  ==============
Change                         Metal4, Metal5  region taps     own trunk       fixed target    stock tree
Insertion delay, clk (ns)      3.495           3.968           3.670           3.184           3.831
Skew, clk (ns)                 1.097           1.293           0.586           0.577           0.997
Register spread, clk (ns)      1.097           1.293           0.586           0.577           0.997
Worst macro advance (ns)       0.833           0.114           0.185           0.140           0.642
Macro pins over 0.2 ns         4               0               0               0               4
Hold-cell area                 4.31%           4.48%           4.37%           4.24%           4.80%
Setup WNS slow (ns)            +0.056          -0.027          +0.011          +0.019          -0.293
Hold WNS slow (ns)             +0.113          +0.137          +0.134          +0.137          -0.081
Hold WNS fast (ns)             +0.063          +0.060          +0.060          +0.060          -0.412
Global route overflow          0               0               0               0               0
=============================  ==============  ==============  ==============  ==============  ==============

Run 9 was timed with the earlier flow SDC, so its slack is not comparable.
The tree of run 14 is the one in ``flow/cts_prepare.tcl`` and
``flow/cts_repair.tcl`` as committed with this record. It
misses insertion by 0.18 ns and the register spread by 0.18 ns, both at the
always-on south tap: its last net spans 611 um and drives flops, so global
route keeps it on the signal layers, and it arrives 0.26 ns later than the
placement estimate on which the pads were set. Without that tap the latest
register is at 2.992 ns and the spread 0.385 ns, with no margin on either.
Inside each tap the spread is 0.17 to 0.31 ns, because flops that hang on the
last tree level come one buffer early. A variant that balanced the pads on a
trial global route hung in global routing for 68 minutes and was stopped.
The tree depends on the macro rows: the hook stops with ``FLW-0407`` if they
move.

Open
----

The stage converges, and runs 11 to 15 are superseded by the stepping A
closure (run record "Stepping A closure", section "Clock tree"), whose tree
met every limit at global route (insertion 2.891 ns, skew 0.262 ns). What
stays open here:

- The tree check reads the late rising arrival with no common-path credit
  (at slow in ``make signoff``; ``make clock-tree-corners`` reads typical
  and fast), and judges each macro against the latest register of
  its own slice. Paths between taps are left to sign-off timing.
- The pads are buffers of 0.1 to 0.12 ns, so taps line up only to about half
  a pad, and the always-on taps carry 9 to 14 pads that toggle in idle.
- One ``sg13g2_dlygate4sd3_1`` gives about 0.6 ns at slow, so hold repair
  adds a buffer behind most delay cells. Both stay under 5% of the cell area.
- The hook still depends on the macro rows and stops with ``FLW-0407`` if
  they move.
