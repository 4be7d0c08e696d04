release-r6: make signoff from a clean checkout of 4c23527 (chan-r9, top-r12, eco1-r1)
=====================================================================================

Release: 1.2 (build commit 4c23527, record commit 73ac5d4). This is the run that signed
release 1.2 off.

Commit 4c23527 keeps release 1.1's RTL, bench and flow scripts and adds ECO 1 (block
plan, section ECO 1; design review C17): the RTL and bench patches in ``eco/``, the ECO
stage on the routed top (``flow/eco1.tcl``, ``flow/eco1_final.tcl``) and the sign-off
configuration ``signoff/ofdr_top_eco1.toml`` with its frozen table, goals and faults.
``make signoff NUM_THREADS=11 SIGNOFF_SIDE_JOBS=4`` ran from a fresh clone of that
commit with an empty build folder, started 12:10:58 and ended 15:26:26 (3 h 15 min
27 s by the shell's ``time``): both levels from RTL to GDS as in release 1.1, the
partition's sign-off beside the top's layout, the ECO on the top's final database, the
top's sign-off beside the ECO stage, the ECO's sign-off, and the eight own checks on
the ECO's database. ``make`` ended with exit status 0.

Beside it ran, with their own folders: the test command from another clean clone for
its first 20 minutes (below), and, in this checkout with their own ``--out`` folders,
the partition's ``--release`` run (14:22 to 14:36) and the top's (14:47 to 15:17).

Sign-off
--------

::

   SIGNOFF PASS ofdr_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  frozen       8 of 8 items passed, 401 s
           note: logic: frozen.except allows 1 changes
   PASS  drc          3 of 3 items passed, 2530 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 295 s
   SIGNOFF PASS ofdr_top_eco1: 32 passed; not applicable: rebuilt, record

The three runs wrote ``runs/signoff.csv`` with ``--record``. The partition's and the
top's rows came out unchanged (``git diff`` shows only the 17 new ``ofdr_top_eco1``
rows), so this run rebuilt release 1.1's databases with release run r5's figures, and
the ECO started from them. The flow's stage reports of both levels (placement, clock
tree, detailed route, final) give release run r5's cells, WNS and hold too. The record
was committed as 73ac5d4 with the ECO's clock and idle-power reports.

Frozen figures of ``ofdr_top_eco1`` against ``build/ofdr_top/final.odb`` (release 1.1's
top, rebuilt by this run): ports, pins, pin order, outline, clock tree, placement and
logic 0 changes each, and 0 names in ``except`` that match no change.

