release-r1: make signoff from a clean checkout of 6666281 (chan-r4, top-r7)
===========================================================================

Release: none; an attempt towards release 1.0, which release run r2 later signed off.

``make signoff NUM_THREADS=11`` ran from a fresh clone of commit 6666281 with an empty
build folder, on an otherwise idle machine: start 10:33, end 13:16, 162 minutes in all
(both levels from RTL to GDS, the partition's sign-off beside the top's layout, the
top's sign-off, and the eight own checks, the idle-power simulations beside the top's
sign-off). ``make`` itself ended with exit status 2 because the top's sign-off failed.

Sign-off
--------

::

   SIGNOFF PASS ofdr_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  electrical   17 of 19 items passed, 106 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_result_buf.u_buffer.u_macro/A_BM[40]
              0.6532 ns (at most 0.5952)
   PASS  drc          3 of 3 items passed, 2658 s
   SIGNOFF FAIL ofdr_top (not signed off): 29 passed; failed: electrical

The top misses one item: a mask input of the result buffer's SRAM slews 0.058 ns over
the SRAM's own 0.5952 ns limit. The ECO relieves drivers whose output slews past 1.2 ns
or whose load passes 80% of their limit, and neither rule sees an input limit that is
half the cells'. A relief of every SRAM input beyond 90% of that limit was added to
both ECO rounds after this run (``fix_macro_pin_slew``); it has not been through a
release run. Every other check of the top passes, the mutants among them (26 of 30).
Both runs wrote ``runs/signoff.csv`` with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - chan-r4
     - top-r7
   * - setup slack, slow (ns)
     - +0.177
     - +0.213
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
     - 424,160
     - 916,640
   * - excepted endpoints
     - 0
     - 13,024

Flow stages of the top (flow's own reports, slow corner):

::

   4_place   cells  50507  wns -0.392  tns -0.917          (budget -0.37)
   5_cts     cells  52798  wns -0.262  hold 0.050
   6_grt     cells  53280  wns  0.067  hold 0.050  overflow 0
   7_route   cells 103178  wns  0.175  hold -0.017  DRC 0
   8_eco     ECO: trunk: mean 4.555 ns, latest 4.852 ns before padding
             ECO: trunk: sg13g2_buf_4 added, mean 4.674 ns, latest 4.971 ns
   9_hold    ECO: hold only: worst hold slack 0.054 ns, database unchanged
   final     wns 0.213  hold 0.197

Placement WNS is again over the placement budget of -0.37 ns by 0.02 ns (top-r6: -0.442
ns); the clock stage and the repairs closed it.

Own checks
----------

All eight passed (``8 passed, 0 failed``):

::

   flat_timing: func slow setup +0.182, fast hold +0.033; shift slow setup +2.748,
                fast hold +0.033 ns                                           PASS
   clock_report: clk 16564 sinks, latest 5.008 ns (at most 5.1), skew 0.484 ns
                 (at most 0.7), mean 4.695 ns (plan 4.8); fast latest 2.218 ns PASS
   idle_power:   idle 11.663 mW against 163.080 mW at full load, 7.2% (at most 15%),
                 typical corner, standard cells (estimate)                    PASS
   scan_shift:   20 chains of the top and 4 of the partition shift            PASS
   hold_buffers, utilization, ir_sum, fourstate_sim                           PASS

The clock report and the idle-power report are committed as ``runs/clock_report.txt``
and ``runs/idle_power.txt``, as the release run's scripts wrote them. The mean clock
insertion is 4.695 ns, 0.105 ns below the plan's 4.8 ns and so 5 ps outside the 0.1 ns
band that the plan allows, with the latest sink at 5.008 ns; the trunk padding stops at a
latest sink of 5.02 ns, so the mean can't come closer to 4.8 ns with the present spread
from mean to latest (0.313 ns).

``make views-chan`` then ran in the same checkout and build folder and wrote every view
of the partition from chan-r4, its consistency check passing (only ``test_mode``, which
the partition does not read, has no gate area). The top's views refuse to start, since
the top's sign-off verdict is FAIL. Not done: the top's views, ``signoff run --release``,
the stricter antenna deck on this GDS, and a release run with the SRAM pin relief.
