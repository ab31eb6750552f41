DMT transmitter integration note
================================

``dmt_tx`` is a hard block of 3,581.76 by 2,396.52 um on IHP SG13G2 with 16
SRAM macros inside. It runs on ``clk`` at 105.984 MHz (9.435 ns) and on the
asynchronous register port clock ``reg_clk`` at 50 MHz. Its 159 signal pins
lie on the north, west and east edges, and its supply pins are the TopMetal1
straps of its grid. The chip places it as a macro, reaches it from TopMetal2
and at its pins, and times it with the views below. This note gives what the
chip needs beyond the DMT transmitter interface note, which specifies every
port and register.

Views
-----

``make handoff`` writes the views of stepping A from the routed database of
the current flow variant into ``build/handoff/A``, and those of stepping B
into ``build/handoff/B`` once the stepping-B ECO has built its variant. None
of them is committed. Each revision folder has a ``MANIFEST`` with the
variant, the checksums of the database and GDS it came from, and the
checksum of every view.

=====================  ===================================  =====================================
File                   Contents                             Read back with
=====================  ===================================  =====================================
dmt_tx.gds             layout, a copy of the flow's GDS     KLayout
dmt_tx.lef             abstract with pins, supply straps    OpenROAD, with the kit's technology
                       and obstructions                     LEF
dmt_tx.v               netlist without supply ports, fill   Yosys, against the kit's cells
                       and decap cells
dmt_tx_pg.v            netlist with VDD and VSS, every      Yosys
                       instance
dmt_tx_<corner>.lib    timing model, one corner a file      OpenSTA ``read_liberty``
dmt_tx_<corner>.spef   parasitics, one corner a file        OpenSTA ``read_spef`` on dmt_tx.v
dmt_tx_func.sdc        functional constraints               OpenSTA ``read_sdc`` on dmt_tx.v
dmt_tx_shift.sdc       scan shift constraints               OpenSTA ``read_sdc`` on dmt_tx.v
=====================  ===================================  =====================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The plain netlist keeps the antenna diodes, because the
parasitics name their pins. ``make handoff`` reads every view back and holds
its ports to those of the plain netlist (names, directions and bus widths),
and the netlist's ports to the interface note's port table. Any mismatch, tool
warning or unread file fails the target. ``make handoff-check-bad`` runs the
check on copies with one view changed (``tests/cases/handoff``), and every
copy must fail.

The abstract blocks every layer from Metal1 to TopMetal1 over the whole
outline. Only TopMetal2 may cross the block.

The SDC files are written by OpenSTA from the project's mode constraints
with all three corners loaded. They need no other file, because the
reference pins of the port delays are written out (see Port budgets).

Timing model
~~~~~~~~~~~~

Each Liberty file is written in an OpenROAD session of its own, with only
that corner's cells and parasitics loaded. With several corners in one
session, the fast view gets the slow corner's clock to output, which hides
hold misses at the chip. The model is written from the functional
constraints without ``set_driving_cell``, because the tool counts an
input's driving cell into that input's arcs. Clock uncertainty does not
enter the model (a model written with zero uncertainty came out the same),
so the chip applies its own. The model states no transition or capacitance
limit on its pins, so the chip must hold the transition limit of the
constraints (1.0 ns in stepping A, 0.75 ns in stepping B) at every block
input. The supply ports are ``pg_pin`` groups at the corner's voltage.

The model carries the block's clock insertion as clock tree paths, scalar
setup and hold on each clocked input, and clock to output on each clocked
output. ``scan_en`` and ``test_mode`` are held at 0, so the scan ports have no
arcs. Scan shift at the chip is timed on the netlist, parasitics and
``dmt_tx_shift.sdc``. The figures of stepping A (release run, commit
66bdea6, whose layout equals that of closure pass 5) are:

=================  ==================  ==================  ============================
Corner             clk insertion       reg_clk insertion   Clock to output at 1 fF
=================  ==================  ==================  ============================
slow_1p08V_125C    2.196 to 2.587 ns   0.377 to 0.398 ns   0.907 to 4.310 ns
typ_1p20V_25C      1.418 to 1.675 ns   0.243 to 0.264 ns   0.575 to 2.746 ns
fast_1p32V_m40C    0.986 to 1.192 ns   0.168 to 0.191 ns   0.391 to 1.867 ns
=================  ==================  ==================  ============================

The views are timed with the standard-cell Liberty of the flow's platform
(revision 0.1.3), which sign-off reads too. The kit also carries revision
0.1.4 of that Liberty, with other delay tables. ``make
handoff-liberty-revision`` reads each stepping's netlist, parasitics and
``dmt_tx_func.sdc`` in OpenSTA with each revision, one session a corner.
On the views of the release run:

