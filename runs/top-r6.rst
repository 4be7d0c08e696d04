top-r6: the top from its floorplan with the abutting row trimmed; full sign-off
===============================================================================

Release: none; a development run before release 1.0.

top-r6 is the top from the floorplan on the flow of commit 6a56669 (rows trimmed
under each macro taken 0.5 um larger above and below, the ECO of top-r5), with 12
threads for every stage: 59 minutes 43 seconds from floorplan to GDS, on a machine
that was also running a sign-off run, an idle-power simulation and a clean-checkout
build.

The two trimmed rows under u_chan0 held cells, so placement changed from top-r5:

::

   stage            WNS (ns)  TNS (ns)  hold WNS (ns)  notes
   4_place           -0.442    -1.024        -         ideal clocks, 50,503 cells (budget -0.37)
   5_cts             -0.041    -0.041      0.047       clock plan as before
   6_grt repaired     0.030     0.0        0.036       global-route parasitics, 392 partition diodes, overflow 0
   7_route            0.135     0.0       -0.219       global-route estimates; antenna: 8 nets, 12 diodes; 1 net, 2 diodes; then 0
   8_eco before      -0.228    -0.228     -0.027       own extraction
   final (own)        0.263     0.0        0.198       own extraction
   sign-off           0.263     0.0        0.046       slow setup, fast hold, both modes

Placement missed the placement budget of -0.37 ns by 0.07 ns, and the clock stage
and the repairs after it closed the gap.

ECO: 29 chain buffers removed; 74 drivers beyond 0.24 pF, 6 SRAM outputs beyond
51.2 fF and 148 outputs slower than 1.2 ns found, 10 buffers resized and 144 inserted;
four clock leaves split; 144 cells added in all and 815 nets rerouted to 0 violations
and 0 antenna nets.

Sign-off (``signoff run signoff/ofdr_top.toml -j 8 --record``):

::

   SIGNOFF OPEN ofdr_top (not signed off): 29 passed; open: mutants;
   not applicable: frozen, rebuilt, faults, record (figures written by --record)

   passed        lock, design, size, placement, grid, antenna, bench, structure,
                 crossings, parasitics, equiv, electrical (19 of 19), corners,
                 slack (39 of 39), coverage, constrained, clocks (16 of 16),
                 exceptions, sdc, macros, routing (6 of 6), gatesim, power, ir,
                 lvs, rtl, drc, levels, goals
   open          mutants: 25 of 30 against 26, on the pending list
   setup / hold  +0.263 ns (slow) / +0.046 ns (fast)
   power         133.05 mW (typical, workload; clock 17.3 mW at the top)
   ir            0.083% (VDD), with ideal supplies at the TopMetal2 pins
   clocks        latency 4.598 ns, skew 0.359 ns, port skew 0.111 ns,
                 clock slew 105 ps (top registers)
   run time      42 minutes 17 seconds, 8 jobs

Own checks on this database (sign-off's netlist and parasitics of top-r6, the
partition's of chan-r3):

::

   flat_timing    func slow   setup +0.077 ns   hold +0.186 ns               pass
                  func fast   setup +2.266 ns   hold +0.046 ns
                  shift slow  setup +2.920 ns   hold +0.186 ns
                  shift fast  setup +6.374 ns   hold +0.046 ns
   clock_report   clk: 16,586 sinks, latest 4.888 ns (at most 5.1),         pass
                  skew 0.455 ns across both levels (at most 0.7), mean
                  4.600 ns (target 4.8); reg_clk: 82 sinks, latest 0.453 ns,
                  skew 0.019 ns
   hold_buffers   541 hold cells, 0.96% of 915,717 um2 (top); 0.95%          pass
                  (partition)
   utilization    channels 39.84 um                                         pass
   scan_shift     24 of 24 chains on final.odb                              pass
   fourstate_sim  0 unknown control outputs (2,021 partition cycles,        pass
                  2,163 top cycles)
   ir_sum         VDD 0.04% + 0.08% = 0.12%, VSS 0.04% + 0.07% = 0.11%     pass
                  (partition chan-r3 + top-r6, at most 3%)
   idle_power     run on top-r5's netlists: 7.1% (11.6 mW idle against         pass
                  164.0 mW at full load, typical corner, 81 minutes; the power
                  report then printed three significant digits, so the totals
                  hold to about 1 mW, and top-r3's run gave the same figures).
                  On top-r6's netlists the two simulations passed (77 minutes)
                  and the power step failed: OpenSTA stopped in reading the
                  idle window's VCD with "Error: stoll", with and without the
                  six-digit report; not investigated further              FAIL

Clock insertion at the slow corner, from the clock report (both levels, sign-off's
slow parasitics): partition clock pins u_chan0 3.160, u_chan1 3.126, u_chan2 3.140,
u_chan3 3.166 ns; SRAM clock pins 4.577 (u_result_buf) and 4.627 ns (u_window_ctrl)
at the top, and 4.581 to 4.800 ns inside the partitions (bank0 A/B 4.651 to 4.691,
bank1 A/B 4.581 to 4.622, capture 4.760 to 4.800 ns).

The stricter copy of the kit's antenna deck that sign-off's notes describe (counting
a diode only where a lower metal joins it; run with KLayout on this GDS, 26 minutes)
flags two gates under rule Ant.b (cumulative metal ratio without a diode, limit 200):
one in u_chan2 near (1083.5, 932) um with Metal1 to Metal3 ratios 3.9, 28.4 and 194.9
(227 summed), and one in u_chan3 near (1154.1, 931) um with 3.9, 35.9 and 160.7 (200.5
summed). On top-r5's GDS the same deck had flagged one gate in u_chan3 with a Metal4
ratio of 357. The notes say that up to 220 may stand; the first gate is above that.
Sign-off does not judge this deck; the nets were not traced further.
