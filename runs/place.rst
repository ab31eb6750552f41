Placement of the full design
============================

These runs took the RTL of commit 332a9fe through ``make ci-flow``: synthesis,
the floorplan stages, global placement, scan stitching, ORFS's
``repair_design`` and legalization, and a setup-only timing repair. Timing is
estimated from placement with ideal clocks, slow corner unless stated, with
5% derates and 300 ps setup uncertainty.

Run 1: first placement
----------------------

The floorplan came out at 53.01% (594,278 um2 of cells after ABC's 42,685
buffers were removed, plus 3,887,571 um2 of macros) on a 3,562 x 2,374 um core.
The macro script placed band U at 442 um, band L at 370 um, the gate of row 1
at 343 um and the spine of rows 2 and 3 at 780 um. Global routing of the
placed design showed no overflow::

    Total          3426074        706643           20.63%             0 /  0 /  0

In func mode the worst setup path was an SRAM read (0.70 ns slack), and the
layout check failed on scan::

    Chain 7 on clk       660 flops, from u_bank_0_0.a_addr_q\[4\]$_DFF_P_ to u_rst_front_in_core.stages\[0\]$_DFF_P_

The stitch script had swapped the last two flops of the chain when the last
was a synchronizer's first stage, but the one before it was a first stage too.
It now moves the last flop that is not a first stage to the end.

The flow's own SDC, with ``scan_en`` and ``test_mode`` free, missed by
1.49 ns. Two causes:

- ``reg_rst_n`` had 8 ns of its 20 ns period as input delay, and in test mode
  it drives core registers straight from the pin under the one-period bound of
  9.435 ns, which left 1.4 ns inside the block. Sign-off's early run confirmed
  that a port covered by ``set_max_delay`` on all its paths is not held to a
  budget, so both resets now carry a zero input delay that only names their
  clock.
- The scan enable reaches all 5,412 flops through the tree that
  ``repair_design`` builds for slew and fanout alone, 6.2 ns from the pin.
  A setup-only ``repair_timing`` after legalization (``flow/repair_setup.tcl``,
  13 s) now sizes it. Hold is left alone there, because the SRAM input hold
  needs the real clock arrivals of the tree.

Runs 2 to 4
-----------

Run 3 still placed one tie cell for every tied pin: 8,355 of its 56,020
instances. They hold the SRAMs' BIST and mask inputs and the reset pins of the
flops that have no reset in the RTL, since every flop of the kit has one. After
global placement the flow now merges tie cells of one kind that lie in the
same 30 um square, up to eight loads each, which removed 5,664 of them in
run 4.

=============================  ================  ================  ================  ================
Figure                         Run 1             Run 2             Run 3             Run 4
=============================  ================  ================  ================  ================
Change                         first             reset budget      setup repair      shared ties
Placed instances               55,964            56,025            56,020            50,357
Tie cells                      8,355             8,355             8,355             2,691
Cell area (um2)                803,482           803,794           803,852           762,728
Placed utilization             55.5%             55.5%             55.5%             55.0%
Setup WNS, func                +0.699 ns         +0.840 ns         +0.840 ns         +0.833 ns
Setup WNS, flow SDC            -1.49 ns          -1.229 ns         +0.016 ns         +0.031 ns
Setup WNS, shift               not run           +4.913 ns         +4.879 ns         +4.922 ns
Setup TNS, func                0                 0                 0                 0
Hold WNS, slow / fast          -0.645 / -0.256   -0.648 / -0.256   -0.646 / -0.256   -0.644 / -0.255
Global route overflow          0                 0                 0                 0
Scan chains                    chain 7 fails     9 pass            9 pass            9 pass
=============================  ================  ================  ================  ================

The 50,357 instances of run 4 are 34,877 logic cells, 5,412 scan flops, 7,377
buffers, 2,691 tie cells and the 16 macros, against about 30,000 planned.

Where the units landed
----------------------

The placer was given no regions. The mean position of each unit's registers
in run 4 (core from 10 to 3,572 um east and 11 to 2,385 um north) follows the
plan:

==========  =========  ======================  ====================================
Unit        Registers  Mean position (um)      Plan
==========  =========  ======================  ====================================
u_regs      406        1,613 / 1,610           band U, under the gate
u_fft       2,141      1,876 / 1,373           centre of band U and the spine
u_trellis   956        1,102 / 593             band L, west
u_mapper    849        1,887 / 604             band L, west of centre
u_ext       418        2,741 / 918             band L, east, beside the window RAM
==========  =========  ======================  ====================================

The IFFT sits lower than band U, in the spine between rows 2 and 3, where it
reaches both the row 1 and row 4 buffers.

SRAM read and input hold (DR-1)
-------------------------------

The worst func path of run 4 is a read from ``u_bank_1_1`` into its slice::

    u_bank_1_1.rdata[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.77    7.93    0.83 (MET)

Clock to ``A_DOUT`` is 7.83 ns with the late derate, and the slice flop follows
through one buffer. At the fast corner the same read arrives at 2.92 ns, with
6.07 ns to spare. With ideal clocks, 1,058 of the 4,676 macro inputs miss
hold at the slow corner and 1,050 at the fast corner (run 4), at worst on
write data::

    u_bank_1_3.u_ram.u_macro/A_DIN[17] (RM_IHPSG13_2P_1024x32_c2_bm_bist)    0.95    0.31   -0.64 (VIOLATED)

at the slow corner and -0.26 ns at the fast corner. This is the miss that the
design review foresaw. The delay cells go in with the hold repair after the
clock tree.

Repeatability
-------------

``make ci-flow`` in a fresh clone at commit 41372c8 rebuilt everything in
11.5 minutes on 8 threads and gave the figures of run 4 to the last digit.
Touching every source afterwards started no stage. ``make early`` on the
placed database passed lock, sdc, constrained and exceptions in both modes.

Not run
-------

No clock tree, routing or IR drop analysis was run. Timing rests on
placement estimates, the SRAM views are the kit's Liberty models, and the
picture (``runs/place.png``, from ``make layout-picture``) shows run 4.
