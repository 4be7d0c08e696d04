release-a1: trials of the closure changes and the first release attempt
=======================================================================

Release: none; an attempt towards release 1.0, which release run r2 later signed off.

The closure changes went through short trials in a build folder of their own before
the first ``make signoff`` from a clean checkout. The trials and the attempt decided
the last three flow changes (a second hold round, one ECO for both levels and the
order of the partition's GDS and sign-off).

Trials
------

chan-d1 took the partition from synthesis to its GDS with the platform's Liberty and
the input diodes (6 threads). Synthesis gave 24,254 cells (chan-r3: 24,255), and
placement improved:

::

   4_place   cells 27562  wns_ns -0.009  tns_ns -0.065     (chan-r3: 27579, -0.219, -3.062)
   input diodes: 58

Its ECO repaired setup to +0.083 ns on the extracted route, but the final report read
one path 5 ps short, a chain of sg13g2_buf_1 fanout buffers ending in an a22oi_1 with
1.095 ns of delay:

::

   Startpoint: abort_q$_DFF_PN0_   Endpoint: pack_point[0]$_DFFE_PN0P_
           -0.005   slack (VIOLATED)

chan-d2 repaired to a 0.15 ns margin, and the partition's setup repair, which still
buffered, stopped:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_25693_/Y' and
   net '_20102_' at grid (507600, 284400): found route to 1 pins, expected 3

Both levels now take the same ECO (chain removal, relief of slow and overloaded
drivers, clock leaves, setup repair by sizing only). The partition then ended at
+0.177 ns setup and +0.051 ns hold in the flow's final report.

top-d1 took the top from chan-d1's abstract to its routed ECO (8 threads). The ECO's
trunk padding added one sg13g2_buf_4:

::

   ECO: trunk: mean 4.546 ns, latest 4.851 ns before padding
   ECO: trunk: sg13g2_buf_4 added, mean 4.665 ns, latest 4.970 ns

Its final report read +0.204 ns setup and +0.170 ns hold (slow corner, flow
parasitics). The partition's GDS then stopped in KLayout, which reads every LEF beside
the DEF and found the bare abstract next to the annotated one:

::

   ERROR: RuntimeError: Duplicate MACRO name: ofdr_chan (inside MACRO)
   (line=8, cell=, file=ofdr_chan.bare.lef) in Layout.read

The bare abstract is now written under another name and deleted.

First release attempt
---------------------

``make signoff NUM_THREADS=11`` from a clone of commit caa573d started at 09:20. The
partition's sign-off run, started beside the top's layout, ended:

::

   FAIL  slack   fail hold/func/fast_1p32V_m40C: -0.098066 ns (at least 0),
                 pack_addr[6]$_DFFE_PN0P_/Q to u_capture.u_macro/A_ADDR[6]
   ERROR drc     error run: files.gds: there is no file build/ofdr_chan/final.gds
   ERROR lvs     error run: files.gds: there is no file build/ofdr_chan/final.gds
   SIGNOFF FAIL ofdr_chan (not signed off): 26 passed; failed: drc, lvs, slack

The hold path runs through a buffer that the ECO's load relief had put beside the
driver (``eco_cap_63593``) and ends at an SRAM address pin with 0.32 ns of hold time.
The ECO timed its hold repair before the new buffers' nets were routed and read +0.051
ns. The flow's own extraction of the ECO's result reads exactly sign-off's -0.098 ns,
so a second round that extracts again sees the miss. The GDS errors were a fault of the
new ``make signoff``, which started the partition's sign-off before the top's GDS step
had streamed the partition.

The attempt was stopped at 10:33 during the top's detailed route. Stage 9_hold (a
second ECO round, hold only, on a new extraction) was tried on the attempt's own
partition database as chan-d3:

::

   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO: 2 cells added, 6 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.

and ``signoff run --only timing`` on its final database passed (setup +0.177 ns, hold
+0.051 ns, 15,838 endpoints). The release run started again from commit 6666281.
