Ardmore-OFDR integration notes
==============================

Ardmore-OFDR is handed over as one hard block, ``ofdr_top``, 2,242.08 x 2,566.62 um in
IHP SG13G2, with the four copies of the channel partition ``ofdr_chan`` inside it. The
block runs on ``clk`` at 137 MHz and on the asynchronous register-port clock
``reg_clk``. Its function and port behaviour are in the interface document
(*Ardmore-OFDR interface*), and its floorplan and clocking in the block plan
(*Ardmore-OFDR block plan*). These notes give what the chip needs to place, power, clock,
time and test the block. They describe release 1.4, in which both levels are laid out
from the RTL. The RTL includes release 1.2's ECO 1 (block plan, section ECO 1). At TAPS 4
release 1.4's netlists are release 1.3's, and its release run rebuilt the same layout.
Figures name the run that made them: release run r10 (build commit 817436d, runs
chan-r13 and top-r15), from whose final databases the views of both levels were made.

Pins
----

Every signal pin sits on the die edge as a 0.2 um wide, 0.8 um deep shape. The west and
east pins spread over the horizontal arm of the cross, centred on it and ordered from
north to south in the order below. Buses run from bit 0 upward.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - pins, in order
     - span (um)
   * - ADC and k-clock
     - west
     - Metal3, 2.52 um pitch
     - ``adc_valid``, ``adc_sweep``, ``adc_state``, ``adc_data0``, ``adc_data1``, ``kclk_phase``
     - y 1,341.48 down to 1,225.56
   * - result stream
     - east
     - Metal3, 2.52 um pitch
     - ``res_data``, ``res_first``, ``res_last``, ``res_ready``, ``res_valid``
     - y 1,424.22 down to 1,336.44
   * - register port
     - east
     - Metal3, 2.52 um pitch
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - y 1,333.92 down to 1,142.40
   * - clock
     - south
     - Metal2
     - ``clk``
     - x 1,121.28
   * - reset, test and scan
     - south
     - Metal2 and Metal4
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - x 1,110.72 to 1,131.84

The south pins share the 39.84 um channel between the two southern partitions. They
alternate between Metal2 and Metal4 at 0.96 um per layer pair, starting next to ``clk``
and spreading to both sides, so a Metal2 pin and a Metal4 pin can sit at the same x.
The pin coordinates above are those of top-r15's final database, and they have not
changed since release 1.0.

The partition's pins all sit on its south edge in its own frame, at a 2.4 um pitch on
Metal2, going west from 12 um off its south-east corner: ``ctl_abort``, ``ctl_arm``,
``ctl_release``, ``pos_valid``, ``pos_frac``, ``pos_coef``, ``smp_valid``, ``smp_data``,
``clk`` (x 988.80 um), ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
``sts_*``, ``bin_rd``, ``bin_addr`` and ``bin_data``. The top turns each copy (R0, MY,
MX, R180) so that this corner faces the centre of the cross.

Clock latency
-------------

``clk`` enters at the centre of the south edge. The port budgets below count from the
clock's mean arrival at the top's registers, so the neighbours' registers must see the
clock that much later than the block's ``clk`` pin does. The chip's clock tree must
therefore deliver ``clk`` to our pin earlier than to the neighbours' registers by the
mean below. The block's own latency is in its timing models already, and it must not be
added again as a latency of the ``clk`` pin.

The figures come from the clock report (``scripts/clock_report``, committed as
``runs/clock_report.txt``) on release run r10, top-r15 with chan-r13, at the slow corner
(1.08 V, 125 C) and the fast corner (1.32 V, -40 C), with sign-off's parasitics and
without OCV derates. Like sign-off, the report drives the ``clk`` pin with the
constraints' sg13g2_buf_4, so each figure holds that cell's delay (0.189 ns slow,
0.076 ns fast, at the first loads of the pin) and the effect of its slew.

