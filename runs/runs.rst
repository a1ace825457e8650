Runs
====

Every run that decided something, in order. Figures are at the slow corner in
``func`` with the stage's own parasitic estimate (placement parasitics before
the tree, ideal clocks before the tree), in ps. Areas are cells and macros.
From run 5 on the rows are routed layouts, but for trials that stop at global
route: WNS and hold are the whole sign-off's worst over every mode and corner
where a sign-off ran, else the route report on extracted parasitics, or for a
trial the global route's after its repairs; overflow is global routing's count of
gcell edges over their adjusted capacity (all with free tracks, so detailed
routing resolved them); DRC is the router's markers, or the sign-off deck's
count where it ran. The records give the paths and the fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - First synthesis and floorplan
     - placement, no grid, no repair
     - -3942.6
     - -171,880
     - -4.7
     - not run
     - not run
     - 87,223
   * - 2a
     - Placement of the always-on paths
     - placement, no repair
     - -1350.6
     - -28,347
     - -4.2
     - not run
     - not run
     - 87,365
   * - 2b
     - Placement of the always-on paths
     - placement, setup repair
     - -200.8
     - -702
     - n/a
     - not run
     - not run
     - 87,330
   * - 2c
     - Placement of the always-on paths
     - placement with grid and east region
     - -28.1
     - -96
     - +11.5
     - not run
     - not run
     - 87,338
   * - 3a
     - Placement closure of the final RTL
     - placement, pins not seen at first
     - -94.0
     - -23,000
     - -3.0
     - not run
     - not run
     - 
   * - 3b
     - Placement closure of the final RTL
     - placement, pins seen
     - -71.9
     - -7,280
     - -5.1
     - not run
     - not run
     - 
   * - 3c
     - Placement closure of the final RTL
     - placement, buffer and packer held
     - -947.0
     - -52,828
     - -3.2
     - not run
     - not run
     - 
   * - 3d
     - Placement closure of the final RTL
     - placement, input buffer held
     - +9.6
     - 0
     - -4.3
     - not run
     - not run
     - 87,555
   * - 3e
     - Placement closure of the final RTL
     - placement, scan_in budget in func
     - -25.4
     - -135
     - -3.9
     - not run
     - not run
     - 87,555
   * - 4a
     - Clock-tree trials
     - clock tree, macros on the tree
     - -259.7
     - -6,995
     - +14.9
     - not run
     - not run
     - 
   * - 4b
     - Clock-tree trials
     - clock tree, macros hung early, far buffers
     - -467.6
     - -7,497
     - +2.0
     - not run
     - not run
     - 
   * - 3f
     - Placement closure of the final RTL
     - placement, ``make ci`` at commit a3702ac
     - -15.5
     - -46
     - -3.9
     - not run
     - not run
     - 87,533
   * - 5
     - First full sign-off run
     - routed (cec520d), whole sign-off: FAIL, 20 pass, 8 fail
     - -3.4
     - 
     - -5.2
     - not recorded
     - 0 router, 46 deck (M9 width)
     - 
   * - 6
     - Second sign-off run and the ECO stage
     - routed (4688e47), sign-off stopped after 1,250 s
     - met
     - 
     - -9.5
     - not recorded
     - 0 router
     - 
   * - 7
     - Second sign-off run and the ECO stage
     - ECO on the routed database (3c74a02); tree +9.3, global route +0.5
     - +7.5
     - 0
     - +13.4
     - 587 edges
     - 0 router
     - 87,511
   * - 8
     - Third full sign-off run
     - whole sign-off on run 7's layout: FAIL, 21 pass, 7 fail
     - +21.5
     - 0
     - -35.0 (removal, ``shift``)
     - 587 edges
     - 0 deck
     - 
   * - 9
     - Fourth full sign-off run and the last layout
     - whole sign-off on the layout of 9fb92a5: FAIL, 25 pass, 3 fail
     - +11.4
     - 0
     - +12.4
     - 1,819 edges
     - 0 deck
     - 87,557
   * - 9a
     - Fourth full sign-off run and the last layout
     - ECO (63d3b3a flow, 7db279e); crossings and structure only: crossings FAIL
     - +29.4
     - 0
     - +20.9
     - 1,634 edges
     - 0 router
     - 87,567
   * - 10
     - Fourth full sign-off run and the last layout
     - ``make ci`` at 1f31d93; partial sign-off
     - +17.5
     - 0
     - +11.5
     - 2,063 edges
     - 0 router
     - 87,557
   * - 10a
     - Fourth full sign-off run and the last layout
     - ECO, trial of the repeaters (not committed as such)
     - -2.6
     - -2.6
     - +20.1
     - not recorded
     - 0 router
     - 
   * - 11
     - Fifth full sign-off run
     - layout of run 10, IR only, bump pad feed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 12
     - Fifth full sign-off run
     - ECO, band straps and free test ports (not committed as such)
     - +23.2
     - 0
     - +14.9
     - 771 edges
     - 0 router
     - not recorded
   * - 13
     - Fifth full sign-off run
     - ECO (42662a0 less the last slew repair); partial sign-off
     - +31.7
     - 0
     - +14.4
     - 882 edges
     - 0 router
     - not recorded
   * - 14
     - Fifth full sign-off run
     - ECO (42662a0); whole sign-off
     - +31.7
     - 0
     - +14.4
     - 882 edges
     - 0 deck
     - 87,754
   * - 15
     - Fifth full sign-off run
     - layout of run 14; whole sign-off, ended by a shutdown without a verdict
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 16
     - Fifth full sign-off run
     - ``make signoff`` on a fresh checkout of 92c227b; whole sign-off
     - +31.7
     - 0
     - +14.4
     - 882 edges
     - 0 deck
     - 87,754
   * - 17
     - Fifth full sign-off run
     - layout of run 16; whole sign-off, SIGNOFF PASS
     - +31.7
     - 0
     - +14.4
     - 882 edges
     - 0 deck
     - 87,754
   * - 18
     - Fifth full sign-off run
     - layout of run 16, bench of 55a00e7; whole sign-off, SIGNOFF PASS
     - +31.7
     - 0
     - +14.4
     - 882 edges
     - 0 deck
     - 87,754
   * - 19
     - Hand-off closure
     - layout of run 16 in the new ``capture`` mode; sign-off slack, electrical, crossings
     - +31.7
     - 0
     - +14.4
     - 882 edges
     - not run
     - 87,754
   * - 20
     - Hand-off closure
     - metric macros on an early clock branch, routed; sign-off slack and electrical
     - +13.0
     - 0
     - +12.3
     - not recorded
     - 0 router
     - not recorded
   * - 21
     - Hand-off closure
     - 30 um metric channels, old netlist; global route
     - not kept
     - not kept
     - not kept
     - 245 edges
     - not run
     - not recorded
   * - 22
     - Hand-off closure
     - 30 um metric channels, pins by interface, old netlist; global route
     - +9.5
     - 0
     - +6.1
     - 196 edges
     - not run
     - not recorded
   * - 23
     - Hand-off closure
     - as run 22 with density 0.70; route report
     - +31.2
     - 0
     - +12.5
     - 141 edges
     - 0 router
     - not recorded
   * - 24
     - Hand-off closure
     - as run 23 with soft blockages at the metric channel mouths; global route
     - +1.7
     - 0
     - +3.9
     - 268 edges
     - not run
     - not recorded
   * - 25
     - Hand-off closure
     - as run 23 with the netlist of H2 and H3; route report
     - -88.6
     - not recorded
     - not recorded
     - 1,558 edges
     - not run
     - not recorded
   * - 26
     - Hand-off closure
     - 30 um metric channels, pins spread, new netlist, density 0.70; global route
     - -255.7
     - not recorded
     - +1.4
     - 2,221 edges
     - not run
     - not recorded
   * - 27
     - Hand-off closure
     - 18 um channels, pins spread, new netlist; route report
     - +13.4
     - 0
     - +13.9
     - 480 edges
     - 0 router
     - not recorded
   * - 28
     - Hand-off closure
     - 18 um channels, pins by interface, new netlist; route report
     - +6.4
     - 0
     - +14.7
     - 677 edges
     - 0 router
     - not recorded
   * - 29
     - Hand-off closure
     - layout of run 28; whole sign-off, failed ``gatesim`` (bench monitor at time 0) and ``record``
     - +9.6
     - 0
     - +13.2
     - 677 edges
     - 0 deck
     - 87,687
   * - 30
     - Hand-off closure
     - layout of run 28 with the bench fixed; sign-off ``gatesim`` and the figures
     - +9.6
     - 0
     - +13.2
     - 677 edges
     - not run
     - 87,687
   * - 31
     - Hand-off closure
     - the flow of release 1.0 (new grid); sign-off figures, ``ir`` with both feeds, ``--record``
     - +9.7
     - 0
     - +13.1
     - 677 edges
     - 0 router
     - 87,686
   * - 31a
     - Release 1.0
     - ``make signoff`` on a clean checkout of 31ef692; SIGNOFF PASS, then ``make views-check`` failed on the explained-port list
     - +9.7
     - 0
     - +13.1
     - 677 edges
     - 0 deck
     - 87,686
   * - 32
     - Release 1.0
     - ``make signoff`` and ``make views-check`` on a clean checkout of the release commit; SIGNOFF PASS
     - +9.7
     - 0
     - +13.1
     - 677 edges
     - 0 deck
     - 87,686
   * - 33
     - After release 1.0: routing margin and checks
     - release flow from the release floorplan, to global route
     - -3.5
     - -3
     - +8.5
     - 677 edges
     - not run
     - not recorded
   * - 34
     - After release 1.0: routing margin and checks
     - placement given the router's layer adjustment; global route
     - -23.5
     - -277
     - +3.8
     - 588 edges
     - not run
     - not recorded
   * - 35
     - After release 1.0: routing margin and checks
     - cap of 0.70 on the placement's swelling density; global route
     - -9.3
     - -59
     - -2.9
     - 648 edges
     - not run
     - not recorded
   * - 36
     - After release 1.0: routing margin and checks
     - runs 34 and 35 together; global route
     - -28.8
     - -250
     - +5.8
     - 531 edges
     - not run
     - not recorded
   * - 37
     - After release 1.0: routing margin and checks
     - as run 36 with 50% blockages at the metric channel mouths; global route
     - -53.2
     - -719
     - +12.6
     - 720 edges
     - not run
     - not recorded
   * - 38
     - After release 1.0: routing margin and checks
     - as run 37 at 30%; global route
     - -169.4
     - -68,476
     - -5.7
     - 15,084 edges
     - not run
     - not recorded
   * - 39
     - After release 1.0: routing margin and checks
     - as run 36 at density 0.50; global route
     - -228.8
     - -54,583
     - +5.0
     - 7,237 edges
     - not run
     - not recorded
   * - 40
     - After release 1.0: routing margin and checks
     - density 0.70; global route
     - -121.2
     - -1,170
     - +2.4
     - 508 edges
     - not run
     - not recorded
   * - 41
     - After release 1.0: routing margin and checks
     - runs 34 and 40 together; global route
     - -26.1
     - -181
     - +7.6
     - 397 edges
     - not run
     - not recorded
   * - 42
     - After release 1.0: routing margin and checks
     - as run 41 at density 0.80; global route
     - -24.2
     - -132
     - +6.7
     - 350 edges
     - not run
     - not recorded
   * - 43
     - After release 1.0: routing margin and checks
     - hold delay cells free for hold repair; global route
     - -10.5
     - -15
     - +9.4
     - 575 edges
     - not run
     - not recorded
   * - 44
     - After release 1.0: routing margin and checks
     - runs 42 and 43 together; global route
     - -12.7
     - -18
     - +11.6
     - 386 edges
     - not run
     - not recorded
   * - 45
     - After release 1.0: routing margin and checks
     - a decision column between the metric pairs; global route
     - -345.2
     - -63,228
     - -65.6
     - 11,936 edges
     - not run
     - not recorded
   * - 46
     - After release 1.0: routing margin and checks
     - ``make signoff`` and ``make views-check`` on a clean checkout of f1a2bb4, the release's layout; SIGNOFF PASS
     - +9.7
     - 0
     - +13.1
     - 677 edges
     - 0 deck
     - 87,686
   * - 47
     - After release 1.0: routing margin and checks
     - each ACS slice's registers held in its pair's channel; global route
     - -282.8
     - -31,232
     - -42.3
     - 14,969 edges
     - not run
     - not recorded
   * - 48
     - Release 1.1: ECO 1, two's complement symbols
     - ECO 1 trials on release 1.0's routed database, routed; equivalence with the patched RTL failed twice (head hold path, then a reused gate), then passed
     - +6.5
     - not recorded
     - +14.7
     - not run
     - 0 router
     - not recorded
   * - 49
     - Release 1.1: ECO 1, two's complement symbols
     - whole sign-off of ECO 1 (on an earlier commit, not in the history); FAIL in frozen (no exceptions listed), goals (72 nets routed again against 70) and record (no row)
     - +9.7
     - 0
     - +13.1
     - not run
     - 0 deck
     - 87,688
   * - 50
     - Release 1.1: ECO 1, two's complement symbols
     - whole sign-off of ECO 1 with ``--record`` (on an earlier commit, not in the history); FAIL in drc and lvs only, on a GDS older than the layout; ``--only lvs`` passed on the rebuilt GDS
     - +9.7
     - 0
     - +13.1
     - not run
     - not judged
     - 87,688
   * - 51
     - Release 1.1: ECO 1, two's complement symbols
     - ``make signoff`` on a clean checkout of an earlier release commit of ECO 1, not in the history, whose work's last state is in 2262e7f to d8fe464; release 1.0 and ECO 1 to GDS; SIGNOFF PASS for both configurations, then both views checks passed
     - +9.7
     - 0
     - +13.1
     - 677 edges (release 1.0's global route)
     - 0 deck
     - 87,688
   * - 52
     - Release 1.1: ECO 1, two's complement symbols
     - ``make signoff`` on a clean checkout of dc43e15, release 1.0 and ECO 1 to GDS; SIGNOFF PASS for both configurations (31 checks for ECO 1, ``faults`` with its four entries among them), then both views checks passed
     - +9.7
     - 0
     - +13.1
     - 677 edges (release 1.0's global route)
     - 0 deck
     - 87,688
   * - 53
     - Release 2.0 trials
     - first netlist built against 666.6 ps, to the ECO stage, on a copy of the working tree after 74ad9b4
     - -156.4
     - not read
     - +6.7
     - not counted
     - 0 router
     - not read
   * - 54
     - Release 2.0 trials
     - as 53, the output packer held at the east end of the channel (copy after e6292b2)
     - -61.8
     - -1,294
     - +11.1
     - not counted
     - 0 router
     - not read
   * - 55
     - Release 2.0 trials
     - as 54, the east clamp bank at the channel height, pins from release 1.1
     - -54.7
     - -2,044
     - +13.0
     - not counted
     - 0 router
     - not read
   * - 56
     - Release 2.0 trials
     - as 55, the repairs' price of speed at 20
     - -14.6
     - -179
     - +12.5
     - not counted
     - 0 router
     - not read
   * - 57
     - Release 2.0 trials
     - as 56, the decision read in six cycles (copy of aaff02d and the settings)
     - -32.7
     - -53
     - +13.7
     - not counted
     - 0 router
     - not read
   * - 58
     - Release 2.0 trials
     - as 57, halt_req and halted held by the west clamps
     - -90.3
     - -6,891
     - +9.5
     - not counted
     - 0 router
     - not read
   * - 59
     - Release 2.0 trials
     - as 58, the metric-pipeline re-timing; run 60 the same without the holds
     - -45.7
     - -1,252
     - +12.4
     - not counted
     - 0 router
     - not read
   * - 60
     - Release 2.0 trials
     - as 57, the metric-pipeline re-timing
     - -45.7
     - -2,113
     - +10.4
     - not counted
     - 0 router
     - not read
   * - 61
     - Release 2.0 trials
     - as 57, the stream inputs taken last, halt_req held
     - -44.3
     - -635
     - +12.0
     - not counted
     - 0 router
     - not read
   * - 62
     - Release 2.0 trials
     - as 61, test_mode on the core clock gate's test enable (the state of 39cea69)
     - -18.2
     - -170
     - +14.3
     - 868 entries in the congestion report
     - 0 router
     - not read
   * - 63
     - Release 2.0 trials
     - make signoff on a clean checkout of b232aec (new grid), continued on 8c6265c; stopped at equivalence, which failed in the capture mode
     - +5.9
     - 0
     - +13.9
     - 731 entries in the congestion report
     - 0 router
     - not read
   * - 64
     - Release 2.0 trials
     - as 63 with test_mode back on the gate's enable and the gate held by the clk pin; ECO setup margin 5, then 15
     - -5.1, -2.3
     - -10, -2
     - +14.1
     - not counted
     - 0 router
     - not read
   * - 65
     - Release 2.0 trials
     - make signoff on a clean checkout of 9d9f890, continued on 7a0ea44 after the stream-order check failed and on 081ee87 after the sign-off; SIGNOFF OPEN (clocks pending) in its last sign-off, whose first ended FAIL on a stale pending row and on clocks
     - +2.6
     - 0
     - +11.5
     - 626 gcells (665 tracks)
     - 0 deck
     - 88,422
   * - 66
     - Release 2.0 trials
     - clock tree stage on: port registers' clocks balanced on the clock tree's placement parasitics (3 buffers), SLVT recovery ahead of the ECO's repairs; the always-on port registers 40 ps early again once routed
     - -5.8
     - -12
     - +10.2
     - not counted
     - 0 router
     - 88,701
   * - 67
     - Release 2.0 trials
     - ECO stage on run 65's routed database: port registers more than 12 ps early balanced on the routed extraction, one chain a leaf (20 buffers); sym_ready -31 behind the hold buffers of halt_req's path
     - -27.3
     - -62
     - +7.3
     - as 65
     - 0 router
     - not read
   * - 68
     - Release 2.0 trials
     - as 67 at 15 ps, with the hold buffers after the delayed registers taken out; the output packer's leaves delayed too, dec_data short
     - -3.9
     - -29
     - +7.3
     - as 65
     - 0 router
     - not read
   * - 69
     - Release 2.0 trials
     - as 68 at 28 ps (7 registers, 7 buffers); sign-off clocks, slack, electrical: setup +16.2, hold -1.9 in off at FF into the west spare flop's scan input, port skew 49.9 ps in off at SS on that flop (route report -1.2)
     - +16.2
     - 0
     - -1.9
     - as 65
     - 0 router
     - 88,798
   * - 70
     - Release 2.0 trials
     - the whole always-on branch delayed to the mean by two buffers: the east handshake register's clamped dec_data outputs short
     - -27.1
     - -214
     - +7.2
     - as 65
     - 0 router
     - 88,755
   * - 71
     - Release 2.0 trials
     - fewest stages to within 28 ps, the scan input of a delayed register that captures from a scan input port delayed alike; the recovery also swapped 685 clock-tree buffers, which moved the mean arrival by 11 ps: not judged
     - -4.0
     - -30
     - +7.2
     - as 65
     - 0 router
     - not read
   * - 72
     - Release 2.0 trials
     - as 71 with the clock tree kept out of the recovery; sign-off clocks, slack and electrical pass; routed SLVT share 5.6% (route report -8.4 on dec_data)
     - +11.2
     - 0
     - +9.5
     - as 65
     - 0 router
     - 88,798
   * - 73
     - Release 2.0 trials
     - make signoff on a clean checkout of 26edd4d: SIGNOFF PASS (30 checks), every project check passed; make views-check then failed at SS on paddr[2] to paddr[11] (5.8 to 5.9 ps), since traced and listed
     - +11.2
     - 0
     - +9.5
     - 626 gcells (665 tracks)
     - 0 deck
     - 88,798
   * - 74
     - Release 2.0 trials
     - make signoff on a clean checkout of 4798e9f, the release run: SIGNOFF PASS, every project check passed, then make views-check passed
     - +11.2
     - 0
     - +9.5
     - 626 gcells (665 tracks)
     - 0 deck
     - 88,798
   * - 75
     - Release 2.1: inverted code outputs, in metal only
     - ECO trial A on release 2.0's rebuilt routed database: XORs beside the row-term nets' drivers, the changed nets routed by the incremental router, which also moved 52 other nets, clock nets among them; not timed
     - not timed
     - not timed
     - not timed
     - not run
     - 0 router
     - 88,798
   * - 76
     - Release 2.1: inverted code outputs, in metal only
     - trial B: as A, with every other net held as special wiring; a spare AO21 drove the 94 um wire to the row-term register (17 slew misses)
     - -208.6
     - not read
     - +8.3
     - not run
     - 0 router
     - 88,798
   * - 77
     - Release 2.1: inverted code outputs, in metal only
     - trial C: XORs beside the registers, one lane a cluster, relay buffers on the bits
     - -38.9
     - not read
     - +8.2
     - not run
     - 0 router
     - 88,798
   * - 78
     - Release 2.1: inverted code outputs, in metal only
     - trial D: two lanes a cluster beside the registers
     - -55.4
     - not read
     - +8.2
     - not run
     - 0 router
     - 88,798
   * - 79
     - Release 2.1: inverted code outputs, in metal only
     - trial E: XORs at the parity trees' inputs of most slack, in one cluster 27 um from the trees; the bits' paths from their pclk flops through the rest of the trees short
     - -60.3
     - not read
     - +8.0
     - not run
     - 0 router
     - 88,798
   * - 80
     - Release 2.1: inverted code outputs, in metal only
     - trials F to I: buffered bit wires, lane 2 one level later, the west clusters ordered by slack and by the time left to the bits' paths
     - -16.2 to -34.5
     - not read
     - +8.2
     - not run
     - 0 router
     - 88,798
   * - 81
     - Release 2.1: inverted code outputs, in metal only
     - trial J: one-level XORs on repair inverters' input and output nets; the tree's full adders' weak outputs reached the cluster
     - -118.1
     - not read
     - +8.2
     - not run
     - 0 router
     - 88,798
   * - 82
     - Release 2.1: inverted code outputs, in metal only
     - trial K, taken: tree inputs, the XOR forms of least delay on the lanes of least slack; route report -19.1 on the bits' paths, sign-off slack and electrical pass (setup +11.2, the ECO's paths +23.2)
     - +11.2
     - 0
     - +9.4
     - not run
     - 0 router
     - 88,798
   * - 83
     - Release 2.1: inverted code outputs, in metal only
     - make signoff on a clean checkout of 1805587, the release run: SIGNOFF PASS for bugloss_vd (release 2.0's layout, run 74's figures) and bugloss_vd_eco2 (30 checks each), every project check passed, then make views-check and make eco2-views-check
     - +11.2
     - 0
     - +9.4
     - 626 gcells (665 tracks)
     - 0 deck
     - 88,798
   * - 84
     - Release 2.2: restart in DOWN and unit assertions
     - every stage on release 2.2's patched sources, from synthesis: ACS sums -92.8 and the output packer -88 on a new placement draw; not taken
     - -92.8
     - not read
     - +9.9
     - not run
     - 0 router
     - not read
   * - 85
     - Release 2.2: restart in DOWN and unit assertions
     - ECO trial A on release 2.1's routed database: the resynthesized cones of twelve registers; one shared net for both handshake registers and core_on, its gate legalized in the east strip
     - -1584.5
     - not read
     - +10.2
     - not run
     - 0 router
     - not read
   * - 86
     - Release 2.2: restart in DOWN and unit assertions
     - ECO trial B: as A, the east handshake register's repeater chain kept; the copied cone seven gates deep
     - -137.1
     - not read
     - +10.2
     - not run
     - 0 router
     - not read
   * - 87
     - Release 2.2: restart in DOWN and unit assertions
     - ECO trial C: the handshake registers' old cone with its OPEN-to-ON term gated; copied cones loading a state inverter six times more
     - -40.9
     - not read
     - +10.2
     - not run
     - 0 router
     - not read
   * - 88
     - Release 2.2: restart in DOWN and unit assertions
     - ECO trial D, taken: copied cones reading registers through buffers of their own; route report -17.4 (dec_data), row_term[0] -9.7, east handshake +11.7; sign-off slack, electrical and clocks passed, frozen refused three nets named as their cells
     - +11.2
     - 0
     - +9.4
     - not run
     - 0 router
     - 88,802
   * - 89
     - Release 2.2: restart in DOWN and unit assertions
     - trial D with the nets renamed: sign-off frozen passed (7 items, 24 removed cells as exceptions)
     - not run
     - not run
     - not run
     - not run
     - 0 router
     - 88,802
   * - 90
     - Release 2.2: restart in DOWN and unit assertions
     - CI on a clean clone of de9506e: make ci passed in 24.3 minutes
     - -17.4 (route report)
     - not read
     - +10.2
     - not run
     - 0 router
     - 88,802
   * - 91
     - Release 2.2: restart in DOWN and unit assertions
     - make signoff on a clean checkout of de9506e: SIGNOFF FAIL for bugloss_vd_eco3, 28 checks passed; crossings (the CODE_INV crossings named the RTL registers, not the spare flops that hold them) and the nets_rerouted goal (123 against 99) failed; every project check passed
     - +11.2
     - 0
     - +9.4
     - not read
     - 0 deck
     - 88,802
   * - 92
     - Release 2.2: restart in DOWN and unit assertions
     - make signoff on a clean checkout of 615ebb6, the release run: SIGNOFF PASS for bugloss_vd_eco3 (30 checks, frozen, goals and the six faults among them), every project check passed, in 66.5 minutes; then make eco3-views-check passed
     - +11.2
     - 0
     - +9.4
     - not read
     - 0 deck
     - 88,802

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - Record
   * - 1.0
     - 8a94106
     - run 32: ``make signoff`` on a clean checkout, SIGNOFF PASS in 42.3
       minutes, then ``make views-check`` passed; the DRC passed on two more
       draws of 286 windows
     - Release 1.0
   * - 1.1
     - dc43e15
     - run 52: ``make signoff`` on a clean checkout, SIGNOFF PASS for
       ``bugloss_vd`` and ``bugloss_vd_eco1`` in 143.5 minutes, then ``make
       views-check`` and ``make eco1-views-check`` passed
     - Release 1.1: ECO 1, two's complement symbols
   * - 2.0 (1.5 GHz grade)
     - 4798e9f
     - run 74: ``make signoff`` on a clean checkout, SIGNOFF PASS, then
       ``make views-check`` passed; run 73 (26edd4d) had passed the sign-off
       on the same layout
     - Release 2.0 trials: the 1.5 GHz grade
   * - 2.1 (2.0 with ``CONFIG.CODE_INV`` in metal only)
     - 1805587
     - run 83: ``make signoff`` on a clean checkout, SIGNOFF PASS for
       ``bugloss_vd`` and ``bugloss_vd_eco2`` in 92.1 minutes, then ``make
       views-check`` and ``make eco2-views-check``
     - Release 2.1: inverted code outputs, in metal only
   * - 2.2 (2.1 with the restart and assertion mends)
     - 615ebb6
     - run 92: ``make signoff`` on a clean checkout, SIGNOFF PASS for
       ``bugloss_vd_eco3`` in 66.5 minutes, then ``make eco3-views-check``
       passed; run 91 (de9506e) had failed ``crossings`` and one goal on the
       configuration alone
     - Release 2.2: restart in DOWN and unit assertions