=================  ===========================  ===========================
Corner             Stepping A, 0.1.3 / 0.1.4    Stepping B, 0.1.3 / 0.1.4
=================  ===========================  ===========================
Setup, slow        +0.098 / +0.055 ns           +0.122 / +0.079 ns
Hold, slow         +0.195 / +0.154 ns           +0.181 / +0.134 ns
Hold, typical      +0.123 / +0.077 ns           +0.106 / +0.057 ns
Hold, fast         +0.069 / +0.029 ns           +0.049 / +0.009 ns
=================  ===========================  ===========================

With 0.1.3 these equal sign-off's slack. Hold includes each stepping's own
uncertainty (40 and 60 ps). Both steppings keep positive slack with 0.1.4,
but stepping B has only 9 ps of hold at fast. The block is signed off with
revision 0.1.3 alone, so a chip that times it with 0.1.4 must examine that
margin again.

Pins
----

``doc/pin_order.txt`` lists every signal pin with its edge, order, layer and
centre. ``scripts/handoff/pin_order.tcl`` writes it from the routed
database, ``make pin-order`` updates it, and ``make pin-order-check`` fails
where the database and the file differ. ``make handoff`` also holds each
revision's pins to it. North and south pins are counted west to east, west
and east pins north to south. Every pin is 0.2 um wide and 1.0 um deep and
touches the die edge. The south edge has no pins.

=====  ======  =====  ===================================  ==============================================
Edge   Layer   Pins   Span                                 Order
=====  ======  =====  ===================================  ==============================================
North  Metal2  106    x 1,402.08 to 1,742.40 um, 3.36 um   reg_req, reg_write, reg_addr[0:13],
                      pitch                                reg_wdata[0:31], reg_ack, reg_rdata[0:31],
                                                           sym_strobe, clk, reg_clk, rst_n, reg_rst_n,
                                                           scan_en, test_mode, scan_in[0:8],
                                                           scan_out[0:8]
West   Metal3  36     y 762.30 down to 401.94 um           frm_data[0:31], frm_valid, frm_sof, frm_sync,
                                                           frm_ready
East   Metal3  17     y 756.42 down to 407.82 um           smp_data[0:15], smp_valid
=====  ======  =====  ===================================  ==============================================

The north pins sit in the gap of macro row 1 above the register port, the
west and east pins at the height of logic band L next to the trellis and the
extension (DMT transmitter specification, Floorplan). The signal pins are on
Metal2 and Metal3, not on TopMetal1. The chip routes to them at the die edge
on those layers.

Clocks and resets
-----------------

=========  ======================  ========================================================
Clock      Period                  Use
=========  ======================  ========================================================
clk        9.435 ns (func)         core, datapath and the core side of the register port
reg_clk    20 ns (func)            register port front end, asynchronous to clk
both       40 ns (shift)           scan shift, from the tester
=========  ======================  ========================================================

The chip's clock tree must allow for the insertion that the timing model
gives. The setup uncertainty is 300 ps on both clocks, and the hold
uncertainty is 40 ps in stepping A and 60 ps in stepping B.

``rst_n`` and ``reg_rst_n`` are active low and assert asynchronously. Each
must be held low for at least 60 ns (three ``reg_clk`` cycles) with both
clocks running (DMT transmitter interface note, Resets). Release is
synchronized inside the block in every domain. Every path from a reset pin
is bounded by one ``clk`` period (9.435 ns), which also covers ``test_mode``,
where the resets reach the registers straight from the pins.

Port budgets
------------

Port delays count from the mean arrival of the clock at the block's
registers. The written SDC states this as ``-reference_pin`` on one register
clock pin near that mean (in stepping A ``u_bank_1_1.b_addr_q[7]$_DFF_P_/CLK``
for ``clk`` and ``u_regs.u_front.hold_addr[9]$_DFFE_PP_/CLK`` for
``reg_clk``). A budget is therefore the time left to the chip after the
block's own clock insertion.

========================================  =======  ====================  ====================
Ports                                     Clock    Input delay, max      Output delay, max
========================================  =======  ====================  ====================
frm_data, frm_valid, frm_sof, frm_sync    clk      4.2 ns
frm_ready                                 clk                            4.2 ns
smp_data, smp_valid                       clk                            3.8 ns
sym_strobe                                clk      5.0 ns
reg_req, reg_write, reg_addr, reg_wdata   reg_clk  8.0 ns
reg_ack, reg_rdata                        reg_clk                        8.0 ns
scan_in[7:0], scan_out[7:0]               clk      3.774 ns              3.774 ns
scan_in[8], scan_out[8]                   reg_clk  8.0 ns                8.0 ns
========================================  =======  ====================  ====================

