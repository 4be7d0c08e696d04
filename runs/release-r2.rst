release-r2: make signoff from a clean checkout of afd4214 (chan-r5, top-r8)
===========================================================================

Release: 1.0 (build commit afd4214, record commit 5581d42). This is the run that signed release 1.0 off.

``make signoff NUM_THREADS=11 SIGNOFF_SIDE_JOBS=4`` ran from a fresh clone of commit
afd4214 with an empty build folder: start 16:52, end 19:43, 171 minutes in all (both
levels from RTL to GDS, the partition's sign-off beside the top's layout, the top's
sign-off, and the eight own checks, which wait for the idle-power simulations of the
final netlists). For its first hour release attempt a2 was finishing its own checks on
the same machine, and the partition's ``--release`` run, the top's ``--release`` run
and ``make views`` ran beside its last hour. ``make`` ended with exit status 0.

Sign-off
--------

::

   SIGNOFF PASS ofdr_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS ofdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs wrote ``runs/signoff.csv`` with ``--record``; the partition's figures equal
those of chan-r4 and chan-a2, and the top's those of top-a2, so the flow repeats exactly
at 11 threads. The record was committed as 5581d42.

.. list-table::
   :header-rows: 1

   * - figure
     - chan-r5
     - top-r8
   * - setup slack, slow (ns)
     - +0.177
     - +0.205
   * - hold slack, fast (ns)
     - +0.051
     - +0.037
   * - power, typical, workload (mW)
     - 25.08
     - 132.21
   * - synthesized cells
     - 24,251
     - 44,607
   * - cell area (um2)
     - 424,158
     - 916,706
   * - IR drop, static, ideal supplies
     - 0.04%
     - 0.08%
   * - excepted endpoints
     - 0
     - 13,024

Flow stages of the top (flow's own reports, slow corner):

::

   4_place   cells  50507  wns -0.392  tns -0.917          (budget -0.37)
   5_cts     cells  52798  wns -0.262  hold 0.050
   6_grt     cells  53280  wns  0.067  hold 0.050  overflow 0
   7_route   cells 103178  wns  0.175  hold -0.017  DRC 0
   8_eco     ECO: trunk: sg13g2_buf_4 added, mean 4.674 ns, latest 4.971 ns
             ECO: SRAM pins slower than 0.536 ns: 3 buffered
   9_hold    ECO: SRAM pins slower than 0.536 ns: 1 buffered
   final     wns 0.205  hold 0.198

Own checks
----------

All eight passed (``8 passed, 0 failed``):

::

   flat_timing: func slow setup +0.182, fast hold +0.033; shift slow setup +2.749,
                fast hold +0.033 ns                                           PASS
   clock_report: clk 16564 sinks, latest 5.009 ns (at most 5.1), skew 0.483 ns
                 (at most 0.7), mean 4.696 ns (plan 4.8); fast latest 2.219 ns PASS
   idle_power:   idle 11.666 mW against 163.083 mW at full load, 7.2% (at most 15%),
                 typical corner, standard cells (estimate)                    PASS
   scan_shift:   20 chains of the top and 4 of the partition shift            PASS
   ir_sum:       VDD 0.04 + 0.08 = 0.12%, VSS 0.04 + 0.08 = 0.12% (at most 3%) PASS
   hold_buffers: partition 0.89%, top 1.06% of cell area (under 10%)          PASS
   utilization, fourstate_sim                                                 PASS

The idle-power check used the simulations that this run made of the final netlists
beside the top's sign-off (the build folder started empty). The reports name commit 5581d42, the
checkout's HEAD when the own checks ran after the record's fast-forward; the netlists and
databases are those built from afd4214.

The clock report and the idle-power report are committed as ``runs/clock_report.txt``
and ``runs/idle_power.txt``, as this run's scripts wrote them.

Release and views
-----------------

In the same checkout and build folder, after the record was committed (5581d42, a
fast-forward that changes no input of the flow):

::

   signoff run -j 4 signoff/ofdr_chan.toml --release   SIGNOFF PASS ofdr_chan: 30 passed
   signoff run -j 8 signoff/ofdr_top.toml --release    SIGNOFF PASS ofdr_top: 31 passed
   make views NUM_THREADS=2                            views_check: PASS (both levels)

The partition's ``--release`` run also passed on afd4214 before the record was
committed (its rows of the record did not change). ``make views`` wrote every view of
both levels into ``build/views/`` from this run's final databases and sign-off's
extraction. Excerpt of the views check (``scripts/views_check.tcl``), top:

::

   pass  LEF signal pins equal the netlist's ports (204)
   pass  LEF pins equal the power netlist's ports (206)
   pass  Liberty slow pins equal the LEF pins (206)
   pass  Liberty slow carries the clock tree (2 clock pins)
   pass  SPEF slow ports equal the netlist's ports (204)
   pass  SDC func slow equals the constraints that sign-off timed (543 lines)
   pass  LEF pin antenna data (204 of 204 signal pins)

and the partition the same with 98 signal pins, antenna data on 97 of them (``note
inputs without ANTENNAGATEAREA: test_mode``, which the partition does not read).
