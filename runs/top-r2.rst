top-r2: the top again from placement, with scan_en and test_mode buffered
=========================================================================

Release: none; a development run before release 1.0.

top-r2 is top-r1 with the fix to the held pin nets: only a net whose single load is its
port buffer is held, so ``scan_en`` and ``test_mode``, which ``buffer_ports`` skips under
case analysis, get their fanout buffered again. It was made on the flow of commit
d7654af, with 8 threads up to global route.

::

   stage        WNS (ns)  TNS (ns)  hold WNS (ns)  notes
   4_place       -0.231    -0.857        -         ideal clocks, 50,497 cells
   5_cts         -0.319    -0.440      0.051       clock plan as top-r1, 512 hold buffers
   6_grt repair   0.124     0.0          -         global-route parasitics, 2 endpoints left
   6_grt         -1.089    -1.106      0.045       after antenna repair, overflow 0

The clock stage gave the same plan as top-r1: top registers at a mean of 4.781 ns and
the partitions' registers at 4.789 to 4.795 ns, with placement parasitics at the slow
corner. Global routing with its repairs took 8 minutes against top-r1's 53, since the
6,405-load ``scan_en`` net no longer reached the router in one piece. The figure after
the antenna repair is read from estimates that warned of missing routes on the
repaired nets (EST-0026); whether the -1.089 ns is real was not checked before the
detailed route started.

Detailed routing with 14 threads converged to 0 violations in 14 minutes, and then
the antenna loop stopped, so no routed database was written:

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 22 net violations.
   [INFO GRT-0012] Found 22 antenna violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net rst_n

The held nets from the south pins to their port buffers run about 950 um up the
channel, so they collect antenna ratio, and ``repair_antennas`` may not put a diode on
a held net. The fix for the next run is to release the hold around the antenna repair
at global route and after detailed routing (a diode changes no timing on these nets),
or to protect each south pin with a diode when its port buffer is placed. Neither has
been written or run yet.