.. list-table::
   :header-rows: 1

   * - figure (goal)
     - eco1-r1
   * - cells added (at most 1)
     - 1
   * - cells removed, resized, moved (0 each)
     - 0, 0, 0
   * - nets rerouted (at most 3)
     - 3
   * - fill cells replaced (plan: at most 5)
     - 2 (the ECO stage's log)

The ECO stage's log:

::

   ECO: added eco1_cell_1 (sg13g2_and2_1)
   ECO: eco1_cell_1/A on u_reg_port.request_rst_n
   ECO: eco1_cell_1/B on net2259
   ECO: eco1_cell_1/X on u_reg_port.ack_rst_n
   ECO: reg_ack$_DFF_PN0_/RESET_B on u_reg_port.ack_rst_n (was net2259)
   ECO: 2 fill cells cleared: FILLER_334_4612 FILLER_334_4616
   ECO: eco1_cell_1 at 2215.68 1266.30 um
   ECO: 1 cells added, 2 fill cells replaced, 0 cells moved, 3 nets rerouted:
        u_reg_port.request_rst_n net2259 u_reg_port.ack_rst_n
   ECO: 63 clock nets held with their wires
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 0 filler instances.

Faults of the ECO configuration, both caught:

::

   eco1_without_fix          caught by bench:run/test=reg_reset,seed=1: BENCH FAIL (4 errors),
                             after: ERROR cycle 22081: reg_ack 1 just after reg_rst_n fell
   eco1_release_1_1_netlist  caught by gatesim:synth/test=reg_reset,seed=1: fails from seed1,
                             seed2, seed3, ones: BENCH FAIL (4 errors), after: ERROR cycle
                             22081: reg_ack 1 just after reg_rst_n fell

Mutants of the ECO's RTL copy: 26 of 30 caught (86.7%), control 19 of 20 (95%), with
the survivors of release run r5's draw (the same mutations; the isqrt one is numbered 24
in this draw, 23 in r5's).

Before and after
----------------

Release 1.1's top (top-r12, equal to release run r5's top-r11 in every recorded figure)
against the top after ECO 1 (eco1-r1), from sign-off's figures and the own checks of
this run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (top-r12 = top-r11)
     - release 1.2 (eco1-r1)
   * - setup slack, slow (ns)
     - +0.080
     - +0.080
   * - hold slack, fast (ns)
     - +0.057
     - +0.057
   * - flat timing with the partition, setup slow / hold fast (ns)
     - +0.080 / +0.052 (release run r5)
     - +0.080 / +0.052
   * - ``reg_ack`` clear: removal fast / recovery slow (ns)
     - +0.586 / +47.815
     - +0.343 / +47.605
   * - power, typical, workload (mW)
     - 132.19
     - 132.19
   * - idle power, typical (estimate)
     - 11.657 of 163.029 mW, 7.2%
     - 11.657 of 163.029 mW, 7.2%
   * - ``clk`` insertion: latest / mean / skew, slow (ns)
     - 5.029 / 4.677 / 0.554
     - 5.029 / 4.677 / 0.554
   * - ``reg_clk`` insertion: latest / mean / skew, slow (ns)
     - 0.465 / 0.452 / 0.025
     - 0.466 / 0.453 / 0.026
   * - placed cells (without fill)
     - 53,622
     - 53,623
   * - cells in the final report (with fill)
     - 102,852
     - 102,851
   * - cell area (um2)
     - 918,589
     - 918,598
   * - wire length (um) / vias
     - 2,526,387 / 389,813
     - 2,526,505 / 389,825
   * - IR drop, static, ideal supplies
     - 0.08% / 0.06%
     - 0.08% / 0.06%
   * - timed / excepted endpoints
     - 39,318 / 13,036
     - 39,318 / 13,036

The gate adds 9.07 um2 (five sites), 118 um of wire and 12 vias. The clear of
``reg_ack`` now comes through the gate from whichever reset synchronizer releases last,
so its removal check starts at ``u_request_reset`` (fast +0.343 ns) rather than at
``u_ack_reset`` (+0.586 ns). ``reg_clk``'s mean arrival rises by under 1 ps (0.4520 to
0.4530 ns slow), which moves its rounded figures by 0.001 ns; the extraction's total
wire capacitance rises by 0.022 pF, and which of the rerouted wires couples into the
port's clock wires was not traced. ``clk``'s figures are equal to 0.1 ps. The idle-power
check annotated 574,363 pins against 574,360 (the gate's three).

Where the new cell is: ``eco1_cell_1`` at x 2,215.68, y 1,266.30 um, 26 um inside the
east edge at the height of the register port's pins. The die picture
(``runs/images/top_eco1_r1.png``) cannot show a cell of 2.4 um; the close-up
``runs/images/top_eco1_cells_r1.png`` (60 x 40 um around the cell, drawn by
``flow/eco1_image.tcl``) has it at its centre, labelled ``...cell_1``, between
``clkbuf_leaf_110_clk_regs`` and ``input63``.

Own checks
----------

All eight passed on the ECO's database (``8 passed, 0 failed``):

::

   flat_timing:  func slow setup +0.080, fast hold +0.052; shift slow setup +2.922,
                 fast hold +0.052 ns                                          PASS
                 partition resets, each from its own synchronizer: slow recovery
                 +2.305 to +2.880, removal +1.884 to +2.340; fast recovery +5.251 to
                 +5.436, removal +0.716 to +0.869 ns
   clock_report: clk 16570 sinks, latest 5.029 ns (at most 5.1), skew 0.554 ns
                 (at most 0.7), mean 4.677 ns (plan 4.8); reg_clk 82 sinks, latest
                 0.466 ns                                                     PASS
   idle_power:   idle 11.657 mW against 163.029 mW at full load, 7.2% (at most 15%),
                 typical corner, standard cells (estimate)                    PASS
   scan_shift:   4 chains of the partition and 20 of the top shift            PASS
   ir_sum:       VDD 0.04 + 0.08 = 0.11%, VSS 0.03 + 0.06 = 0.10% (at most 3%) PASS
   hold_buffers: partition 0.95%, top 0.98% of cell area (under 10%)          PASS
   utilization (partition 54.2%), fourstate_sim                               PASS

The clock report and the idle-power report are committed as
``runs/eco1_clock_report.txt`` and ``runs/eco1_idle_power.txt``, as this run's scripts
wrote them; they name commit 4c23527. Release 1.1's reports (``runs/clock_report.txt``,
``runs/idle_power.txt``) stay as release run r5 wrote them.

