Runs
====

One row for each run that decided something. Timing is at the slow corner
with 5% derates and 300 ps setup uncertainty, from placement estimates with
ideal clocks unless the stage says otherwise. Hold is at slow and fast. The
records named in the last column give the report lines.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synthesis, RTL 332a9fe
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 1,039,369 with ABC buffers
     - Trial synthesis and the multiplier count
   * - placement 1, flow 327b54b
     - global placement, scan
     - +0.699
     - 0
     - -0.645 / -0.256
     - 0
     - not run
     - 803,482
     - Placement of the full design
   * - placement 2
     - global placement, scan
     - +0.840
     - 0
     - -0.648 / -0.256
     - 0
     - not run
     - 803,794
     - Placement of the full design
   * - placement 3, flow ec2ee23
     - global placement, scan, setup repair
     - +0.840
     - 0
     - -0.646 / -0.256
     - 0
     - not run
     - 803,852
     - Placement of the full design
   * - placement 4, flow 41372c8
     - global placement, scan, shared ties
     - +0.833
     - 0
     - -0.644 / -0.255
     - 0
     - not run
     - 762,728
     - Placement of the full design
   * - grid, flow 327b54b
     - floorplan, power grid
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Power grid: Metal5 straps against the Metal1 rails

The overflow column is the global route of the placed design, run as an
estimate. No run has reached the clock tree, detailed routing or DRC.