Minimum delays are 0 on every port. The scan figures are 40% of the period
in functional mode. In shift mode every port gets 40% of 40 ns (16 ns). Each
input is assumed driven by an ``sg13g2_buf_2`` and each output loaded with
25 fF. Crossings between ``clk`` and ``reg_clk`` are bounded by one ``clk``
period and are not hold-checked.

Power
-----

The supply pins VDD and VSS are the TopMetal1 straps of the core grid. They
run north to south over the full height, 2.2 um wide, 47 for each net at a
pitch of 75.6 um. The first VSS strap is centred at x = 23.68 um and the
first VDD strap at x = 61.48 um, 37.8 um east of it. TopMetal2 belongs to
the chip. The block assumes chip TopMetal2 straps running east to west every 200 um
for each net, VDD and VSS 100 um apart and the first VDD strap 50 um above
the south edge (DMT transmitter specification, Power grid). Their crossings
with the block's straps give 564 feed points on each net. Sign-off fed the grid
there, so a chip grid with fewer or wider spaced feed points needs a drop
analysis of its own.

Power at full load is sign-off's figure over three whole symbol periods
after the first sample of the workload, at the typical corner with the
release run's extraction (A and B: sign-off of the release 1.0 databases
at commit 488ff65, equal in the release 1.1 run; C: the release 1.1 run):

==================  ==============  ==============  ==============
Group (mW)          Stepping A      Stepping B      Stepping C
==================  ==============  ==============  ==============
Clock               22.641          22.636          13.901
Sequential          16.508          16.500          16.453
Combinational       10.930          10.938          10.908
Standard cells      50.079          50.074          41.261
SRAMs               21.507          21.507          21.507
Block               71.586          71.581          62.768
==================  ==============  ==============  ==============

The static drop limit is 2% of the supply on each rail. At that power,
sign-off measured 0.101% (1.207 mV) in steppings A and B and 0.094%
(1.133 mV) in stepping C from those feed points, so the block uses about 5%
of its limit. The figure of 0.065% given
before release 1.1 was taken at the power averaged over the whole workload
run, bring-up included, and was below full load.

Scan and test
-------------

Every flop is a scan flop. There are nine chains, from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 7 shift on ``clk`` and hold 659 or 660 flops,
and chain 8 shifts on ``reg_clk`` and holds 138, as in the run record "Scan
shift and reset simulation". For shift, the tester holds ``scan_en`` and
``test_mode`` high and runs both clocks at 25 MHz. ``scan_en`` opens every
clock gate, and ``test_mode`` takes each reset straight from its pin past
its synchronizer. In functional mode both are low, and ``scan_out`` is
undefined. The chip must tie or drive ``scan_en`` and ``test_mode`` low
outside test.

SRAM test pins
--------------

The SRAMs are not scanned, and none of their test pins reaches a block
port. Inside the wrappers the pins are tied as follows:

==========================  ==========================================  ==============
Pins                        Macros                                      Tied to
==========================  ==========================================  ==============
A_BIST_*, B_BIST_*          every macro (B only on the two-port ones)   0
A_DLY, B_DLY                every macro                                 1
A_BM, B_BM                  buffers, tone tables, twiddle table         all ones
A_BM                        window table                                the coefficient
                                                                        write mask
==========================  ==========================================  ==============

Steppings A and B
-----------------

==========================  =============================  ==================================
Item                        Stepping A                     Stepping B
==========================  =============================  ==================================
Hold uncertainty            40 ps                          60 ps
Transition limit            1.0 ns                         0.75 ns
Layout                      ``make final``                 ``make eco`` on A's database
Views                       ``build/handoff/A``            ``build/handoff/B``
Sign-off                    SIGNOFF PASS, ``dmt_tx``       SIGNOFF PASS, ``dmt_tx-b``
Changes against A                                          13 cells moved, 81 added (1 hold
                                                           cell), 35 resized, 363 nets
                                                           routed again
==========================  =============================  ==================================

Stepping B is an ECO on A's routed database that moves at most 5% of the
instances and keeps the RTL, the macros, the pins, the grid and the clock
tree. Its views are written by the same rules from the variant that the ECO
builds, with ``constraints/stepping_b.sdc`` read after each mode's SDC. The
pin order, the abstract's pins and the port list must be the same in both
steppings, and ``make handoff`` fails if B's pins differ from
``doc/pin_order.txt``. The timing models and parasitics differ where the ECO
changed cells and wires. The SDC files differ in the two settings above,
and their reference pins can change with the ECO.

Stepping C
----------

Stepping C is a full-layer revision for power of the same RTL, macros,
ports, pin order, outline and power grid, with stepping B's two settings
(60 ps of hold uncertainty, 0.75 ns of transition). Against B it differs in
the clock tree and in every cell and wire that the layout flow places after
it:

