Scan shift and reset simulation
===============================

The placed design holds 5,412 scan flops on nine chains, eight on ``clk`` and
one on ``reg_clk`` (DMT transmitter specification, Test). Sign-off does not
trace the chains, so the project shifts through them in simulation. A
four-state simulation also checks that the control outputs leave reset known. All runs
used the sources of commit e5d08ad, from which the databases below were built.

Scan shift
----------

``make scan-check`` runs ``scripts/scan_shift.py`` on a database (``SCAN_DB``,
by default ``3_place.odb``). The script writes the netlist with OpenROAD and
traces each chain from its ``scan_in`` pin, through buffers, inverters and
delay cells, to its ``scan_out`` pin. The trace must agree with the stitch
stage's log in length, clock and end flops, and every scan flop must be on a
chain.

Icarus then shifts a pseudo-random pattern into all nine chains at once, with
``scan_en`` and ``test_mode`` high, both clocks at 40 ns and both resets
released. Every ``scan_out`` must repeat its ``scan_in`` after exactly the
logged length, and after no shorter delay, up to the end of the run (the
longest chain plus 256 cycles, 916 cycles). The script exits with 1 on any
mismatch, a missing chain or file, or a tool error. One database takes 43 s on
one thread.

=====  =======  ==========  =======  =====  ======
Chain  Clock    Stitch log  Netlist  Shift  Result
=====  =======  ==========  =======  =====  ======
0      clk      659         659      659    pass
1      clk      659         659      659    pass
2      clk      659         659      659    pass
3      clk      660         660      660    pass
4      clk      659         659      659    pass
5      clk      659         659      659    pass
6      clk      659         659      659    pass
7      clk      660         660      660    pass
8      reg_clk  138         138      138    pass
=====  =======  ==========  =======  =====  ======

The placed netlist has 50,373 instances. The same table came out of
``4_cts.odb`` (54,971 instances) from a trial clock tree run whose settings
are not yet committed.

Cell models
~~~~~~~~~~~

The cells are modelled from the functions of the typical Liberty by Yosys
``read_liberty``, which writes every flop with nonblocking assignments. It
leaves out the clock gate, which comes from ``tb/models``. The SRAMs are the
kit's functional models. The kit's own Verilog cells were run too. Their
flops drive Q through primitives with no delay, so behind the zero-delay
buffers of a clock tree a flop can take its neighbour's new value on the same
edge:

=========================  ===========================  ==========================================
Cell models in Icarus      ``3_place.odb``              ``4_cts.odb``
=========================  ===========================  ==========================================
Kit Verilog                9 chains pass                chains 0 and 8 pass, 1 to 7 are 2 to 49
                                                        cycles short (657, 635, 611, 639, 645,
                                                        652 and 648)
Liberty, ``read_liberty``  9 chains pass                9 chains pass
=========================  ===========================  ==========================================

Failing input
~~~~~~~~~~~~~

The target then ties low the scan input of the 2,001st scan flop of the
netlist (``tests/dft/cut_scan_link.py``), ``u_fft.host_rdata[8]$_DFF_P_``,
and requires the script to fail on that copy. It did, in the trace and in the
shift::

        7  clk        660      405      -  FAIL
    FAIL: chain 7: after u_fft.twiddle_wdata[19]$_DFF_P_ the chain reaches nothing
    FAIL: chain 7: scan_out does not repeat scan_in after 660 cycles
    FAIL: netlist: 255 scan flops are on no chain

An empty database and a missing stitch log also gave exit code 1.

Reset
-----

``make reset-check`` runs ``scripts/reset_xcheck.sh`` with
``tb/reset_xcheck_tb.sv`` on the RTL and on the synthesized netlist
(``1_2_yosys.v``). Every flop starts unknown. Both resets are asserted from
time zero with both clocks running (``clk`` at 9.435 ns, ``reg_clk`` at 20 ns
with a 3.7 ns offset) and released together at 60 ns. The testbench then
requires:

* ``frm_ready``, ``smp_valid`` and ``reg_ack`` low at 59 ns, still in reset,
* all three known at every nanosecond from the release to the end at 23.1 us,
* every access acknowledged within 200 ``reg_clk`` cycles, and the
  acknowledge dropped after ``reg_req`` falls,
* known read data from CTRL, STATUS, SCALE and ACTIVE, SCALE reading back the
  written 0x155, and STATUS showing only ENABLE_REFUSED after ENABLE is
  written without a tone table.

The accesses start 1 us after the release: two reads, writes to SCALE,
WINDOW and CTRL, reads of SCALE, STATUS and ACTIVE, and one read of the tone
table. The inputs are idle for the last 20 us. ``scan_out`` is not checked.

Icarus 13 rejects parts of the RTL (an enum assigned without a cast in the
trellis framer, and loop variables in array selects of the IFFT), so the RTL
is elaborated by Yosys (``read_slang``, ``proc``) and that result is
simulated. Its if and case statements become multiplexers, so an unknown
condition gives an unknown result where an event-driven run of the source
would take one branch. The netlist runs on the same Liberty cell models as
the scan shift.

=============================================  =======  ===============  =======================
Design                                         Samples  Unknown samples  Result
=============================================  =======  ===============  =======================
RTL                                            23,034   0                pass
Synthesized netlist                            23,034   0                pass
Placed netlist, ``test_mode`` low (by hand)    23,034   0                pass
RTL without the reset of ``front_req``         93,174   93,080           fail, as it must
=============================================  =======  ===============  =======================

The reads on the RTL and on the synthesized netlist gave the same values::

    2593.7 ns: read  0001 = 00000020
    2813.7 ns: read  0007 = 00000000
    3093.7 ns: read  0800 = xxxxxxxx

The tone table read is unknown because SRAM contents are not reset, and the
testbench does not require it known.

For the failing input, the target copies the RTL into ``build/dft`` and
deletes the line ``front_req <= 1'b0;`` from the front end of the register
port. ``reg_ack`` was then unknown from 154 ns on, every access timed out, and
the script exited with 1::

    FAIL: 154.0 ns frm_ready=0 smp_valid=0 reg_ack=x
    FAIL: 93080 samples with an unknown control output, 20 other errors

Both targets take 83 s and 23 s on one thread. Neither starts a flow stage.
They read the databases, log and netlist that ``build/flow`` holds and fail if
one is missing.

Not covered
-----------

* The shift is simulated with zero delay. Hold on the scan paths and the
  shift across gated and free clock branches rest on timing in shift mode.
* No routed or final database existed yet, so ``scan-check`` has not run on
  ``6_final.odb``. It takes that path as ``SCAN_DB``.
* Only shift was simulated. Capture, test patterns and fault coverage were
  not run.
* The cells are Liberty functions without timing. The kit's Verilog cells
  were used only for the comparison above.
* The reset run covers one power-up reset with both pins released together,
  with the transmitter never enabled. A reset of one side alone, resets
  released apart, a reset in mid-transfer, one shorter than 60 ns, unknown
  input values and a running transmitter were not simulated.
* The RTL is simulated as elaborated by Yosys, not by Icarus's own front end.
* The reset check was shown to fail on a bad RTL only. No bad netlist was
  made for it.
