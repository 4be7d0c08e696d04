release-r5: make signoff from a clean checkout of f749b86 (chan-r8, top-r11)
===========================================================================

Release: 1.1 (build commit f749b86, record commit d5c68a1). This is the run that signed
release 1.1 off.

Commit f749b86 adds to release attempt r4's flow the second ECO round's setup repair by
sizing (e84449c, design review C14), the SRAM input diodes placed at the floorplan in
free sites (C15) and one reset synchronizer per partition (C16). ``make signoff
NUM_THREADS=11 SIGNOFF_SIDE_JOBS=4`` ran from a fresh clone of that commit with an
empty build folder, started 05:08 and ended 07:58 (2 h 49 min 51 s by ``/usr/bin/time``,
7.4 GB at most): both levels from RTL to GDS, the partition's sign-off beside the top's
layout, the top's sign-off and the eight own checks. For its first 12 minutes a trial
of the partition's detailed route (chan-d4, stopped when the run's own partition reached
the same stage) ran beside it. ``make`` ended with exit status 0.

Sign-off
--------

::

   SIGNOFF PASS ofdr_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 2260 s
   SIGNOFF PASS ofdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs wrote ``runs/signoff.csv`` with ``--record``; the record was committed as
d5c68a1 with the clock and idle-power reports. Against release run r2's record the
excepted endpoints rise from 13,024 to 13,036. Sign-off's audit of the shift mode (slow
corner) counts 6,360 endpoints under each of the two exceptions from the reset pins
(``constraints/ofdr_top_shift.sdc``, the bound and the hold false path), against 6,354
in release run r2 and 6,356 in attempts r3 and r4; the endpoints added since release
run r2 are exactly those of the six synchronizer registers that synthesis no longer
merges (``g_chan_reset[1..3].u_reset.stage1_reg`` and ``stage2_reg``), 6 x 2 = 12. The
two further endpoints of attempts r3 and r4 were not traced. Every other exception
covers what it covered in release run r2 (42, 33, 42, 33 in both modes; 8 and 8 in the
functional mode).

.. list-table::
   :header-rows: 1

   * - figure
     - chan-r8
     - top-r11
   * - setup slack, slow (ns)
     - +0.137
     - +0.080
   * - hold slack, fast (ns)
     - +0.052
     - +0.057
   * - power, typical, workload (mW)
     - 25.14
     - 132.19
   * - synthesized cells
     - 24,251
     - 44,392
   * - registers
     -
     - 6,406
   * - cell area (um2)
     - 426,591
     - 918,589
   * - IR drop, static, ideal supplies
     - 0.04%
     - 0.08%
   * - excepted endpoints
     - 0
     - 13,036
   * - top mutants
     -
     - 26 of 30

The partition's worst path is now the reset input's recovery check at its 4.0 ns
budget (``rst_n`` to ``u_fft.u_butterfly.m_imag_rows_4[29]``, +0.137 ns; +0.170 ns in
attempt r4, +0.177 ns in release run r2); its worst register path reads +0.303 ns, and
the capture packer's worst +0.322 ns (``u_ctrl.record_complete`` to ``pack_point[7]``),
against +0.013 ns in attempt r4 (design review C15). The top's worst path is in
``u_sweep_ctrl`` (``l_error[1]`` to ``lat_valid[3]``, +0.080 ns).

Partition margin (design review C15): the partition's six worst register paths on
sign-off's slow extraction, from ``scripts/worst_paths.tcl`` (slack, path, and the
largest move of a data cell on the path between the clock-tree database and the final
one), in release run r2 (chan-r5), attempt r4 (chan-r7) and this run (chan-r8). Launch
and capture flops' output arrivals differ by under 0.03 ns between the runs on the
packer paths.

::

   chan-r5 (r2)   +0.182  u_pack.upper_1[1] -> pack_point[0]                       22.6 um
                  +0.251  u_pack.upper_1[1] -> pack_point[2]                       22.6 um
                  +0.259  u_pack.upper_1[1] -> pack_point[1]                       22.6 um
                  +0.291  u_interp.g_lookup[3].coef_1[8] -> u_interp.lower_2[85]    0.0 um
   chan-r7 (r4)   +0.013  u_pack.upper_1[1] -> pack_point[2]                      124.2 um
                  +0.133  u_pack.upper_1[1] -> pack_point[6]                      105.2 um
                  +0.164  u_pack.upper_1[1] -> pack_point[3]                      105.2 um
                  +0.216  u_fft.operand_b[17] -> u_fft.u_butterfly.real_first_1[15]  5.2 um
   chan-r8 (r5)   +0.303  u_fft.operand_a[16] -> u_fft.u_butterfly.real_first_1[15]  3.8 um
                  +0.322  u_ctrl.record_complete -> pack_point[7]                  75.6 um
                  +0.356  u_pack.upper_1[1] -> pack_point[3]                       39.8 um
                  +0.358  u_bank0.u_macro/A_DOUT[12] -> u_bin.bank0_data[12]        0.0 um

In attempt r4, ten of the twenty worst paths were packer paths whose cells had moved
37 to 124 um; the move came at global route, where the diodes were fixed and the logic
legalized around them (``fanout122`` from 675 to 754 um in x, ``_42207_`` from 663 to
750 um). In this run the packer's cells move at most 75.6 um, in the repairs after the
tree, and its paths keep 0.32 ns or more.

