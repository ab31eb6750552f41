Idle standard-cell power
========================

The target is that standard-cell power with upstream quiet and the register
port alive stays at or below 15% of full load. The requirement names
standard-cell power, so the check compares like with like: idle standard-cell power
over standard-cell power at full load, with the SRAMs out of both figures.
Standard cells are every instance except the 16 SRAM macros, clock tree and
clock gates included. Full load is the mean over whole symbol periods of the
workload. Sign-off reports power for its own window of the workload but
measures no idle power, so ``make idle-power`` measures both in the
project's own script.

Method
------

``scripts/idle_power.py`` takes a netlist, its SPEF and a work folder. It
builds the testbench on the netlist with Verilator, using the same cell
models as the scan shift (Liberty functions through Yosys, the project's
clock-gate model and the kit's functional SRAM models), and runs the bench's
``idle`` and ``workload`` runs. Both must end in ``BENCH PASS``. A second pass
of each run dumps one window to a VCD. Each cell's ports are traced and its
internal nets are not, and the dump starts and ends exactly on the window.

- The idle window is the one the bench prints (``idle_start_ns`` to
  ``idle_end_ns``, 112.5 us). The tables are loaded and swapped in, ENABLE is
  clear, and the host reads STATUS or writes and reads SCALE every 2 us.
- The full-load window starts at the workload's first sample and spans three
  whole symbol periods of 26,496 cycles (749,969.28 ns). Symbol k takes its
  framer words in period k, is transformed in period k + 1 and drained in
  period k + 2. The workload has six symbols, so periods 2 to 5 run all
  three on framer data. The first sample comes 11 cycles after its drain
  boundary, which leaves room for three whole periods from there.

OpenSTA (``sta``, since OpenROAD reads no netlist without the LEF) then
reads the typical Liberty of the cells and of the SRAMs, the netlist, the
SPEF and ``constraints/func.sdc`` with propagated clocks, and the VCD of each
window in its own session (``scripts/idle_power.tcl``). Standard-cell power is
the design total less the sum over the SRAM instances. The script fails when
a run does not pass, a figure or file is missing, fewer than 97% of the pins
are annotated, or the analysis prints a warning. It also fails when the
bench's symbols are not 26,496 cycles apart, when more full-load periods are
asked for than the workload's framer data covers, and when the full-load
dump, made or given, does not span a whole number of symbol periods. The
only warnings let through are SPEF pins of cells that the netlist leaves out
(antenna diodes and fill) and gated clocks without a transition.

Trial on the global-route database
----------------------------------

The trial and the two runs after it took full load over the busiest window
of the workload, 112.5 us long and one symbol period after the first
sample. The final database did not exist yet. The run used the database of the
trial clock tree and global route (clock tree run 5, commit 1fd224b): netlist
written by OpenROAD from ``5_1_grt.odb`` without physical-only cells (55,706
instances, 16 of them SRAMs), and the global-route parasitics
``5_1_grt_slow.spef``. That file is identical to the fast one, since both
come from the routing estimate, and it is used here at the typical corner.
Both runs passed the bench on this netlist, and every one of the 178,540
pins was annotated from the dump::

    idle: 178540 of 178540 pins annotated (100.00%), 0 SPEF pins of cells outside the netlist
    idle: design 5.064 mW, SRAM macros 0.010 mW (16), standard cells 5.054 mW (55690 instances, clock group 3.601 mW)
    full load: design 130.034 mW, SRAM macros 49.657 mW (16), standard cells 80.376 mW (55690 instances, clock group 38.755 mW)
    idle standard-cell power 5.054 mW, full load 80.376 mW, ratio 6.29%, limit 15.00%
    PASS

================================  ===========  ==============  ====================
Group (mW)                        Idle         Full load       Full load, one
                                  (112.5 us)   (112.5 us)      period (250.0 us)
================================  ===========  ==============  ====================
Sequential                        1.434        23.506          17.252
Combinational                     0.019        18.115          9.866
Clock (tree and gates)            3.601        38.755          30.830
Standard cells                    5.054        80.376          57.948
SRAM macros                       0.010        49.657          21.344
Idle over full load               \-           6.29%           8.72%
================================  ===========  ==============  ====================

Most of the idle figure is the clock: the trunk, the always-on branches of
the sequencer and the register port, and the inputs of the six gates. In the
idle dump the clock pins of every flop in the trellis, mapper, IFFT,
extension, buffer, tone, twiddle and window slices hold still, while those of
``u_seq`` and ``u_regs`` toggle. The last column comes from a run with the
full-load window stretched to one symbol period (with an option since
replaced by ``--load-periods``). Over the whole period the transform is idle
for 45% of the time, so the ratio rises to 8.72%, still inside the limit.

Building the bench on the netlist took 1,363 s on four threads, most of it in
compiling the trace code. The idle run took 4 s without the dump and 5 s with
it, the workload run 33 s and 41 s. The two power analyses run side by side
in about a minute. The idle dump is 12 MB, the full-load dump 456 MB.

Final database of routing pass 1
--------------------------------

The final netlist and extraction of routing pass 1 (flow of commit f0ac772,
``6_final.v`` and ``6_final.spef`` as written at 07:16) appeared during this
work, and the script ran on copies of them. Both runs passed the bench on
that netlist (56,055 instances). The extraction lists 2,134 antenna diodes
that the netlist leaves out as physical-only cells. Their pins appear in the
nets and as coupling nodes, which the SPEF reader reports as missing
instances and nets. The first run stopped on those warnings, and the script
now lets them through, counted, when the name is a cell outside the netlist::

    idle: 179275 of 179275 pins annotated (100.00%), 2134 SPEF pins of cells outside the netlist
    idle: design 5.165 mW, SRAM macros 0.010 mW (16), standard cells 5.155 mW (56039 instances, clock group 3.702 mW)
    full load: design 129.950 mW, SRAM macros 49.657 mW (16), standard cells 80.292 mW (56039 instances, clock group 38.356 mW)
    idle standard-cell power 5.155 mW, full load 80.292 mW, ratio 6.42%, limit 15.00%
    PASS

=========================  ==========  ===========
Group (mW)                 Idle        Full load
=========================  ==========  ===========
Sequential                 1.435       23.276
Combinational              0.018       18.658
Clock (tree and gates)     3.702       38.356
Standard cells             5.155       80.292
=========================  ==========  ===========

The power analysis of the second run read the dumps of the first. The diode
capacitance is left out of the switching power. A new flow pass was routing
at the time, so these figures belong to pass 1 only.

Sign-off pass 3
---------------

``make signoff FLOW_VARIANT=tree`` ran the check end to end on the final
netlist and extraction of routing pass 3, with the diode fix in place and
full load still over the busiest window::

    idle: 178203 of 178203 pins annotated (100.00%), 2250 SPEF pins of cells outside the netlist
    idle standard-cell power 5.404 mW, full load 79.285 mW, ratio 6.82%, limit 15.00%
    PASS

Whole symbol periods on the pass 3 database
-------------------------------------------

The busiest window sees the transform running throughout, while over a
symbol period the transform rests for about 45% of the cycles. Full load was
therefore overstated and the ratio understated. Sign-off's figure for the
same layout, 47.2 mW at typical with 8.3 mW in the SRAMs, gives 38.8 mW of
standard-cell power and would put the ratio near 14%. The script now takes
full load over three whole symbol periods from the first sample, with the
same tool, corner, parasitics and bench as the idle figure.

The run was ``make idle-power FLOW_VARIANT=tree POWER_WORK=build/helper_power`` on
the final netlist and extraction of routing pass 3 (flow of commit 6bc9149,
variant ``tree``, ``6_final.v`` and ``6_final.spef``). Sign-off pass 3b judged
the same ``6_final.odb``. Both runs passed the bench, and the report ends::

    idle window 300310.000 to 412810.000 ns, full-load window 1268947.000 to 2018916.280 ns
    full load: 3 symbol periods of 26496 cycles (749969.280 ns)
    idle: design 5.413 mW, SRAM macros 0.010 mW (16), standard cells 5.404 mW (55503 instances, clock group 3.950 mW)
    full load: 178203 of 178203 pins annotated (100.00%), 2250 SPEF pins of cells outside the netlist
    full load: design 78.003 mW, SRAM macros 21.480 mW (16), standard cells 56.523 mW (55503 instances, clock group 30.180 mW)
    idle standard-cell power 5.404 mW, full load 56.523 mW, ratio 9.56%, limit 15.00%
    PASS

==========================  ==================  ======================
Group (mW)                  Before              After
                            (busiest 112.5 us)  (three symbol periods)
==========================  ==================  ======================
Sequential                  23.258              16.506
Combinational               18.743              9.838
Clock (tree and gates)      37.283              30.180
Standard cells              79.285              56.523
SRAM macros                 49.657              21.480
Idle standard cells         5.404               5.404
Idle over full load         6.82%               9.56%
==========================  ==================  ======================

The before column is the check in sign-off pass 3 on the same database. The
idle figure is unchanged, since the idle run and its window are. The target
is met with 5.4 points to spare, and idle standard-cell power could rise to
8.48 mW before it misses. Against full-load power of the whole block with its
SRAMs (78.0 mW) the ratio would be 6.9%, but the requirement names
standard-cell power and the check judges on 9.56%.

Building the bench took 2,779 s on two threads. The full-load dump is
1.6 GB, and the whole check ran in 50 minutes.

Reconciliation with sign-off
----------------------------

Sign-off's power is the mean over the whole workload run, from time zero to
the bench's finish at 2,769,034 ns, with activity counted on every pin of
the final netlist. Its figure includes the SRAMs (8.33 mW) and the clock
group (21.28 mW). It uses the typical Liberty of the cells and of the SRAMs,
its own extraction at the typical corner and a bench that starts the flops
at random values. Nearly half of that run (1,268,947 ns) comes before the
first sample: reset, the twiddle and table loading over the register port,
and the two periods in which the pipeline fills.

To compare, the workload ran on the bench that the check had built, once
with ``+dump_start_ps=0 +dump_end_ps=1268947000`` and once with
``+dump_start_ps=2018916280 +dump_end_ps=2768857000``. Both runs passed, and
each dump was analysed by ``analyse()`` and ``power_figures()`` of the script,
so with the same settings as the check. The last part runs past the end of
the framer data, where the fills close with no words and the symbols carry
zero bits:

============================  ==============  ==========  ======  ======  ======
Window (mW)                   Span (ns)       Std. cells  Clock   SRAMs   Block
============================  ==============  ==========  ======  ======  ======
Before the first sample       0 to 1,268,947  18.792      11.309  1.596   20.388
Check window (three periods)  to 2,018,916    56.523      30.180  21.480  78.003
Rest of the workload          to 2,768,857    56.631      30.179  21.483  78.114
Whole run, weighted by time   0 to 2,768,857  39.26       21.53   12.37   51.63
Sign-off pass 3b              0 to 2,769,034  38.83       21.28   8.33    47.17
============================  ==============  ==========  ======  ======  ======

Over the same span the script's standard-cell power is 1.1% above sign-off's, and the
sequential (11.53 against 11.54 mW) and clock groups agree closely. The
difference between 9.56% and the ratio near 14% is the window: sign-off
averages in the bring-up at 20.4 mW, which is not full load. The periods
after the framer data draw the same power as the check's window (within
0.2%), so the steady state holds from the first sample to the end of the
run. SRAM power differs by 4.0 mW (12.37 against 8.33 mW). That difference was
not traced, and it does not enter the ratio.

