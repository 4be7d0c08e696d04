Runs
====

All runs are at the slow corner (1.08 V, 125 C) with 5% OCV derates and 0.22 ns setup
uncertainty. Placement figures use ideal clocks and placement parasitics; routed runs
give the figures of the full ``signoff run`` (extracted parasitics, propagated clocks,
hold at the fast corner). Runs up to top-p4 used 4 threads, later ones 8, and top-r3 on 12; the routed partition (chan-r3) used 6 in detailed routing. Hold is not
judged before the clock tree. Area is standard-cell area without macros or fill. Runs named d
are trials in a build folder of their own, whose hold column is the flow's final report
at the slow corner; runs named a and r come from a clean checkout with 11 threads.
Release 1.0 is chan-r5 with top-r8 (release run r2), release 1.1 is chan-r8 with
top-r11 (release run r5), release 1.2 is chan-r9 with top-r12 and eco1-r1 (release run
r6), release 1.3 is chan-r11 with top-r13 (release run r8), release 1.4 is chan-r13
with top-r15 (release run r10); every other run belongs to no release. Runs named eco1 apply ECO 1 to the routed
top of release 1.1, and their cells column counts fill cells as the top's routed runs
do.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - change
     - stage reached
     - cells
     - area (um2)
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
   * - chan-p1
     - ofdr_chan
     - first netlist, 54% start utilization
     - global route
     - 28,463
     - 343,319
     - -5.846
     - -1,687.2
     - not run
     - 703
     - not run
   * - chan-p2
     - ofdr_chan
     - reset and scan-enable fanout buffered, interpolator band 0.4 of the logic
     - global route
     - 27,266
     - 345,000
     - -1.091
     - -51.7
     - not run
     - 2,158
     - not run
   * - chan-p3
     - ofdr_chan
     - bands sized from flop area (interpolator 1/3)
     - global route
     - 27,266
     - 344,838
     - -1.803
     - -148.9
     - not run
     - 1,216
     - not run
   * - top-p1
     - ofdr_top
     - arm 658 um at 60%
     - global route
     - 50,842
     - 794,096
     - -3.122
     - -859.5
     - not run
     - 224,999
     - not run
   * - top-p2
     - ofdr_top
     - trial: arm 851 um at 45%
     - global route
     - 50,699
     - 791,000
     - -3.55
     - -983
     - not run
     - 77,619
     - not run
   * - chan-p4
     - ofdr_chan
     - pipelined butterfly and window multiply; 4-row band under the capture buffer; its read registers' loads beside bank 0; Metal3 adjustment 0.3; no cell padding; scan bands of 8 rows; pins on the south edge
     - global route
     - 24,252 (synthesis 24,255)
     - 390,932
     - -0.046
     - -0.047
     - not run
     - 0
     - not run
   * - top-p3
     - ofdr_top
     - Jones two-stage multipliers; arm sized by area and by horizontal route demand (646 um); partition pins on the arm side; scan bands
     - global route
     - 50,062
     - 800,740
     - -1.078
     - -25.7
     - not run
     - 68
     - not run
   * - top-t4
     - ofdr_top
     - trial: top-p3's flow with the operand, square-root and CORDIC fixes, older partition abstract
     - placement
     - 50,270
     - 802,440
     - -0.517
     - -19.0
     - not run
     - not run
     - not run
   * - top-p4
     - ofdr_top
     - top-p3 with its SRAMs moved clear of the partitions' pin rows, on the RTL of top-t4, with the chan-p4 partition
     - global route
     - 50,341
     - 803,293
     - -1.132
     - -50.5
     - not run
     - 0
     - not run

   * - chan-r1
     - ofdr_chan
     - first clock tree, routing and GDS, on chan-p4; full sign-off run
     - GDS, sign-off
     - 28,431
     - 422,060
     - -0.520
     - -0.86
     - 0.006 (fast)
     - 0
     - 0
   * - chan-r2
     - ofdr_chan
     - port buffers, setup repair margin 0.15 ns, hold repair within setup; full sign-off run
     - GDS, sign-off
     - 28,537
     - 423,976
     - -0.141
     - -0.14
     - -0.044 (fast, 5 SRAM inputs)
     - 0
     - 0
   * - chan-r3
     - ofdr_chan
     - ECO on chan-r2's routed database: 2 cells resized, 27 hold buffers; SIGNOFF PASS
     - GDS, sign-off
     - 28,585
     - 424,537
     - 0.045
     - 0
     - 0.052 (fast)
     - 0
     - 0
   * - top-p5
     - ofdr_top
     - Jones, tracker and eigen fanout copies and split adders; partition resets registered apart; port buffers; chan-r2 abstract
     - global route
     - 50,497
     - 826,065
     - -0.231
     - -0.86
     - not run
     - 0
     - not run
   * - top-r1
     - ofdr_top
     - top-p5 with the chan-r3 abstract; clock plan with feed gates, balance and trunk padding; stopped in antenna repair at global route (scan_en and test_mode held unbuffered)
     - global route
     - 51,634
     - 900,360
     - -0.280 (tree, placement parasitics)
     - -0.30
     - 0.051 (fast, estimate)
     - 0
     - not run
   * - top-r2
     - ofdr_top
     - top-r1 with only the pin-to-port-buffer nets held; detailed route (14 threads) reached 0 violations, then antenna repair stopped on a held pin net
     - detailed route (not saved)
     - 53,105
     - 912,289
     - -0.319 (tree); -1.089 after antenna repair (estimate, unchecked)
     - -0.44
     - 0.045 (fast, estimate)
     - 0
     - 0 (router), 22 antenna nets
   * - top-r3
     - ofdr_top
     - top-r2 with the hold lifted around antenna repair and 392 diodes at the partitions' edges; ECO removes rebuffer chains, repair_design
     - sign-off run (FAIL: shorts of a row under u_chan0, capacitance, clock slew)
     - 103,036
     - 914,889
     - 0.157
     - 0.0
     - 0.049
     - 0
     - 0 (deck); 2 rail shorts (routing check)
   * - top-r4
     - ofdr_top
     - from the floorplan: rows trimmed under macros; ECO buffers drivers above 90% of their capacitance limit and splits far clock leaves
     - sign-off timing (4 SRAM outputs and one gate over their capacitance limit)
     - 102,992
     - 915,258
     - 0.005
     - 0.0
     - 0.027
     - 0
     - 0 (router)
   * - top-r5
     - ofdr_top
     - ECO again on top-r4's route: both readings of a pin name, 80% load share, drivers slower than 1.2 ns relieved
     - full sign-off run (FAIL: a cell rail of the row abutting u_chan0)
     - 103,037
     - 916,911
     - 0.177
     - 0.0
     - 0.027
     - 0
     - 0 (deck); 1 rail short (routing check)
   * - top-r6
     - ofdr_top
     - from the floorplan: the row abutting a macro is trimmed as well
     - full sign-off run: SIGNOFF OPEN, 29 passed, mutants open (pending)
     - 103,427
     - 915,717
     - 0.263
     - 0.0
     - 0.046
     - 0
     - 0
   * - chan-d1
     - ofdr_chan
     - platform Liberty in synthesis, a diode at each input's gates, abstract with pin antenna data (6 threads)
     - final report (setup 5 ps short after the ECO)
     - 57,942
     - 423,437
     - -0.005
     - -0.005
     - 0.051 (flow, slow)
     - 0
     - 0 (router)
   * - chan-d2
     - ofdr_chan
     - ECO to a 0.15 ns margin (stopped with RSZ-0074), then the top's ECO at both levels
     - final report
     - 57,938
     - 424,125
     - 0.177
     - 0.0
     - 0.051 (flow, slow)
     - 0
     - 0 (router)
   * - top-d1
     - ofdr_top
     - on chan-d1's abstract; trunk padded on routed parasitics in the ECO (8 threads)
     - final report (partition GDS stopped: duplicate MACRO)
     - 103,192
     - 917,186
     - 0.204
     - 0.0
     - 0.170 (flow, slow)
     - 0
     - 0 (router)
   * - chan-a1
     - ofdr_chan
     - first release attempt, clean checkout of caa573d (11 threads)
     - full sign-off run: FAIL, hold at the capture SRAM's address; no GDS yet for drc and lvs
     - 57,938
     - 424,125
     - 0.177
     - 0.0
     - -0.098
     - 0
     - not run
   * - chan-d3
     - ofdr_chan
     - second ECO round (hold only, new extraction) on chan-a1's database
     - sign-off timing only: pass
     - 57,939
     - 424,158
     - 0.177
     - 0.0
     - 0.051
     - 0
     - 0 (router)
   * - chan-r4
     - ofdr_chan
     - release run r1, clean checkout of 6666281: second hold round, partition GDS before its sign-off
     - full sign-off run: SIGNOFF PASS, 29 passed
     - 57,939
     - 424,160
     - 0.177
     - 0.0
     - 0.051
     - 0
     - 0
   * - top-r7
     - ofdr_top
     - release run r1: platform Liberty, pin antenna data, trunk padded on routed parasitics, two ECO rounds
     - full sign-off run: SIGNOFF FAIL, 29 passed; electrical: one SRAM mask pin slew 0.653 ns (limit 0.595)
     - 103,195
     - 916,640
     - 0.213
     - 0.0
     - 0.037
     - 0
     - 0
   * - top-d2
     - ofdr_top
     - second ECO round with the SRAM pin relief (``fix_macro_pin_slew``, commit a4783e7) on top-r7's first-round database
     - ECO and detailed route; own probe on a new extraction: no SRAM input above 0.536 ns, the mask pin at 0.08 ns (was 0.653)
     - +3
     - not measured
     - not run
     - not run
     - not run
     - 0
     - 0 (router)
   * - chan-a2
     - ofdr_chan
     - release attempt a2, clean checkout of 4da4e17 (SRAM pin relief in both ECO rounds; no partition pin needed it)
     - full sign-off run: SIGNOFF PASS, 29 passed
     - 57,939
     - 424,158
     - 0.177
     - 0.0
     - 0.051
     - 0
     - 0
   * - top-a2
     - ofdr_top
     - release attempt a2: four SRAM inputs buffered in the two ECO rounds
     - full sign-off run: SIGNOFF FAIL, 29 passed; electrical fails only on the stale pending row (every slew item passes, worst SRAM input 0.512 ns)
     - 103,195
     - 916,706
     - 0.205
     - 0.0
     - 0.037
     - 0
     - 0
   * - chan-r5
     - ofdr_chan
     - release run r2, clean checkout of afd4214 (pending list empty)
     - full sign-off run: SIGNOFF PASS, 29 passed; ``--release`` PASS, 30 passed
     - 57,939
     - 424,158
     - 0.177
     - 0.0
     - 0.051
     - 0
     - 0
   * - top-r8
     - ofdr_top
     - release run r2: the same figures as top-a2 (the flow repeats at 11 threads)
     - full sign-off run: SIGNOFF PASS, 30 passed; ``--release`` PASS, 31 passed
     - 103,195
     - 916,706
     - 0.205
     - 0.0
     - 0.037
     - 0
     - 0
   * - chan-r6
     - ofdr_chan
     - release attempt r3, clean checkout of d979a8b: a diode at every driven SRAM input (248)
     - full sign-off run: SIGNOFF PASS, 29 passed
     - 58,140
     - 425,656
     - 0.027
     - 0.0
     - 0.023
     - 0
     - 0
   * - top-r9
     - ofdr_top
     - release attempt r3: SRAM input diodes; trunk padding by the best chain of one or two cells after the leaf buffers
     - full sign-off run: SIGNOFF FAIL, 29 passed, electrical failed (two output registers' nets at 335 and 316 fF, limit 300)
     - 103,319
     - 917,660
     - 0.073
     - 0.0
     - 0.029
     - 0
     - 0
   * - chan-r7
     - ofdr_chan
     - release attempt r4, clean checkout of ac676ae: second ECO round relieves loads
     - full sign-off run: SIGNOFF PASS, 29 passed
     - 58,143
     - 425,762
     - 0.013
     - 0.0
     - 0.055
     - 0
     - 0
   * - top-r10
     - ofdr_top
     - release attempt r4: second ECO round relieves loads (repairs hold only)
     - full sign-off run: SIGNOFF FAIL, 29 passed, slack failed (one path at -0.010 ns)
     - 103,321
     - 917,918
     - -0.010
     - -0.010
     - 0.034
     - 0
     - 0
   * - chan-d4
     - ofdr_chan
     - trial of f749b86's partition flow from the floorplan (attempt r4's netlist, which is unchanged): the 248 SRAM input diodes in free sites at the floorplan, all within 6.2 um of their pins; the release run's partition repeats it to global route exactly
     - global route (after repair)
     - 28,847
     - 425,352
     - 0.016
     - 0.0
     - -0.028
     - 0
     - not run
   * - top-d3
     - ofdr_top
     - trial of f749b86's top flow from synthesis, with attempt r4's partition views: partition reset synchronizers kept apart and fixed beside the root, SRAM input diodes at the floorplan; placed WNS -0.282 ns; after repair a chain of 20 rebuffer cells on an eigen-unit path (left to the ECO's chain removal)
     - global route (after repair)
     - 53,449
     - 916,103
     - -0.281
     - -0.309
     - 0.045
     - 0
     - not run
   * - chan-r8
     - ofdr_chan
     - release run r5 (release 1.1), clean checkout of f749b86: SRAM input diodes at the floorplan in free sites
     - full sign-off run: SIGNOFF PASS, 29 passed; ``--release`` PASS, 30 passed
     - 57,975
     - 426,591
     - 0.137
     - 0.0
     - 0.052
     - 0
     - 0
   * - top-r11
     - ofdr_top
     - release run r5 (release 1.1): one reset synchronizer per partition; second ECO round repairs setup by sizing
     - full sign-off run: SIGNOFF PASS, 30 passed; ``--release`` PASS, 31 passed
     - 102,852
     - 918,589
     - 0.080
     - 0.0
     - 0.057
     - 0
     - 0
   * - eco1-d1
     - ofdr_top_eco1
     - first trial of ECO 1 on a copy of release run r5's build (8 threads): one sg13g2_and2_1 beside ``reg_ack``; the detailed router also rerouted 15 nets far from the change, nine of them clock nets, where it read 1.1's clock wires beside the rails as breaking their double-spacing rule
     - full sign-off run: SIGNOFF FAIL, 31 passed; frozen failed (an except name that matched no change), record failed (no row yet); nets_rerouted 18; slack and hold are sign-off's
     - 102,851
     - 918,598
     - 0.081
     - 0.0
     - 0.057
     - 0
     - 0
   * - eco1-d2
     - ofdr_top_eco1
     - trial: eco1-d1 with the router stopped after its second iteration
     - ECO stage; 31 nets differ from 1.1's wiring (27 clock nets), 56 router violations left
     - 102,851
     - 918,598
     - not run
     - not run
     - not run
     - 0
     - 56 (router)
   * - eco1-d3
     - ofdr_top_eco1
     - trial: the clock nets' non-default rules lifted while the router runs
     - ECO stage; only the 3 changed nets differ in geometry, but the 62 clock nets' wires lost their rule markers
     - 102,851
     - 918,598
     - not run
     - not run
     - not run
     - 0
     - 0 (router)
   * - eco1-d4
     - ofdr_top_eco1
     - eco1-d3 with each clock wire kept aside and put back with its rule (commit 4c23527's ECO stage)
     - sign-off of frozen, routing, antenna, placement, slack, electrical, equiv: all pass; nets_rerouted 3, cells_added 1; the eight own checks pass; slack and hold are sign-off's
     - 102,851
     - 918,598
     - 0.080
     - 0.0
     - 0.057
     - 0
     - 0 (router)
   * - chan-r9
     - ofdr_chan
     - release run r6 (release 1.2), clean checkout of 4c23527: release 1.1's partition rebuilt
     - full sign-off run: SIGNOFF PASS, 29 passed; ``--release`` PASS, 30 passed; figures equal chan-r8's
     - 57,975
     - 426,591
     - 0.137
     - 0.0
     - 0.052
     - 0
     - 0
   * - top-r12
     - ofdr_top
     - release run r6: release 1.1's top rebuilt, the start of ECO 1
     - full sign-off run: SIGNOFF PASS, 30 passed; ``--release`` PASS, 31 passed; figures equal top-r11's
     - 102,852
     - 918,589
     - 0.080
     - 0.0
     - 0.057
     - 0
     - 0
   * - eco1-r1
     - ofdr_top_eco1
     - release run r6: ECO 1 on top-r12 (one sg13g2_and2_1, three nets rerouted)
     - full sign-off run: SIGNOFF PASS, 32 passed (frozen, goals, faults included); ``--release`` PASS, 33 passed
     - 102,851
     - 918,598
     - 0.080
     - 0.0
     - 0.057
     - 0
     - 0

   * - chan-d5
     - ofdr_chan
     - trial, clean checkout of fd4574a: the repaired RTL with the outline from the settings, before the bench's new tests
     - stopped at the ECO stage to free the cores for the release attempt; its placement, tree and route reports equal chan-r11's
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - 0
     - not run
   * - chan-r10
     - ofdr_chan
     - release attempt r7, clean checkout of 7206249
     - stopped during detailed routing: the test command's partition mutant run could not build the top's bench (``Parameter not found: 'TAPS'``), so the top's TAPS became a macro (37b628a)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - 0
     - not run
   * - chan-r11
     - ofdr_chan
     - release run r8 (release 1.3), clean checkout of 37b628a: same netlist as release 1.2's partition, die and core from the settings
     - full sign-off run: SIGNOFF PASS, 29 passed (goals 5 of 5 with the die goals); ``--release`` PASS, 30 passed
     - 58,011
     - 426,092
     - 0.161
     - 0.0
     - 0.052
     - 0
     - 0
   * - top-r13
     - ofdr_top
     - release run r8 (release 1.3): the repaired RTL laid out anew on chan-r11, die and arm from the settings
     - full sign-off run: SIGNOFF PASS, 30 passed (goals 6 of 6 with the die goals); ``--release`` PASS, 31 passed; the nine own checks pass
     - 102,945
     - 918,847
     - 0.052
     - 0.0
     - 0.059
     - 0
     - 0
   * - chan-r12
     - ofdr_chan
     - release attempt r9, clean checkout of 3d8098c: the netlist of chan-r11
     - stopped during its sign-off run (gatesim and ir had passed); every stage report equals chan-r11's
     - 58,011
     - 426,092
     - 0.169 (flow's final report)
     - 0.0
     - 0.169 (flow, slow)
     - 0
     - 0
   * - top-r14
     - ofdr_top
     - release attempt r9: the tracker's sweep-done event with a short-record term at every TAPS; ABC mapped the top anew (44,595 synthesized cells)
     - stopped in detailed routing: -0.929 ns after the tree and -1.202 ns after global-route repair at the tracker's ``delta_ahead`` (0.7 to 0.8 ns behind top-r13)
     - 53,488
     - 911,651
     - -1.202 (global route, repaired)
     - -1.948
     - -0.018 (flow, slow)
     - 0
     - not run
   * - chan-r13
     - ofdr_chan
     - release run r10 (release 1.4), clean checkout of 817436d: the netlist of chan-r11
     - full sign-off run: SIGNOFF PASS, 29 passed; ``--release`` PASS, 30 passed; netlist, DEF and every stage report equal chan-r11's
     - 58,011
     - 426,092
     - 0.161
     - 0.0
     - 0.052
     - 0
     - 0
   * - top-r15
     - ofdr_top
     - release run r10 (release 1.4): the short-record term of the tracker's sweep-done event only at TAPS 2, so the netlist of top-r13
     - full sign-off run: SIGNOFF PASS, 30 passed; ``--release`` PASS, 31 passed; the nine own checks pass; netlist, DEF and every stage report equal top-r13's
     - 102,945
     - 918,847
     - 0.052
     - 0.0
     - 0.059
     - 0
     - 0

Records of the runs that decided something follow in the files beside this one.

``make signoff`` from a clean checkout (``git clone`` of commit ea0ee0f, ``make signoff
NUM_THREADS=4`` at lower priority, on a machine that was running top-r4 to top-r6,
their sign-off runs and idle-power simulations at the same time): started 03:04; the
partition's GDS and abstracts at 03:57 (53 minutes with synthesis); the top's GDS at
05:49 (2 hours 45 minutes in all, 62 minutes of it in the top's detailed route). The
partition's sign-off run ended ``SIGNOFF PASS ofdr_chan: 28 passed``, so the partition
rebuilds to a signed-off result with 4 threads. The top's run on that commit's flow
ended ``SIGNOFF FAIL``: it reproduces top-r5's row fault (the routing check's rail
short at u_chan0) and the SRAM outputs that the ECO of that commit skipped, and that
commit's pending list still held rows for a top without a routed database. The run
was stopped at 07:00, 3 hours 56 minutes in, during its own checks, so the target as a
whole is not timed.