.. list-table::
   :header-rows: 1

   * - ``clk`` insertion (ns), clock report, top-r15 with chan-r13
     - slow
     - fast
   * - mean at the top's registers (the port budgets' reference)
     - 4.706
     - 2.033
   * - mean at every flop and SRAM clock pin, both levels
     - 4.717
     - 2.020
   * - earliest to latest sink, both levels
     - 4.534 to 5.057
     - 1.939 to 2.253
   * - skew across both levels
     - 0.524
     - 0.314
   * - partition clock pins ``u_chan0/clk`` to ``u_chan3/clk``
     - 3.428 to 3.444
     - 1.440 to 1.444

The specification's limits are 5.1 ns to every flop and SRAM clock pin and 0.7 ns of
skew across both levels, judged at the slow corner. The plan aims the mean at 4.8 ns,
and the mean stops 0.083 ns short of it, inside the plan's band of 0.1 ns.
The partition clock pin figures are estimates, because the top is timed with the
partition's Liberty view as the load of each pin. ``reg_clk`` reaches its 82 flops at
0.428 to 0.455 ns (slow) and 0.177 to 0.204 ns (fast), on the same run.

The top's timing models count from an ideal edge at the pin instead, and give about
0.25 ns less at the slow corner, 4.461 ns against 4.706 ns at the top's flops (the
Views section has their figures). The latency that
the neighbours must match is the model's figure plus the delay of the chip's own
buffer at our ``clk`` pin, which the clock report stands in for with sg13g2_buf_4.

Port budgets
------------