Failing input
-------------

``make idle-power-bad`` gives the full-load dump of the last run as the idle
one as well, which must fail at a ratio of 100%, the idle dump as the
full-load one, which must fail for not spanning whole symbol periods, and a
netlist that does not exist, which must stop the script. On the pass 3 run
in ``build/helper_power`` all three did::

    idle standard-cell power 56.523 mW, full load 56.523 mW, ratio 100.00%, limit 15.00%
    FAIL: idle standard-cell power is 100.00% of full load, over 15.00%
    FAIL: full-load activity build/helper_power/check/idle.vcd spans 112500 ns, not a whole number of symbol periods of 249989.76 ns
    FAIL: .../missing.v not found

The other failures were tried by hand:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - full-load dump of the busiest window (pass 3, 112.5 us)
     - ``FAIL: full-load activity ... spans 112500 ns, not a whole number of
       symbol periods of 249989.76 ns``
   * - ``windows()`` with 0 or 4 full-load periods on the pass 3 figures
     - ``FAIL: 4 full-load periods asked for, the workload of 6 symbols has 3
       whole periods of full load after its first sample``
   * - ``windows()`` with symbols 26,495 cycles apart
     - ``FAIL: workload symbols are 26495 cycles apart, not 26496``
   * - ``--limit 0.05`` (global-route trial)
     - ``FAIL: idle standard-cell power is 6.29% of full load, over 5.00%``
   * - netlist with the D pin of ``u_ext.smp_data[3]`` tied low
     - idle passes, the workload misses on symbols 0 to 5, ``FAIL: run workload
       does not pass on the netlist``
   * - SPEF with one net renamed
     - stops on warning 1650 (net not found)
   * - SPEF with one added antenna diode pin
     - passes, with the pin counted as outside the netlist
   * - final SPEF of pass 1, before the coupling-node rule
     - ``FAIL: power analysis of idle: Warning 1650: ... net sram_antenna_580
       not found``
   * - first build, cell scopes starting with an underscore left out of the dump
     - ``FAIL: idle activity annotates 37.19% of the pins, below 97%``

The two ``windows()`` rows called the function directly with the figures
that the pass 3 bench printed, without a new simulation. The last row was a
real fault of the first build. Verilator leaves names that begin with an
underscore out of the trace unless told otherwise, which hid 34,869 of the
55,706 instances. The build now passes ``--trace-underscore``.

Not checked
-----------

- The simulation has zero delay, so glitches are not counted. That lowers
  full-load power more than idle power, and the ratio comes out high rather
  than low.
- Only the bench's idle run was measured as idle. A standby with table
  accesses opens the front, IFFT or extension gate for the access and costs
  more.
- Given a full-load dump instead of simulating, the script checks its span
  but not where in the workload it lies.
- The script does not itself check that the gated clocks stop in the idle
  window. That was checked once in the dump of the global-route trial.
- The flops start at zero, not at random values as in sign-off's gate-level
  runs, and unknown values are not modelled.
- The SRAM power of the script's whole-run figure is 4.0 mW above sign-off's, and the
  cause is open.
- The figures rest on the typical corner only, and the SRAM power on the
  kit's typical Liberty of the macros, so they are estimates.
