top-r5: a second ECO on top-r4's routed database, and the top's full sign-off run
=================================================================================

Release: none; a development run before release 1.0.

top-r5 reran only the ECO and the final stages on top-r4's routed database, on the flow
of commit c83d64e (the ECO that tries both readings of a pin name and relieves slow
drivers), with 12 threads: 18 minutes.

The ECO removed the 91 chain buffers; found 92 drivers loaded beyond 0.24 pF, 4 SRAM
outputs beyond 51.2 fF and 147 outputs slower than 1.2 ns on the extracted slow
corner; resized 9 buf_1/buf_2 drivers and put a buf_4 beside 142 others; split the
same seven clock leaves; then repaired setup by sizing and hold (123 cells added in
all, 1,056 nets rerouted to 0 violations and 0 antenna nets).

::

   stage            WNS (ns)  TNS (ns)  hold WNS (ns)  notes
   8_eco before      -0.586    -1.050      0.005       own extraction of top-r4's route
   final (own)        0.177     0.0        0.186       own extraction
   sign-off           0.177     0.0        0.027       slow setup, fast hold, both modes

The full sign-off run (``signoff run signoff/ofdr_top.toml -j 8 --record``) passed
lock, design, size, placement, grid, antenna, bench, structure, crossings,
parasitics, equiv, electrical (19 of 19), corners, slack (39 of 39), coverage,
constrained, clocks (16 of 16), exceptions, sdc, gatesim, power (133 mW at the
typical corner on the workload, each partition counted with its own 25.34 mW), ir
(0.084% on VDD, 0.076% on VSS), lvs and rtl. It failed on:

- ``routing``: one short, VSS to u_chan0's Metal1 obstruction at (931.78, 1614.17)
  um. The row under u_chan0 abuts the partition's edge, and a cell's VSS rail reaches
  0.22 um past its row. The floorplan now trims rows under a macro taken 0.5 um
  larger above and below (top-r6).
- ``mutants``: 25 of 30 against 26, the five survivors listed in the pending list.

Own checks on this database (sign-off's netlist and parasitics of top-r5, the
partition's of chan-r3):

::

   flat_timing    func slow   setup +0.077 ns   hold +0.186 ns               pass
                  func fast   setup +2.262 ns   hold +0.027 ns
                  shift slow  setup +3.256 ns   hold +0.186 ns
                  shift fast  setup +6.532 ns   hold +0.027 ns
   clock_report   clk: 16,586 sinks, latest 4.884 ns (at most 5.1),         pass
                  skew 0.500 ns across both levels (at most 0.7),
                  mean 4.590 ns (target 4.8); partition clock pins
                  3.158 to 3.162 ns; reg_clk: latest 0.448 ns, skew 0.016 ns
   hold_buffers   589 hold cells, 1.05% of 916,911 um2 (top);               pass
                  0.95% (partition)
   utilization    channels 39.84 um                                         pass
   scan_shift     24 of 24 chains on final.odb                              pass
   fourstate_sim  0 unknown control outputs in 2,163 checked cycles          pass

The mean insertion delay is 0.21 ns under the plan's 4.8 ns: the trunk was padded
against latencies with placement parasitics (4.78 ns), and the routed wires are
faster. The port budgets count from the mean arrival that sign-off measures, so the
ports stay consistent; the limit of 5.1 ns on every sink holds with 0.216 ns to spare.