Not run in this release run: the stricter antenna deck on the ECO's GDS, and the
shift-mode reset removal, which no run simulates.

Release and views
-----------------

In the same checkout and build folder, each sign-off run with its own output folder; the
ECO's run and ``make views`` after the record commit 73ac5d4 (a fast-forward that
changes no input of the flow):

::

   signoff run -j 4 signoff/ofdr_chan.toml --release       SIGNOFF PASS ofdr_chan: 30 passed (14 min 39 s)
   signoff run -j 4 signoff/ofdr_top.toml --release        SIGNOFF PASS ofdr_top: 31 passed (29 min 58 s)
   signoff run -j 4 signoff/ofdr_top_eco1.toml --release   SIGNOFF PASS ofdr_top_eco1: 33 passed (39 min 20 s)
   make views NUM_THREADS=4                                views_check: PASS (both levels, 23 of 23 each; 5 min 45 s)

The partition's and the top's ``--release`` runs started before the record commit,
beside ``make signoff``; their ``record`` check compared the committed rows, which the
run had left unchanged (18 of 18 and 19 of 19 items). The ECO's run started after the
record commit, and its ``record`` check passed against the committed ``ofdr_top_eco1``
rows (19 of 19 items). The top's and the ECO's runs read
the partition's sign-off result of ``make signoff`` (``build/signoff/ofdr_chan``).

``make views`` (run beside the ECO's ``--release`` run) wrote the partition's views from
chan-r9 and the top's from the ECO's database: ``build/views/ofdr_top/ofdr_top.gds`` is
byte for byte ``build/ofdr_top_eco1/final.gds``, the netlist view holds
``eco1_cell_1``, and the views' README lists ``build/ofdr_top_eco1/final.odb`` and
``final.gds`` among its inputs. The views check (``scripts/views_check.tcl``) passed
23 of 23 items at each level; top excerpt:

::

   pass  LEF signal pins equal the netlist's ports (204)
   pass  LEF pins equal the power netlist's ports (206)
   pass  Liberty slow carries the clock tree (2 clock pins)
   pass  SPEF slow ports equal the netlist's ports (204)
   pass  SDC func slow equals the constraints that sign-off timed (543 lines)
   pass  LEF pin antenna data (204 of 204 signal pins)
   views_check: PASS

The models' clock insertion figures (``clock_insertion.*.txt``) equal release run r5's
at both levels and all three corners, as listed in the integration notes.

The test command
----------------

``.ci/run`` (``make ci``, 4 threads), each time from a fresh clone with an empty build
folder and an empty HOME:

- 4c23527, under ``nice`` beside the first 20 minutes of this run: 13 passed, 0 failed,
  in 19 min 54 s;
- 274edd8 (this record), alone on the machine: 13 passed, 0 failed, in 20 min 1 s, over
  the test command's 20 minutes; the top's mutant run took 522 s and the partition's
  181 s, one after the other;
- 5ca47c3, with the two mutant runs side by side, alone: 13 passed, 0 failed, in 17 min
  32 s (mutant runs 190 s and 540 s).

The CI change touches no input of the layout flow or of sign-off.
