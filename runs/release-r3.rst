release-r3: make signoff from a clean checkout of d979a8b (chan-r6, top-r9), failed
=====================================================================================

Release: none; an attempt towards release 1.1 after release 1.0 (it failed, see below).

Commit d979a8b adds two changes to release 1.0's flow: a diode at every SRAM input that
logic drives, at both levels (design review C11), and trunk padding that times every
chain of one or two cells after the leaf buffers (C12). ``make signoff NUM_THREADS=11
SIGNOFF_SIDE_JOBS=4`` ran from a fresh clone with an empty build folder from 21:14. The
partition reached its GDS at 21:36 and the top its GDS at about 22:45. The partition's
sign-off passed; the top's failed on its electrical check only. The run was stopped at
23:30, 2 hours 16 minutes in, during the idle-power simulations, so its own checks did
not run; the clock report below was run by hand on its databases.

Sign-off
--------

::

   SIGNOFF PASS ofdr_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL ofdr_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record
   FAIL  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst core_rdata[31]$_DFF_PN0_/Q 335.4 fF (at most 300), core_rdata[11]$_DFF_PN0_/Q 316.2 fF (at most 300)
         fail capacitance/func/typ_1p20V_25C: 1 pins over; worst core_rdata[31]$_DFF_PN0_/Q 300.9 fF (at most 300)
         (the same two items in shift mode)

.. list-table::
   :header-rows: 1

   * - figure
     - chan-r6
     - top-r9
   * - setup slack, slow (ns)
     - +0.027
     - +0.073
   * - hold slack, fast (ns)
     - +0.023
     - +0.029
   * - power, typical, workload (mW)
     - 25.09
     - 132.26
   * - cell area (um2)
     - 425,656
     - 917,660
   * - top mutants
     - 
     - 26 of 30

The partition's worst setup path is now in the capture packer (``u_pack.upper_1[1]`` to
``pack_point[2]``, +0.027 ns), against +0.177 ns in release run r2. The partition's
only change between the runs is the SRAM diodes (row space beside the halos, a little
load on the SRAM inputs); how they move this path was not traced. It passes.

Cause of the failure: the first ECO round resized loads of the two output registers'
nets and routed the nets again. Its own extraction, made before, read 0.177 and 0.179 pF
on them; sign-off's extraction of the new routes read 0.292 and 0.275 pF. The second
round extracts again but kept the database, since hold was met and no SRAM pin slewed
too slowly; it looked at no load limit. In release run r2 the same two nets had been
buffered by the first round (0.234 and 0.299 pF on its extraction). Fix in ac676ae
(design review C13): the second round also buffers drivers beyond 0.9 of the load
limits. A trial of the new second round on this run's first-round database, at 2
threads in a build folder of its own, buffered both nets (11 buffers in all, one SRAM
input too) and routed them with 0 violations; its sign-off was not run.

Clock report (``scripts/clock_report`` by hand on this run's final databases and
sign-off's slow parasitics):

::

   clk 16564 sinks: latest 5.051 ns (at most 5.1), skew 0.440 ns (at most 0.7),
   mean 4.778 ns (plan 4.8), earliest 4.611 ns, latest SRAM clock pin 4.913 ns     PASS

The ECO chose sg13g2_buf_4 and sg13g2_buf_8 ahead of the trunk driver (mean 4.750 ns,
latest 5.039 ns on its own extraction), against one sg13g2_buf_4 in release run r2
(mean 4.696 ns, latest 5.009 ns, skew 0.483 ns at sign-off).

Antenna deck made stricter (the kit's deck edited as sign-off's closing notes give it,
so that a driver joined only through a higher metal does not count as a diode), on this
run's GDS: no flag at the partition (6 minutes) or at the top (21 minutes). On release
run r2's partition GDS the same deck had flagged bank 0's ``A_ADDR[4]`` gate pair at a
cumulative ratio of 260.
