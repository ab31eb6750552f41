Trial synthesis and the multiplier count
========================================

The first synthesis of the whole design (ORFS Yosys with ``read_slang``, the
area script mapped at the slow corner, flat) decided ``FFT_MULTIPLIERS``. The
run used the RTL of commit 332a9fe with two complex multipliers in the IFFT.

From ``synth_stat.txt`` of that run::

    82992 4.93E+06 cells
       12 3.17E+06   RM_IHPSG13_2P_1024x32_c2_bm_bist
     5412 2.65E+05   sg13g2_dfrbpq_1
    26692 1.94E+05   sg13g2_buf_1

==================================  ========
Item                                Count
==================================  ========
Cells in the synthesized netlist    82,992
ABC buffers (removed at floorplan)  42,669
Macros                              16
Logic cells without buffers         40,307
Flip-flops                          5,412
Placed instances (placement run 1)  55,964
==================================  ========

The planned estimate was about 30,000 placed instances. With two multipliers
the design placed 55,964 instances in the first placement run, 8,355 of them tie cells that were later shared (run record "Placement of the full design"), of which the IFFT is about
half (its unit synthesis gave 23,300 cells). A third multiplier would add
about 5,000 more and move the count further from the estimate, so
``FFT_MULTIPLIERS`` stays at 2 and build no radix-4 engine. The locked cell bar
(60,000, with synthesis allowed 1.5 times that before buffers) is met.

The count is well above the estimate. The main causes are the two 17 x 16
complex multipliers built from three real products each, the pipeline
registers that the slow corner needs, and the 64-bit gearbox with its
four-word queue. Booth encoding of the multipliers was measured on the IFFT
alone and saves about 1,650 cells. It has not been tried on the whole
design.