Flow stages (flow's own reports, slow corner):

::

   partition
   4_place   cells  27818  wns -0.242  tns -4.530
   5_cts     cells  28678  wns  0.039  hold 0.051
   6_grt     cells  28847  wns  0.016  hold -0.028  overflow 0   (attempt r4 -0.069, r2 -0.289)
   7_route   cells  57937  wns  0.107  hold -0.077  DRC 0
   8_eco     ECO: loads: 5 buffers resized, 40 buffers inserted; SRAM pins: 3 buffered
   9_hold    before: wns 0.132 hold 0.034; ECO: 4 load buffers, 6 cells added
   final     wns 0.165  hold 0.187

   top
   4_place   cells  50508  wns -0.124  tns -0.240          (budget -0.37)
   5_cts     cells  52820  wns -0.714  hold 0.046
   6_grt     cells  53451  wns -0.286  hold 0.039  overflow 0
   7_route   cells 102824  wns -0.160  hold -0.119  DRC 0
   8_eco     ECO: 20 buffers in rebuffer chains removed
             ECO: loads: 2 buffers resized, 139 buffers inserted
             ECO: trunk: 1 cells (sg13g2_buf_4), mean 4.648 ns, latest 5.013 ns
             ECO: SRAM pins slower than 0.536 ns: 2 buffered
   9_hold    before: wns -0.004 hold 0.023; ECO: 4 load buffers, setup sized, 5 cells added
   final     wns 0.080  hold 0.194

The top's global route left a chain of 20 rebuffer cells on an eigen-unit path
(``u_eigen.partial_low_low[6]`` to ``u_eigen.square_high[28]``, -0.281 ns in trial
top-d3); the ECO removed it, as it removes every such chain.

Own checks
----------

All eight passed (``8 passed, 0 failed``):

::

   flat_timing:  func slow setup +0.080, fast hold +0.052; shift slow setup +2.922,
                 fast hold +0.052 ns                                          PASS
                 partition resets, functional mode, each from its own synchronizer:
                 slow recovery +2.305 to +2.880, removal +1.884 to +2.340 ns
                 fast recovery +5.251 to +5.436, removal +0.716 to +0.869 ns
   clock_report: clk 16570 sinks, latest 5.029 ns (at most 5.1), skew 0.554 ns
                 (at most 0.7), mean 4.677 ns (plan 4.8); fast latest 2.240 ns PASS
   idle_power:   idle 11.657 mW against 163.029 mW at full load, 7.2% (at most 15%),
                 typical corner, standard cells (estimate)                    PASS
   scan_shift:   4 chains of the partition and 20 of the top shift            PASS
   ir_sum:       VDD 0.04 + 0.08 = 0.11%, VSS 0.03 + 0.06 = 0.10% (at most 3%) PASS
   hold_buffers: partition 0.95%, top 0.98% of cell area (under 10%)          PASS
   utilization (partition 54.2%), fourstate_sim                               PASS

The reset figures come from the flat-timing check's new part, which fails where a
partition's reset has no path: with ``u_chan0``'s reset pin tied high in attempt r4's
top netlist it stopped with ``no recovery path through u_chan0/rst_n`` (exit status 1).
On attempt r4's own netlists every partition's paths started at the one merged
register ``g_chan_reset[0].u_reset.stage2_reg`` (slow recovery +2.664 to +2.922 ns,
removal +1.669 to +1.905 ns).

The mean clock insertion fell to 4.677 ns (4.758 ns in attempt r4, 4.696 ns in release
run r2): the trunk padding found only one cell, sg13g2_buf_4, within the 5.04 ns that it
allows the latest sink on its own extraction (5.013 ns there, 5.029 ns in the report).

The clock report and the idle-power report are committed as ``runs/clock_report.txt``
and ``runs/idle_power.txt``, as this run's scripts wrote them; they name commit f749b86.

Antenna deck made stricter, on this run's GDS: no flag at the partition or the top.

Release and views
-----------------

In the same checkout and build folder, after the record commit d5c68a1 (a fast-forward
that changes no input of the flow), one after the other:

::

   signoff run -j 4 signoff/ofdr_chan.toml --release   SIGNOFF PASS ofdr_chan: 30 passed (about 13 min)
   signoff run -j 8 signoff/ofdr_top.toml --release    SIGNOFF PASS ofdr_top: 31 passed (about 16 min)
   make views NUM_THREADS=4                            views_check: PASS (both levels, 23 of 23 each; 4 min 52 s)

The ``record`` check passed at both levels against the committed record (18 of 18 and
19 of 19 items). A first start of the top's ``--release`` run beside the partition's
was stopped after a minute, since the top's run reads the partition's sign-off result,
which the partition's run rewrites; the top's run was then started once the
partition's had ended.

``make views`` wrote every view of both levels into ``build/views/`` from this run's
final databases and sign-off's extraction. Excerpt of the views check
(``scripts/views_check.tcl``), top:

::

   pass  LEF signal pins equal the netlist's ports (204)
   pass  LEF pins equal the power netlist's ports (206)
   pass  Liberty slow pins equal the LEF pins (206)
   pass  Liberty slow carries the clock tree (2 clock pins)
   pass  SPEF slow ports equal the netlist's ports (204)
   pass  SDC func slow equals the constraints that sign-off timed (543 lines)

The models' clock insertion figures are in the integration notes (Views).

The test command, ``.ci/run`` (``make ci``, 4 threads), passed from a fresh clone of
5b708c8 with an empty build folder and an empty HOME: 12 passed, 0 failed, in 14 min
48 s.
