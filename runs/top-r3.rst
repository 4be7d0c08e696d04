top-r3: the top routed, through ECO, GDS and its first full sign-off run
========================================================================

Release: none; a development run before release 1.0.

top-r3 reran the top from global routing on the flow of commit 9207729, with 12
threads: the hold on the pin-to-port-buffer nets is lifted around antenna repair, and
each net across a partition's edge gets a diode at the top before global routing (the
partition's abstract has no antenna values). Placement and the clock tree are top-r2's.

::

   stage            WNS (ns)  TNS (ns)  hold WNS (ns)  notes
   6_grt repair       0.114     0.0          -         global-route parasitics, 392 partition diodes
   6_grt             -1.091    -1.091      0.051       after antenna repair (EST-0026 estimates), overflow 0
   7_route           -0.562    -0.562     -0.028       global-route estimates on the routed database
   8_eco before      -0.594    -0.963      0.001       own extraction, slow and fast (x1.12, x0.88)
   final (own)        0.157     0.0        0.177       after the ECO, own extraction
   sign-off           0.157     0.0        0.049       signoff --only timing, slow setup, fast hold

Detailed routing converged to 0 violations in about 10 minutes; 23 antenna nets took
43 diodes in one round and the second check found none, so ``7_route.odb`` was written.

ECO. On extracted parasitics the routed top missed setup by 0.594 ns on a Jones-stage
path through a chain of 48 ``rebuffer`` buffers (5.9 ns) that setup repair at global
route had strung on one net, and by 0.369 ns on a register-port path whose 1.2 mm net
was driven by a ``nand2_1`` (2.5 ns slew). The first ECO stopped in ``repair_timing``
with RSZ-0074 (no global route for a net on the routed database). The second removed
the 91 buffers of chains of four or more, ran ``repair_design`` with 10% margins (50
buffers) and setup repair without buffering, then hold repair (64 buffers); 523 nets
were rerouted to 0 violations and 0 antenna nets.

Sign-off. ``signoff run --only timing`` on this database:

::

   slack        setup +0.157 ns (slow), hold +0.049 ns (fast), both modes
   electrical   capacitance: core_rdata[7] Q 321.7 fF and wire6637 318.4 fF (at most 300);
                SRAM u_window_ctrl A_DOUT[3] 72.67 fF, A_DOUT[4] 66.23 fF (at most 64)
   clocks       slew 168.83 ps at the typical corner (at most 150) on 3 of 6,400 clock pins
                (smp_data[23], pos_valid[2], smp_valid[2]); port skew 0.093 ns

The full run (``signoff run``, 10 jobs) added two findings that the layout itself
caused: ``routing`` found VDD and VSS shorted to u_chan0's Metal1 obstruction at
(931.78, 1614.17) and (931.78, 1617.84) um, and ``lvs`` a wire touching the
partition's inner Metal1 there. ``cut_rows`` had left one row (ROW_426_3, 762.72 to
1138.56 um) a row height inside u_chan0, and the power grid's rails followed it.

What these findings changed, for top-r4 (commit after 9207729):

- the floorplan trims every row under a macro (one row here);
- repair_design on the routed database saw stale parasitics on the nets it changed and
  left ``wire6637`` (a buf_1) on a long net and the SRAM outputs over their limit: the
  top's ECO now buffers, beside the pin, each driver loaded beyond 90% of its limit on
  the extracted slow corner (buf_1 and buf_2 drivers are resized), and gives each
  clock sink more than 300 um from its leaf buffer a buffer of its own (a trial on
  this database: 37 buffers inserted, 1 resized, 6 clock leaves split).

Own checks on this database (sign-off's exported netlists and parasitics, run
top_timing, and the partition's of chan-r3):

::

   hold_buffers   584 hold cells, 1.04% of 914,889 um2 standard-cell area     pass
   scan_shift     24 of 24 chains on final.odb                              pass
   utilization    channels 39.84 um                                         pass
   clock_report   clk: 16,586 sinks, latest 4.855 ns, skew 0.496 ns,        pass
                  mean 4.558 ns; partition pins 3.126 to 3.133 ns;
                  reg_clk: latest 0.454 ns, skew 0.016 ns

The clock report's first run counted the partitions' clock pins as registers (skew
1.729 ns); the script now leaves them out. The flat timing script's first runs read
neither the mean-arrival port budgets (no ``clock_tree_built``) nor the flow's cell
views: the kit's own copy of the Liberty files (revision 0.1.4 against the platform's
0.1.3) timed a partition path at -0.149 ns that sign-off times at +0.086 ns. Both are
fixed; with them, flat timing of top-r3 (both levels' sign-off netlists and
parasitics, one session per mode and corner) passes:

::

   func  slow  setup +0.077 ns   hold +0.177 ns
   func  fast  setup +2.257 ns   hold +0.030 ns
   shift slow  setup +2.008 ns   hold +0.177 ns
   shift fast  setup +6.284 ns   hold +0.030 ns
