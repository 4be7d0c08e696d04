release-a2: make signoff from a clean checkout of 4da4e17 (chan-a2, top-a2)
===========================================================================

Release: none; an attempt towards release 1.0, which release run r2 later signed off.

``make signoff NUM_THREADS=11 SIGNOFF_SIDE_JOBS=4`` ran from a fresh clone of commit
4da4e17, the first commit with the SRAM pin relief in both ECO rounds, with an empty
build folder: 171 minutes in all, 80 of them after the top's sign-off ended, waiting for
the idle-power simulations of the final netlists. Other work ran on the machine at the
same time (a probe on top-r7's database and the stricter antenna deck on release-r1's
GDS, one thread each), and from minute 113 on, release run r2 with 11 threads.
``make`` ended with exit status 2 because the top's sign-off failed.

Sign-off
--------

::

   SIGNOFF PASS ofdr_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row ofdr_top:electrical: remove the row
   SIGNOFF FAIL ofdr_top (not signed off): 29 passed; failed: electrical

Every slew, capacitance and fanout item of the top passes: the first ECO round buffered
three SRAM inputs beyond 90% of the SRAM's 0.5952 ns limit and the second round one more,
and the worst SRAM input then slews 0.512 ns (``u_window_ctrl.u_table.u_macro/A_ADDR[3]``,
slow corner). The one failing item is the pending row that release run r1 had left for
that miss: sign-off fails a pending row under which nothing fails. The row was removed
in commit afd4214, which changes nothing that the flow reads, and release run r2 was
started from it. ``signoff run --only electrical`` with an output folder of its own, run
on this build with the row still present, gave the same single failure.

.. list-table::
   :header-rows: 1

   * - figure
     - chan-a2
     - top-a2
   * - setup slack, slow (ns)
     - +0.177
     - +0.205
   * - hold slack, fast (ns)
     - +0.051
     - +0.037
   * - power, typical, workload (mW)
     - 25.08
     - 132.21
   * - cell area (um2)
     - 424,160
     - 916,710
   * - excepted endpoints
     - 0
     - 13,024
   * - DRC (sign-off deck)
     - pass
     - pass, 2,432 s

Flow stages of the top (flow's own reports, slow corner): placement -0.392 ns as in
top-r7 (budget -0.37 ns), detailed route 0 violations, first ECO round ``SRAM pins
slower than 0.536 ns: 3 buffered`` and trunk padding to a mean of 4.674 ns (flow's
estimate), second round ``1 buffered``, final WNS +0.205 ns, hold +0.198 ns (slow).

Own checks
----------

All eight passed (``8 passed, 0 failed``): flat timing (func slow setup +0.182 ns, fast
hold +0.033 ns), clock report (latest 5.009 ns, skew 0.483 ns, mean 4.696 ns), idle power
7.2% (11.666 mW against 163.083 mW, typical corner, standard cells, estimate), scan shift
(24 chains), hold buffers, utilization, IR sum (0.12% per rail) and four-state. Their
reports stayed in that checkout; the committed reports come from release run r2.
