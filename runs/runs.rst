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
   * - clock tree 1
     - clock tree, repair
     - -0.237
     - -21.1
     - +0.078 / +0.059
     - not run
     - not run
     - 881,278
     - Clock tree and SRAM input hold
   * - clock tree 2
     - global route
     - -0.298
     - -6.08
     - -0.350 / -0.623
     - 0
     - not run
     - 872,857
     - Clock tree and SRAM input hold
   * - clock tree 3, flow 7acf2c5
     - global route
     - -0.260
     - -4.82
     - -0.091 / -0.381
     - 0
     - not run
     - 874,700
     - Clock tree and SRAM input hold
   * - clock tree 4
     - global route
     - -0.615
     - -15.9
     - -0.483 / -0.779
     - 0
     - not run
     - 909,664
     - Clock tree and SRAM input hold
   * - clock tree 5, repeated as 7, 9 and 10, flow 1fd224b
     - global route
     - -0.293
     - -9.70
     - -0.081 / -0.412
     - 0
     - not run
     - 906,589
     - Clock tree and SRAM input hold
   * - clock tree 6
     - global route
     - -0.290
     - -10.1
     - -0.112 / -0.315
     - 0
     - not run
     - 909,561
     - Clock tree and SRAM input hold
   * - clock tree 8
     - global route
     - -0.740
     - -136
     - -0.069 / -0.513
     - 0
     - not run
     - 910,381
     - Clock tree and SRAM input hold

   * - clock tree 11
     - global route
     - +0.056
     - 0
     - +0.113 / +0.063
     - 0
     - not run
     - 916,956
     - Clock tree and SRAM input hold
   * - clock tree 12
     - global route
     - -0.027
     - -0.03
     - +0.137 / +0.060
     - 0
     - not run
     - 912,558
     - Clock tree and SRAM input hold
   * - clock tree 13
     - global route
     - +0.011
     - 0
     - +0.134 / +0.060
     - 0
     - not run
     - 916,766
     - Clock tree and SRAM input hold
   * - clock tree 14, repeated as 15
     - global route
     - +0.019
     - 0
     - +0.137 / +0.060
     - 0
     - not run
     - 911,048
     - Clock tree and SRAM input hold
   * - routing pass 1, flow f0ac772
     - GDS without the ECO, sign-off
     - -0.257
     - -0.26
     - -0.261 / -0.269
     - 0
     - 0 markers
     - 925,700
     - Routing and the first sign-off runs
   * - routing pass 2, flow cdeab9f
     - GDS with the ECO, sign-off
     - -0.016
     - -0.02
     - met
     - 0
     - 0 markers
     - not recorded
     - Routing and the first sign-off runs
   * - routing pass 3, flow 6bc9149
     - GDS with trunk tree and ECO, sign-off
     - +0.354
     - 0
     - +0.039 / +0.008
     - 0
     - 0 markers
     - 922,956
     - Routing and the first sign-off runs
   * - closure pass 4, flow 31358ef (fresh clone)
     - GDS with ECO, sign-off (SIGNOFF FAIL: clocks, electrical)
     - +0.067
     - 0
     - +0.214 / +0.069
     - 0
     - 0 markers
     - 970,323
     - Stepping A closure
   * - closure pass 5, flow e7ccf9c (fresh clone)
     - GDS with ECO, sign-off: SIGNOFF PASS
     - +0.098
     - 0
     - +0.195 / +0.069
     - 0
     - 0 markers
     - 977,682
     - Stepping A closure
   * - stepping B ECO on pass 5, flow a5f49ec
     - GDS, sign-off: SIGNOFF OPEN (electrical)
     - +0.114
     - 0
     - +0.181 / +0.050 (60 ps)
     - n/a
     - 0 markers
     - 979,458
     - Stepping B: hold and transition ECO
   * - stepping B ECO with routed-wire split, pass 5 clone, eco 66bdea6
     - GDS, sign-off ``--only timing,frozen,goals``; extra DRC rules
     - +0.122
     - 0
     - +0.181 / +0.049 (60 ps)
     - n/a
     - 0 markers
     - 979,821
     - Stepping B: hold and transition ECO
   * - release run, fresh clone of 66bdea6, stepping A
     - GDS, sign-off: SIGNOFF PASS; ``--release``: SIGNOFF PASS
     - +0.098
     - 0
     - +0.195 / +0.069
     - 0
     - 0 markers
     - 977,682
     - Stepping B: hold and transition ECO
   * - release run, fresh clone of 66bdea6, stepping B
     - GDS, sign-off: SIGNOFF PASS; ``--release``: SIGNOFF PASS
     - +0.122
     - 0
     - +0.181 / +0.049 (60 ps)
     - n/a
     - 0 markers
     - 979,821
     - Stepping B: hold and transition ECO
   * - sign-off of the release databases with the full-load window, commit 488ff65, stepping A
     - sign-off: SIGNOFF PASS (power 71.586 mW at full load, IR drop 0.101%)
     - +0.098
     - 0
     - +0.195 / +0.069
     - n/a
     - 0 markers
     - unchanged
     - Stepping C: power recovery
   * - same, stepping B
     - sign-off: SIGNOFF PASS (power 71.581 mW at full load, IR drop 0.101%)
     - +0.122
     - 0
     - +0.181 / +0.049 (60 ps)
     - n/a
     - 0 markers
     - unchanged
     - Stepping C: power recovery
   * - stepping C trials 1 to 7, from A's placement
     - global route (trials 2, 6 and 7 routed in detail)
     - -0.03 to -0.12 at global route
     - up to -0.55
     - positive at slow
     - 0
     - not run
     - not recorded
     - Stepping C: power recovery
   * - stepping C first layout (trial 6, base_c), commit 92447ec
     - GDS before stepping B's ECO; tree check on nominal parasitics: insertion 2.826, spread 0.336, u_bank_1_1 advance 0.313 (over)
     - see record
     - see record
     - see record
     - 0
     - not run
     - 940,171 standard cells
     - Stepping C: power recovery
   * - release 1.1: make signoff in a fresh clone of 40513bf (A, B, C)
     - SIGNOFF PASS dmt_tx (29), dmt_tx-b (30), dmt_tx-c (30); A's and B's DEFs equal release 1.0's; C's tree at slow 2.911, 0.357, advance 0.172 (commit 7d9b263)
     - C +0.151
     - 0.00
     - C +0.037 (60 ps, fast)
     - 0
     - 0 markers; extra rules 0 markers on C
     - C 942,750 standard cells
     - Stepping C: power recovery
   * - release 1.1.1: judging half of make signoff at 0ba6bde on the release 1.1 databases
     - SIGNOFF PASS dmt_tx (29), dmt_tx-b (30), dmt_tx-c (30); every own check passes, tree at three corners
     - as release 1.1
     - as release 1.1
     - as release 1.1
     - 0
     - 0 markers
     - as release 1.1
     - Releases and runs of record
   * - stepping D trial 1 (tone 1 under lane 2), working tree before f8e1ffc
     - placement; stopped in global route after the tree
     - +0.507
     - 0.00
     - not judged
     - 3,411 (band L east of the spine)
     - not run
     - 836,137 placed
     - Stepping D: area derivative
   * - stepping D trial 2 (spine after lane 2), working tree before f8e1ffc
     - placement
     - +0.370
     - 0.00
     - not judged
     - 9,195 (band U around the gate)
     - not run
     - 842,742 placed
     - Stepping D: area derivative
   * - stepping D trial 3 (buffer 2 in row 3, tables on the south edge), base_d, commit afcc8a8
     - global route after the tree, then detailed routing
     - +0.598 placed; -0.217 at global route
     - 0.00 placed; -0.70 at global route
     - -0.105 at fast, global route
     - 0 placed; 0 after the tree with 50 rounds
     - not yet
     - 837,023 placed
     - Stepping D: area derivative
   * - stepping D, power recovery on trial 3's global route (trial_d_rp), working tree before bbdddb5
     - global route, no new route
     - -0.217
     - -20.46
     - -0.105 at fast
     - as trial 3
     - not run
     - area -0.3%
     - Stepping D: area derivative
   * - stepping D, split tree, recovery, Metal2 at 35% (base_d), bbdddb5
     - global route, stopped (GRT-0116)
     - not read
     - not read
     - not read
     - 40 after 50 rounds
     - not run
     - not read
     - Stepping D: area derivative
   * - stepping D, split tree, recovery, Metal2 at half (trial_d_a2), working tree before 633a131
     - global route
     - -0.466
     - -2.66
     - +0.075 at fast
     - 0
     - not run
     - not read
     - Stepping D: area derivative
   * - stepping D, as trial_d_a2 with small leaves (trial_d_a3), working tree before d4f5cc1
     - global route
     - -0.374
     - -2.59
     - +0.084 at fast
     - 0
     - not run
     - not read
     - Stepping D: area derivative
   * - stepping D, release 1.2 run, fresh clone of d4f5cc1
     - sign-off (SIGNOFF OPEN, power goal listed)
     - +0.260 (shift +1.006)
     - 0.00
     - +0.032 at fast with 60 ps
     - 0 at global route
     - clean
     - 946,137
     - Stepping D: area derivative
   * - stepping A, release 1.3 run, fresh clone of 3319c9e
     - sign-off (SIGNOFF PASS)
     - +0.575 (shift +1.997)
     - 0.00
     - +0.062 at fast
     - not read
     - clean
     - 980,672
     - Releases and runs of record
   * - stepping B, release 1.3 run
     - sign-off (SIGNOFF PASS)
     - +0.579 (shift +2.009)
     - 0.00
     - +0.042 at fast with 60 ps
     - not read
     - clean
     - 982,695
     - Releases and runs of record
   * - stepping C, release 1.3 run
     - sign-off (SIGNOFF FAIL, clock slew 213 ps at typical)
     - +0.644 (ECO extraction)
     - 0.00
     - +0.056 at fast with 60 ps
     - not read
     - clean
     - 947,028
     - Releases and runs of record
   * - stepping C, ECO again at 40f139e (leaf move), same build
     - sign-off (SIGNOFF PASS)
     - +0.644 (shift +1.897)
     - 0.00
     - +0.056 at fast with 60 ps
     - not read
     - clean
     - 947,066
     - Releases and runs of record
   * - stepping D, release 1.3 run
     - post-route ECO, stopped (GRT-0703)
     - -1.888 at global route, -1.475 on the routes
     - -21.8, -91.5
     - -0.009 at fast on the routes
     - 0 at global route
     - not run
     - not read
     - Releases and runs of record
   * - stepping D, attempt 1: own repair script, release 1.3 tree, working tree before 55581f9
     - global route, stopped (GRT-0116 in the repair's route)
     - -1.888 at global route after repair
     - -21.8
     - +0.100 after hold repair (estimate, both corners)
     - 1 after 50 rounds
     - not run
     - not read
     - Stepping D: area derivative
   * - stepping D, attempt 2: and resistance-aware routes, working tree before 55581f9
     - global route
     - -1.001 at global route
     - -32.04
     - +0.066 at fast (estimate)
     - 0
     - not run
     - not read
     - Stepping D: area derivative
   * - stepping D, attempt 3: placement target 0.55, three threads, working tree before 55581f9
     - global route, stopped (GRT-0116 in the first route)
     - +0.37 after placement repair
     - not read
     - not read
     - 57 after 50 rounds
     - not run
     - not read
     - Stepping D: area derivative
   * - stepping D, attempt 4: target 0.50 and resistance-aware routes, working tree before 55581f9
     - global route, stopped (GRT-0116 in the repair's route)
     - -0.048 at global route after setup repair
     - -0.1
     - +0.100 after hold repair (estimate, both corners)
     - 25 in 20 cells after 50 rounds
     - not run
     - not read
     - Stepping D: area derivative
   * - stepping A, release 1.4 run, fresh clone of 55581f9, run again at 2be8d54
     - sign-off (SIGNOFF PASS)
     - +0.575 (shift +1.997)
     - 0.00
     - +0.062 at fast
     - not read
     - clean
     - 980,672
     - Releases and runs of record
   * - stepping B, release 1.4 run
     - sign-off (SIGNOFF PASS)
     - +0.579 (shift +2.009)
     - 0.00
     - +0.042 at fast with 60 ps
     - not read
     - clean
     - not read
     - Releases and runs of record
   * - stepping C, release 1.4 run
     - sign-off (SIGNOFF PASS)
     - +0.644 (shift +1.897)
     - 0.00
     - +0.056 at fast with 60 ps
     - not read
     - clean
     - 947,028
     - Releases and runs of record
   * - stepping D, release 1.4 run
     - global route, stopped (EST-0005 after antenna repair)
     - -0.048 at global route after setup repair
     - -0.1
     - +0.100 after hold repair (estimate, both corners)
     - 25 in 20 cells after 50 rounds, allowed
     - not run
     - not read
     - Releases and runs of record
   * - stepping D, make stepping-d at 821c4d2 in the release clone
     - detailed route started, no result recorded
     - -2.417 at global route
     - -40.64
     - +0.014 at fast at global route
     - 28 cells after the second route, allowed
     - not run
     - not read
     - Stepping D: area derivative
   * - stepping D, repaired nets routed again only (b0f14b4), on attempt 4's first route, working build
     - detailed route, stopped in pass 10
     - -0.059 at global route
     - -0.12
     - +0.100 at fast at global route
     - not counted (incremental route, congestion allowed)
     - 507 after 10 passes
     - not read
     - Stepping D: area derivative
   * - stepping A, release 1.5 run, fresh clone of 99f0ee3
     - sign-off (SIGNOFF PASS)
     - +0.575 (shift +1.997)
     - 0.00
     - +0.062 at fast
     - not read
     - clean
     - 980,672
     - Releases and runs of record
   * - stepping B, release 1.5 run
     - sign-off (SIGNOFF PASS)
     - +0.579 (shift +2.009)
     - 0.00
     - +0.042 at fast with 60 ps
     - not read
     - clean
     - not read
     - Releases and runs of record
   * - stepping C, release 1.5 run
     - sign-off (SIGNOFF PASS)
     - +0.644 (shift +1.897)
     - 0.00
     - +0.056 at fast with 60 ps
     - not read
     - clean
     - 947,028
     - Releases and runs of record
   * - stepping D, release 1.5 run, keep-outs of 60 um at the spine's mouth (attempt 1)
     - sign-off (SIGNOFF FAIL: routing, LVS, one transition; power goal open)
     - -0.190 at global route
     - -0.30
     - +0.066 at fast at global route
     - 0 (first route); not counted after the repair (congestion allowed)
     - 18 after 20 passes, before antenna repair; 48 after B's ECO; sign-off: 4 supply shorts, 10 Metal4 shorts
     - 946,026
     - Stepping D: area derivative
   * - stepping D, keep-outs of 100 um (attempt 2), working build, four threads
     - detailed route without antenna repair, pass 10
     - -0.132 at global route
     - -0.35
     - +0.092 at slow at global route
     - 0 (first route)
     - 245 after 11 passes
     - not read
     - Stepping D: area derivative
   * - stepping D, tracks withheld at the spine's mouth (attempt 3), working build, four threads
     - global route, stopped at round 25
     - not timed
     - not timed
     - not timed
     - 10,275 cells at round 25
     - not run
     - not read
     - Stepping D: area derivative

The overflow column is the global route of the placed design, run as an
estimate, except for the clock tree runs, whose global route is a stage of
its own. Their slack is taken on propagated clocks, on placement estimates
after the tree in run 1 and on global-route parasitics from run 2 on. The
routing passes give sign-off's own slack, on its extraction, at slow and
(for hold) slow and fast, and its DRC.
