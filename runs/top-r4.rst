top-r4: the top from its floorplan, with rows trimmed under the partitions
==========================================================================

Release: none; a development run before release 1.0.

top-r4 is the top from the floorplan on the flow of commit 6dbaff8 (rows trimmed
under macros, targeted electrical ECO), with 12 threads for every stage: 45 minutes 26 seconds from floorplan to GDS.

The trimmed row held no cells, so placement, the clock tree and global routing gave
top-r3's figures again (placed WNS -0.231 ns, clock stage -0.319 ns, hold +0.051 ns,
overflow 0); the rails and thus the detailed route changed.

::

   stage            WNS (ns)  TNS (ns)  hold WNS (ns)  notes
   7_route           -0.562    -0.562     -0.068       global-route estimates; 12 antenna nets, 23 diodes, then 0
   8_eco before      -0.586    -1.050      0.005       own extraction
   final (own)        0.005     0.0        0.182       after the ECO
   sign-off           0.005     0.0        0.027       signoff --only timing

The ECO removed the 91 chain buffers, buffered 47 drivers and resized one that its
extracted load put above 90% of the limit, split seven clock leaves whose sinks lay
more than 300 um from the leaf buffer, and rerouted 606 nets to 0 violations and 0
antenna nets.

Sign-off (``--only timing``): clock slew passes now (the clock check fails only on
its stale pending row). Capacitance still fails on four SRAM outputs,
u_window_ctrl A_DOUT[4] 77.0 fF, A_DOUT[3] 76.5 fF, A_DOUT[5] 71.0 fF and
u_result_buf A_DOUT[18] 71.6 fF (at most 64), and on _61734_/Y at 302.3 fF (at most
300). The SRAM outputs had been found but skipped: the ECO looked their names up with
escaped brackets, which suits a register's name and not a bus subscript. The setup
margin is thin: the worst path (u_jones.det_phase[0] to det_b[0]) ends in a nand4_1
that drives 110 fF with a 1.98 ns transition (1.6 ns of delay).

For the next ECO (top-r5, on this routed database): both readings of a name are
tried, the load share is 80%, and drivers slower than 1.2 ns at the slow corner are
relieved the same way.