- The tree builder's leaves take up to eight registers, and each leaf is an
  sg13g2_buf_8 unless its slew calls for an sg13g2_buf_16. Roots and levels
  stay sg13g2_buf_16, as do the trunk, hubs, legs and taps.
- The pads that line the taps up are sg13g2_buf_4.
- An SRAM whose leaf has no room gets a clock buffer of its own (one
  sg13g2_buf_4 beside the leaf, or two in series from the level above).
  Where the routes leave such an SRAM more than 0.15 ns ahead of its slice,
  the first of its two buffers is a delay cell (``u_bank_1_1``:
  sg13g2_dlygate4sd2_1, advance 0.345 to 0.172 ns at slow).
- The south hub and the trunk buffer ahead of it, which drove nothing in A
  and B, are left out.
- The layout is stepping A's flow with this tree (flow variant ``base_c``),
  from A's own synthesis, floorplan and placement,
  and stepping B's ECO, with a hold margin of 0.08 ns in place of 0.06 ns,
  takes it to B's settings (variant ``base_c_b``).

Stepping C's timing against B's, from sign-off, the views' Liberty
comparison and the tree check (at slow on sign-off's scaling of the
parasitics):

==========================  ==========================  ==========================
Item                        Stepping B                  Stepping C
==========================  ==========================  ==========================
Setup, slow                 +0.122 ns                   +0.151 ns
Hold, slow / typ / fast     +0.181 / +0.106 / +0.049    +0.162 / +0.081 / +0.037
Same with Liberty 0.1.4     +0.134 / +0.057 / +0.009    +0.135 / +0.062 / +0.019
clk insertion, slow         2.807 ns                    2.911 ns
Skew over all sinks, slow   0.411 ns                    0.357 ns
Register spread, slow       0.411 ns (1)                0.357 ns
Largest macro advance       0.131 ns                    0.172 ns (``u_bank_1_1``)
Clock slew, worst           99.9 ps                     147.9 ps (limit 150 ps)
==========================  ==========================  ==========================

(1) 11 ps over the tree builder's 0.4 ns allocation of the 0.6 ns skew
target, on sign-off's slow-corner parasitics. The allocation is no target,
and skew over all sinks and insertion are within the specification's targets
at slow, typical and fast in every stepping.

The block's face is B's: ``make handoff`` holds C's pins to
``doc/pin_order.txt`` and its ports to the netlist, as for A and B. The
views are written to ``build/handoff/C`` by the same rules, with
``constraints/stepping_b.sdc`` after each mode's SDC. The timing model's
clock insertion, the hold cells and the parasitics differ from B's.

Stepping D
----------

Stepping D is an area derivative of stepping C: the same RTL, macros, ports
and pin order, the same grid pattern, stepping B's two settings and C's
clock tree with every leaf over 300 um split, on a die of 3,336.96 by 2,094.12 um (6.99 mm2, against 8.58 mm2)
with a floorplan of its own (DMT transmitter specification, Stepping D
floorplan). For the chip it differs from C in:

- The outline and every pin position. Pins keep their edge, order, layer and
  size. ``doc/pin_order_d.txt`` lists D's pins as ``doc/pin_order.txt`` lists
  A's to C's, and ``make handoff`` holds D's views to it. The 106 north pins
  sit at a 0.96 um pitch over x 1,401.12 to 1,498.08 um, the framer pins on
  the west edge and the sample pins on the east edge between y 351 and
  594 um.
- The macro rows. Buffer 2 stands in row 3 under buffer 1, and the tone and
  window tables on the south edge. Nothing of this shows at the block's face
  beyond the abstract's obstructions.
- The grid's TopMetal1 straps keep their pitch and offset from the core's
  origin, so the chip's TopMetal2 straps meet 44 straps per net instead of
  47, with 484 VDD and 440 VSS crossings at the assumed 200 um pitch.
- The timing model, the hold cells and the parasitics, which are D's own.

D's views are written to ``build/handoff/D`` by the same rules, with
``constraints/stepping_b.sdc`` after each mode's SDC. D has no signed-off
layout of the current RTL, so no views of D are delivered. Views of D's
release 1.2 layout hold the register port's reset defect (Resets in the
interface note) and must not be used.

Open items
----------

- Signal pins are on Metal2 (north) and Metal3 (west and east), because
  signals stay on Metal1 to Metal5. Only the supply pins are on TopMetal1.
- The block is timed with revision 0.1.3 of the standard-cell Liberty. With
  the kit's revision 0.1.4 slack stays positive but is 40 to 63 ps smaller,
  and stepping B keeps 9 ps of hold at fast (Timing model).
- SRAM contents, the twiddle table among them, do not survive a scan test
  and must be loaded again after it.
