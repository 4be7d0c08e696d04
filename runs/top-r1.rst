top-r1: first clock tree and routing of the top
===============================================

Release: none; a development run before release 1.0.

top-r1 ran the top from placement (top-p5's RTL, with the chan-r3 abstract) through
the clock-tree stage and global routing with repair, and stopped in the antenna repair
at global route, so it has no detailed route, GDS or sign-off run. It was made on
commit 7e9691f.

::

   [INFO GRT-0012] Found 6 antenna violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net test_mode

Placement read WNS -0.134 ns and TNS -0.41 ns at the slow corner with ideal clocks
(49,352 cells), within the 5% budget of -0.37 ns.

The clock plan came out as designed:

::

   u_chan0 feed: 467 um, 3 buffers
   balance step 1 (sg13g2_buf_4): top 3.133 ns, partitions 3.049 ns
   balance step 2 (sg13g2_buf_4): top 3.134 ns, partitions 3.174 ns
   trunk step 1 (sg13g2_dlygate4sd3_1): mean 3.931 ns
   trunk step 2 (sg13g2_dlygate4sd3_1): mean 4.503 ns
   trunk step 5 (sg13g2_buf_4): mean 4.787 ns
   clock plan: top 4.781 ns, partitions 4.789 4.794 4.789 4.795 ns

These are mean arrivals at the slow corner with placement parasitics, the partitions'
counted to their flops through the chan-r3 abstract's latency of 1.413 ns. They are not
the clock report of the routed top, which is still to run. An earlier attempt padded
the trunk with delay cells that drove the branch directly; a later buffer then
shortened the chain and the mean overshot to 5.11 ns, so a buf_16 now drives the branch
and the delay cells drive only its input.

::

   stage   WNS (ns)  TNS (ns)  hold WNS (ns)  notes
   5_cts    -0.280    -0.303      0.051       1,530 clock buffers, 512 hold buffers
   6_grt    -0.855 before repair, +0.037 after (global-route parasitics), overflow 0

The two endpoints at -0.28 ns after the tree are in the tracker (``tail_left`` to
``delta_ahead``).

A fault in this run: the pin nets were held from repair so that no buffer lands in the
south channel, but ``buffer_ports`` gives no buffer to inputs under case analysis, so
``scan_en`` (6,405 loads) and ``test_mode`` were held unbuffered. That breaks the fanout
and slew limits in shift mode, slowed global routing (53 minutes for the stage), and
stopped the antenna repair, which could not put a diode on ``test_mode``. The flow now
holds only a net whose single load is its port buffer; a trial placement with the fix
buffers ``scan_en`` again and reads WNS -0.231 ns. The top must be run again from
placement (top-r2).

Own checks on this run's clock-tree database (``5_cts.odb``) with the chan-r3 partition:
the scan shift simulation passes through all 20 chains of the top (16 of them through
the partitions) and the partition's 4 on their own, hold cells are 0.93% of the top's cell area (0.95% in the partition), and the
channels are 39.84 um. These are figures before the repairs at global route and after
routing, which add cells.
