release-r4: make signoff from a clean checkout of ac676ae (chan-r7, top-r10), failed
======================================================================================

Release: none; an attempt towards release 1.1 after release 1.0 (it failed, see below).

Commit ac676ae adds to release attempt r3's commit a second ECO round that relieves
loads on its own extraction (design review C13). ``make signoff NUM_THREADS=11
SIGNOFF_SIDE_JOBS=4`` ran from a fresh clone with an empty build folder from 22:48; for
its first 40 minutes attempt r3's top sign-off and two trials ran beside it. The
top's GDS was written at 00:31, its sign-off ended at about 01:16, and ``make`` ended at
about 02:05 with exit status 2 after its own checks: 7 passed and 1 failed.

::

   flat_timing:  FAIL  func slow setup: WNS -0.010 ns (the same path); func fast hold
                 +0.027 ns; shift slow setup and fast hold pass
   clock_report: PASS  latest 5.063 ns, skew 0.469 ns, mean 4.758 ns (plan 4.8)
   idle_power:   PASS  7.2% of full load
   scan_shift, ir_sum (0.12% a rail), hold_buffers, utilization, fourstate_sim: PASS

The own checks wrote ``runs/clock_report.txt`` and ``runs/idle_power.txt`` in that
checkout; they were not committed, and the committed reports stay release run r2's.

Sign-off
--------

::

   SIGNOFF PASS ofdr_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL ofdr_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.009787 ns (at least 0), core_addr[7]$_DFFE_PN0P_/Q to u_regs.win_addr[2]$_DFFE_PN0P_/D; 1 of 13210 endpoints miss, by 0.009787 ns in all
   PASS  electrical   19 of 19 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - chan-r7
     - top-r10
   * - setup slack, slow (ns)
     - +0.013
     - -0.010
   * - hold slack, fast (ns)
     - +0.055
     - +0.034
   * - power, typical, workload (mW)
     - 25.09
     - 132.28
   * - cell area (um2)
     - 425,762
     - 917,918
   * - top mutants
     -
     - 26 of 30

Both runs wrote ``runs/signoff.csv`` with ``--record`` in that checkout; the record was
not committed, since the top is not signed off, and the committed record stays release
run r2's.

Flow stages of the top (flow's own reports, slow corner):

::

   4_place   cells  50506  wns -0.392                      (budget -0.37)
   5_cts     cells  52798  wns -0.262  hold 0.050
   6_grt     cells  53374  wns -0.932  hold -0.030
   7_route   cells 103302  wns  0.191  hold -0.021
   8_eco     ECO: trunk: 2 cells (sg13g2_buf_16, sg13g2_buf_8), mean 4.734 ns, latest 5.025 ns
   9_hold    ECO: loads: 53 over 0.27 pF, 0 SRAM outputs over 57.6 fF, 9 outputs slower than 1.2 ns
             ECO: loads: 2 buffers resized, 7 buffers inserted; 12 cells added, 60 nets rerouted
   final     wns -0.010  hold 0.204

The second round's load buffers fixed the capacitance misses of attempt r3 (sign-off's
electrical check passes), but the round repaired hold only, and its changes left the
path above at -0.010 ns; the flow's final report, on its own extraction, read the same
-0.010 ns. The path runs through five sg13g2_buf_1 fanout buffers (2.5 ns of its 6.4 ns).
The partition's setup margin fell to +0.013 ns (+0.177 ns in release run r2); its
worst path is in the capture packer, as in attempt r3.

Fix and trial
-------------

Commit e84449c lets the second round repair setup by sizing after its load buffers, as
the first round does (design review C14). Trial: that round on this run's first-round
database (``8_eco.odb`` and its extraction copied to a build folder of its own, 4
threads), then the final stage: two drivers resized and 7 load buffers, one cell
resized for setup, 4 hold buffers, routed with 0 violations; the final report reads setup +0.155 ns and hold +0.204 ns
(slow corner, the flow's extraction). With that database and a GDS streamed from it as
the flow does, in a checkout of e84449c whose build folder holds this run's partition
and its sign-off result, ``signoff run signoff/ofdr_top.toml`` (no ``--record``)
passed the slack check (39 of 39: func setup +0.155 ns slow, hold +0.034 ns fast; shift
setup +5.510 ns, hold +0.034 ns) and the electrical check (19 of 19). It ended ``SIGNOFF FAIL ofdr_top (not signed off): 30 passed; failed:
record``, the one miss being the comparison with the committed record of release run r2
(``excepted_endpoints: 13028, recorded as 13024``); attempts r3 and r4 count 13,028 too,
and a clean run with ``--record`` writes the new count. DRC, LVS, routing and every
other check passed on it. This is
a trial, not a clean run.

Antenna deck made stricter, on this run's GDS: no flag at the partition or the top.

The routed top of this run is drawn in ``runs/images/top_route_r10.png`` (by
``flow/save_image.tcl`` from ``7_route.odb``, scaled to 800 pixels).