Every input is driven by an sg13g2_buf_4 and every output drives 10 fF, clock pins
included. The budgets count from the rising edge of the port's clock at the top's
register nearest the mean arrival, which sign-off finds on the routed tree of each
corner. An input budget is the latest arrival of the data at the pin after that edge,
and an output budget is the time that the data must be held ready outside before the
next edge. Every minimum is 0 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` (``clk`` 7.3 ns, ``reg_clk`` 50 ns)
     - ``shift`` (both clocks 40 ns)
   * - ``adc_*``, ``kclk_phase``
     - ``clk``
     - input 3.3 ns
     - input 3.3 ns
   * - ``res_ready``
     - ``clk``
     - input 3.65 ns
     - input 3.65 ns
   * - ``res_valid``, ``res_data``, ``res_first``, ``res_last``
     - ``clk``
     - output 3.65 ns
     - output 3.65 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input 20 ns
     - input 20 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output 20 ns
     - output 20 ns
   * - ``scan_in``, ``scan_out`` bits 0 to 18
     - ``clk``
     - 1.0 ns (nothing captures the chains)
     - 10 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``reg_clk``
     - 1.0 ns (nothing captures the chains)
     - 10 ns
   * - ``rst_n``, ``reg_rst_n``
     - none
     - at most 5.0 ns to the reset synchronizers
     - at most 10.0 ns to every flop that they clear
   * - ``test_mode``, ``scan_en``
     - none
     - held at 0
     - held at 1

Both clocks carry 0.22 ns of setup and 0.05 ns of hold uncertainty, and the block is
timed with 5% OCV derates early and late. The register port crosses to ``clk`` through
two-flop synchronizers and needs no timing relation between the two clocks. These
budgets stand in the constraints (``constraints/ofdr_top_ports.sdc`` with the two mode
files) and in sign-off's limits for the block.

Power
-----

The block is fed on TopMetal2. VDD and VSS each have 32 horizontal straps, 5.0 um wide
at an 80 um pitch and 40 um apart from each other, that run the whole width of the die
and end on its west and east edges. The chip's grid must drop onto these straps. Inside,
vertical TopMetal1 straps over the arm and the channels join them to the Metal1 rails
and, through Metal5, to the SRAMs' Metal4 supply pins. Each partition's supply pins are
its own TopMetal1 straps (4.0 um wide at a 60 um pitch, VDD and VSS 30 um apart), which
the top's TopMetal2 straps cross with vias only.

The specification allows 3% of static IR drop per rail. It is shared between the
levels, 1.5% in the partition and 1.5% at the top, because their drops add. Each level
is analysed with ideal supplies at its own pins, so any drop in the chip's grid before
the top's TopMetal2 straps comes on top of these figures.

.. list-table::
   :header-rows: 1

   * - rail
     - partition (chan-r13)
     - top (top-r15)
     - sum
     - limit
   * - VDD
     - 0.04%
     - 0.12%
     - 0.16%
     - 3%
   * - VSS
     - 0.04%
     - 0.07%
     - 0.11%
     - 3%

Sign-off of top-r15 gives 132.34 mW for the block at the typical corner under the
testbench's sustained workload (each partition copy counted with the 25.18 mW of
chan-r13's own run). The figure rests on activity from a simulation without cell
delays, so glitch power is left out.

Keep-outs and halos
-------------------

The block's abstract obstructs every layer that the block uses over its whole outline,
up to TopMetal2, so no chip wiring can pass over it. The core is inset from the die edge
by 1.92 um on the west and east and by 3.78 um on the south and north. A cell's supply
rails reach 0.22 um beyond its row, and the top keeps every row 0.5 um clear of its own
macros for that reason (runs top-r3 and top-r5 shorted a rail into a partition). The
chip's rows should keep the same 0.5 um clear of the block's outline.

Inside the block, the flow keeps these areas free of logic:

- 20 um halos on the logic-facing sides of every SRAM. In the partition these are the
  south and east sides of the capture buffer, the north, south and east sides of bank 0
  and the north and east sides of bank 1. At the top they are the south, west and east
  sides of the window table and of the result buffer, whose north sides lie on a
  partition's edge.
- No rows under any macro. At the top, rows also stop 0.5 um short of a macro above or
  below them.
- The two 39.84 um channels between the partitions, where placement may fill at most
  10% of the area. They carry the clock trunk, the scan and reset wires and repeaters.

Scan and test mode
------------------

The block holds 20 scan chains of sg13g2_sdfrbp flops, each on a single clock and
ordered by placement. Chains 4N to 4N+3 run through ``u_chanN``, 16 to 18 through the
top's ``clk`` flops, and 19 through its ``reg_clk`` flops. The lengths below are those of
the final databases of chan-r13 and top-r15, as ``scripts/scan_shift`` shifted them.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 15, four in each partition copy
     - ``clk``
     - 639
   * - 16 to 18
     - ``clk``
     - 2,112
   * - 19
     - ``reg_clk``
     - 82

Both test controls are plain inputs. ``test_mode`` opens every clock gate through its
test input and bypasses every reset synchronizer, so that ``rst_n`` and ``reg_rst_n``
reach the flops straight from the pins. ``scan_en`` selects the scan input of every
flop. The tester holds ``test_mode`` high for the whole test, raises ``scan_en`` to
shift at 25 MHz on both clocks, and holds both resets inactive while the chains shift.
The longest chain takes 2,112 shift cycles, or 84.5 us at 40 ns. In functional use both
controls must be tied low. Sign-off times the ``func`` and ``shift`` modes only, so the
capture cycle with ``test_mode`` high and ``scan_en`` low is not timed as a mode of its
own.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and released
through two-flop synchronizers. Either can be asserted alone or both together, and the
minimum low time is 100 ns for each. The
release is synchronous, so ``clk`` must run for ``rst_n`` to end and ``reg_clk`` for
``reg_rst_n``. The partitions leave reset two ``clk`` cycles after the top's own logic,
each through a two-flop stage of its own next to the clock root.
What each reset clears and keeps, and how the ports behave around it, is specified in
the interface document (Resets).

Views
-----

``make views`` writes the hand-off views of each level into ``build/views/ofdr_chan/``
and ``build/views/ofdr_top/``. Every view is made from the level's final database and
from the extraction of the sign-off run that read that database. A ``README.txt`` in
each folder lists the files with the checksums of sign-off's inputs.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``ofdr_top.gds``
     - the layout that sign-off read, with filler cells
   * - abstract
     - ``ofdr_top.lef``
     - pins, obstructions, supply pins and pin antenna areas
   * - timing models
     - ``ofdr_top.slow.lib``, ``.typ.lib``, ``.fast.lib``
     - functional mode at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - netlist
     - ``ofdr_top.v``
     - final netlist with scan
   * - netlist for LVS
     - ``ofdr_top.pg.v``
     - the same with supply connections
   * - parasitics
     - ``ofdr_top.slow.spef``, ``.typ.spef``, ``.fast.spef``
     - sign-off's extraction at each corner
   * - constraints
     - ``ofdr_top.func.slow.sdc`` and the other mode and corner pairs, ``sdc/``
     - ``func`` and ``shift`` as sign-off timed them at each corner, and the source files

The partition's folder holds the same views under ``ofdr_chan``. The partition's
abstract, which the top was built with, carries the gate and diffusion areas of its pins
(``flow/lef_antenna.tcl``). Its ``test_mode`` pin has no gate area, because it drives no
gate inside the partition. The top's hand-off abstract counts the gates behind the
partition pins in its own.

Each timing model carries the level's own clock tree in its arcs from the clock pin,
with the earliest and latest insertion at its registers as clock tree path arcs. The
models leave out the ports' driving cell, so their latency starts at the clock pin
itself. The partition's models, written from chan-r13 with sign-off's extraction, give
these insertions from ``clk`` (ns):

.. list-table::
   :header-rows: 1

   * - corner
     - earliest
     - mean flop
     - latest
     - latest SRAM clock pin
   * - slow
     - 1.096
     - 1.246
     - 1.469
     - 1.449
   * - typ
     - 0.719
     - 0.817
     - 1.004
     - 0.977
   * - fast
     - 0.512
     - 0.581
     - 0.743
     - 0.712

The top's models, written from top-r15 in the same way, give these insertions from
``clk`` to its own flops, its SRAM clock pins and the partition clock pins (ns). The
partitions' flops lie behind their clock pins and are inside the partition's models.

.. list-table::
   :header-rows: 1

   * - corner
     - earliest flop
     - mean flop
     - latest flop
     - SRAM clock pins
     - partition clock pins
   * - slow
     - 4.289
     - 4.461
     - 4.812
     - 4.449 to 4.454
     - 3.183 to 3.199
   * - typ
     - 2.730
     - 2.842
     - 3.108
     - 2.831 to 2.833
     - 2.014 to 2.024
   * - fast
     - 1.884
     - 1.962
     - 2.182
     - 1.950 to 1.953
     - 1.368 to 1.373

``reg_clk`` reaches its flops at 0.352 to 0.378 ns (slow), 0.222 to 0.248 ns (typ) and
0.151 to 0.178 ns (fast) in the same models. The partition and top figures come from
the ``clock_insertion`` files that ``make views`` wrote beside the models from release
run r10's databases.

What the views leave out
------------------------

- The timing models cover the functional mode only. ``scan_en`` and ``test_mode`` carry
  no arcs, and the shift budgets of the scan ports are not modelled. The models carry
  no power data, no driving cell and no OCV derate, and they list the supply pins as
  plain inputs.
- The fast models pair cells at -40 C with SRAMs at -55 C, because the kit's only fast
  SRAM views are at -55 C. The kit has SRAM views at all three corners, so no timing
  figure here rests on a typical-only SRAM model.
- The abstract has gate and diffusion areas on its pins but no metal areas of the
  block's own wires, which sign-off checks inside the block.
- The GDS holds filler cells but no metal fill, and the kit's density rules were not
  run. The chip must fill the area and check density.
- Both netlists leave out the filler cells, which have no signal pins. Antenna diodes
  stay in.
- The slow and fast SPEF files scale all capacitance through their ``*C_UNIT`` (1.12 and
  0.88), as sign-off extracts them. A reader that ignores ``*C_UNIT`` gets the typical
  values.
- The written constraints name, at each corner, the register nearest the mean clock
  arrival, so the reference register can differ between corners. The source files in
  ``sdc/`` find that register with sign-off's helper, which they source.
