Idle standard-cell power
========================

The target is that standard-cell power with upstream quiet and the register
port alive stays at or below 15% of the power at full load. Standard cells
are every instance except the 16 SRAM macros, clock tree and clock gates
included. Sign-off measures full-load power from the workload but not idle
power, so we measure both ourselves with ``make idle-power``.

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
- The full-load window has the same length and starts one symbol period
  (249,990 ns) after the workload's first sample. From there every buffer is
  busy: one fills, one is transformed and one is drained. The transform takes
  about 14,600 of the 26,496 cycles, so it runs through the whole window.

OpenSTA (``sta``, since OpenROAD reads no netlist without the LEF) then
reads the typical Liberty of the cells and of the SRAMs, the netlist, the
SPEF and ``constraints/func.sdc`` with propagated clocks, and the VCD of each
window in its own session (``scripts/idle_power.tcl``). Standard-cell power is
the design total less the sum over the SRAM instances. The script fails when
a run does not pass, a figure or file is missing, fewer than 97% of the pins
are annotated, or the analysis prints a warning. The only warnings let
through are SPEF pins of cells that the netlist leaves out (antenna diodes
and fill) and gated clocks without a transition.

Trial on the global-route database
----------------------------------

The final database does not exist yet. We ran on the database of the trial
clock tree and global route (clock tree run 5, commit 1fd224b): netlist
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
full-load window stretched to one symbol period (``--load-ns 249990``). Over
the whole period the transform is idle for 45% of the time, so the ratio rises
to 8.72%, still inside the limit.

Building the bench on the netlist took 1,363 s on four threads, most of it in
compiling the trace code. The idle run took 4 s without the dump and 5 s with
it, the workload run 33 s and 41 s. The two power analyses run side by side
in about a minute. The idle dump is 12 MB, the full-load dump 456 MB.

Final database of routing pass 1
--------------------------------

The final netlist and extraction of routing pass 1 (flow of commit f0ac772,
``6_final.v`` and ``6_final.spef`` as written at 07:16) appeared during this
work, and we ran the script on copies of them. Both runs passed the bench on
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

Failing input
-------------

``make idle-power-bad`` gives the full-load dump of the last run as the idle
one as well, which must fail at a ratio of 100%, and a netlist that does not
exist, which must stop the script. Both did::

    idle standard-cell power 80.376 mW, full load 80.376 mW, ratio 100.00%, limit 15.00%
    FAIL: idle standard-cell power is 100.00% of full load, over 15.00%
    FAIL: .../missing.v not found

The other failures were tried by hand on the same database:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - ``--limit 0.05``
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

The last row was a real fault of the first build. Verilator leaves names that
begin with an underscore out of the trace unless told otherwise, which hid
34,869 of the 55,706 instances. The build now passes ``--trace-underscore``.

Sign-off pass 3
---------------

``make signoff FLOW_VARIANT=tree`` ran the check end to end on the final
netlist and extraction of routing pass 3, with the diode fix in place::

    idle: 178203 of 178203 pins annotated (100.00%), 2250 SPEF pins of cells outside the netlist
    idle standard-cell power 5.404 mW, full load 79.285 mW, ratio 6.82%, limit 15.00%
    PASS

Not checked
-----------

- ``make idle-power-bad`` ran again after the diode fix, on the pass 3 dumps,
  and failed both inputs as it should. Nothing else about the check changed.
- The simulation has zero delay, so glitches are not counted. That lowers
  full-load power more than idle power, and the ratio comes out high rather
  than low.
- Only the bench's idle run was measured as idle. A standby with table
  accesses opens the front, IFFT or extension gate for the access and costs
  more.
- The script does not itself check that the gated clocks stop in the idle
  window. We checked it once in the dump of this run.
- The flops start at zero, not at random values as in sign-off's gate-level
  runs, and unknown values are not modelled.
