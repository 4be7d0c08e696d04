Ardmore-OFDR block plan
=======================

Ardmore-OFDR is the signal-processing core of a polarization-resolved Jones-matrix
OFDR analyzer, built in IHP SG13G2 for 137 MHz. It takes two 14-bit detector channels
and a k-clock phase from the ADC front end, resamples each state block to a linear
optical-frequency grid, windows it, transforms the four state and detector records with
a 1,024-point real FFT, forms the Jones matrix of every range bin and reports local
retardance and PDL for 512 segments per sweep.

The design has two levels. The channel partition ``ofdr_chan`` is hardened once and
placed four times (``u_chan0`` to ``u_chan3``). The top ``ofdr_top`` holds the ADC
interface, the k-clock tracker, the window table, the Jones stage, the eigen unit, the
result buffer and the register port. About 80,000 cells and 14 SRAMs are placed.

The port and register behaviour is specified in the interface document
(*Ardmore-OFDR interface*). This plan covers the function, numerics, schedule,
floorplan, clocking and power.

Normal operation
----------------

A sweep carries two input polarization states. Each state block is 1,024 sample pairs,
one pair every 10 cycles, so a state lasts 10,240 cycles and a sweep 20,480, with no
gap between sweeps at full rate.

.. list-table::
   :header-rows: 1

   * - instance
     - state
     - detector
     - quadrant
     - Jones element
   * - ``u_chan0``
     - 0
     - 0
     - NW
     - J11
   * - ``u_chan1``
     - 0
     - 1
     - NE
     - J21
   * - ``u_chan2``
     - 1
     - 0
     - SW
     - J12
   * - ``u_chan3``
     - 1
     - 1
     - SE
     - J22

Rows of the Jones matrix are detectors and columns are input states.

Cycles from the start of sweep k:

.. list-table::
   :header-rows: 1

   * - interval
     - activity
   * - 0 to 10,240
     - state 0 captured by ``u_chan0`` and ``u_chan1``
   * - 10,240 to 20,480
     - state 1 captured by ``u_chan2`` and ``u_chan3``; FFT of ``u_chan0`` and ``u_chan1``
   * - 20,480 to 24,576
     - FFT of ``u_chan2`` and ``u_chan3`` (budget 4,096 cycles)
   * - 24,576 to about 28,700
     - Jones pass of sweep k, one bin every 8 cycles; spectra released at its end
   * - 30,720
     - earliest FFT start of ``u_chan0`` and ``u_chan1`` for sweep k+1

A partition keeps its spectrum until the top releases it. If its next record is
complete while the spectrum is still held, the FFT start waits, and the capture buffer
keeps the record until the same state of the next sweep. The Jones pass therefore has
about 2,000 cycles of margin at full rate, and a late pass delays the next FFT instead
of corrupting a spectrum.

Results are written to the result buffer during the Jones pass and leave on the 32-bit
stream as the sink accepts them. A sweep whose Jones pass finds results not yet
transferred is dropped whole and counted, so the stream framing is never broken. The
Jones pass and the drop decision wait until the sweep's pair 2,047 has been taken, also
when its records end early, because an abort up to then cancels its spectra.

Special cases
-------------

- A sweep is aborted and counted on a framing error (state strobe misplaced or missing,
  or an ``adc_sweep`` before its 2,048th pair), on pairs closer than 10 cycles (the
  spacing flag), a short record, a phase jump or a partition overrun. An extra
  ``adc_sweep`` also starts the next sweep.
- An abort sends ``ctl_abort`` to the partitions whose latest armed record belongs to the
  aborted sweep. Each cancels that record, its FFT whether waiting or running, and its
  spectrum if held. A spectrum of an older sweep that is still in its Jones pass stays
  held. No stale spectrum can therefore be paired with the next sweep.
- Positions carry their sweep's parity from the tracker. Those of an aborted sweep that
  are still in the tracker or the window stage are dropped at the centre registers, from
  the cycle of the abort on, so none enters a record armed for a later sweep.
- A dropped sweep releases all four spectra at once and re-arms nothing, since capture of
  the next sweep has already begun.
- Disabling the engine lets a sweep that is being captured finish. The engine counts as
  disabled once that capture has ended; window table access is refused and flagged until
  then, and ``STATUS`` shows it.

Numerics
--------

All arithmetic is fixed point and defined bit for bit by the reference model
(``model/ofdr``). The main formats:

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - ADC samples
     - 14-bit two's complement
   * - k-clock phase
     - 16-bit unsigned, wraps; unwrapped into 32 bits per sweep
   * - resample fraction
     - 6 bits (64 interpolator phases)
   * - interpolator coefficients
     - 16-bit signed, scale 2^14, Lagrange over ``TAPS`` taps
   * - interpolated and windowed points
     - 16-bit signed
   * - window coefficient
     - 16-bit unsigned, scale 2^16, w[j] = w[1023-j]
   * - twiddle factors
     - 16-bit signed quarter-wave table, C[i] = round(32767 cos(2 pi i/1024)), i = 0 to 256
   * - spectrum bins
     - 16-bit signed real and imaginary, common scale 1/1024 in all four partitions
   * - Jones trace T
     - 35-bit complex, exact
   * - determinant product D
     - 37-bit complex mantissa and a 6-bit exponent
   * - result
     - retardance 16-bit unsigned (pi = 32768), PDL 16-bit unsigned (1/256 dB)

Resampling
  The tracker unwraps the phase from pair 0 of each sweep and keeps one grid of points
  ``g * STEP`` across both states. A grid point crossed between pairs I-1 and I gives a
  resample position with fraction ``floor((G - U[I-1]) * 64 / (U[I] - U[I-1]))``. A state's
  record is the first 1,024 crossings whose interval lies between local pairs ``TAPS/2``
  and ``1024 - TAPS/2``, so that every tap lies inside the block. A state with fewer such
  crossings is a short record. More than two crossings in one interval is a phase jump.

FFT
  The 1,024 real points x form z[m] = x[2m] + j x[2m+1]. A 512-point radix-2
  decimation-in-frequency FFT runs in place, one butterfly per cycle, and every pass
  scales by one half with rounding. Address L lies in bank parity(L) at word L[8:1], so
  both operands of every butterfly lie in different banks. A real-input split pass pairs
  Z[k] with Z[512-k] in place; for 170 of the 255 pairs both lie in one bank and the pair
  takes two cycles. Bin n is read from address bitrev(n). The Nyquist bin is dropped.

Jones stage
  For bin n the stage forms M(n) from the four spectra. State 1's record starts
  1,024 q + d grid steps after state 0's, with q of at least 1, because record 0's own
  1,024 crossings lie between the two starts. This turns state 1's bin n by
  2 pi d n/1024. The stage rotates the state-1 bins back by the same angle before forming
  M(n); without this, a fibre with no birefringence would show a retardance of
  2 pi d/1024 per segment. It then forms the trace T of M(n) adj(M(n-1)) and
  D = det M(n) det M(n-1), with the identity for n = 0.

  The rotation is exact only for scatter on a bin centre. Scatter at f = n + delta keeps
  a phase of 2 pi delta (q + d/1024), so scatterers within one bin take different phases
  and the two columns of M(n) decorrelate. No rotation per bin removes this, because both
  states share one sweep. A fibre without birefringence made of continuous scatter reads a
  median of 10,858 codes (1.04 rad) with the Hann window at d 64, and 16,193 codes
  (1.55 rad) with a flat window (``model/rayleigh_bias.py``, eight sweeps per case,
  q = 1). A floating-point chain gives the same within 600 codes. The local retardance of
  continuous Rayleigh scatter is therefore not measured.

Eigen unit
  The eigenvalues are the roots of l^2 - T l + D = 0. Retardance is
  ``|arg(l1 conj(l2))|`` and PDL is ``|20 log10(|l1|/|l2|)|``. Both are unchanged by a
  common scale of the product, so T is shifted by s bits and D by 2s bits per segment,
  with s from the larger of 2 msb(T) and msb(D). A single shift on both would change the
  eigenvalues. The unit shares one 7-stage CORDIC, one stage per cycle, over the 8-cycle frame of a segment; each entry goes round it twice.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ``adc_if``
     - top
     - west port registers, sweep and state framing, block length, pair spacing
   * - ``kclk_tracker``
     - top
     - phase unwrap, grid crossings, fraction divider, record rule, d
   * - ``window_ctrl``
     - top
     - window table reads and writes
   * - ``chan_feed``
     - top
     - samples, positions, coefficients and commands, registered at the centre
   * - ``sweep_ctrl``
     - top
     - sweep sequencer, arms, aborts, releases, Jones start, clock-gate enables
   * - ``jones``
     - top
     - bin reads, state-1 rotation, trace and determinant
   * - ``eigen``
     - top
     - eigenvalues, retardance and PDL
   * - ``result_buf``
     - top
     - result buffer and the 32-bit stream
   * - ``reg_port``, ``regs``
     - top
     - request capture on ``reg_clk``, handshake crossing, register file on ``clk``
   * - ``interp``
     - chan
     - ``TAPS``-tap polyphase interpolator
   * - ``window_pack``
     - chan
     - window multiply, rounding, four points per capture word
   * - ``chan_ctrl``
     - chan
     - record, FFT and spectrum state, status
   * - ``fft_ctrl``, ``butterfly``, ``real_split``, ``twiddle_rom``
     - chan
     - FFT passes, bank mapping, real-input split
   * - ``bin_port``
     - chan
     - bin reads with fixed latency

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_capture``, each partition
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 1,024 windowed points, 4 per word
   * - ``u_bank0``, ``u_bank1``, each partition
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - FFT data, then the 512-bin spectrum
   * - window table, top
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 512 coefficients of a symmetric window
   * - result buffer, top
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 512 results of one sweep

Each macro sits behind a wrapper with its BIST inputs tied off and its DLY inputs tied
to 1. Every SRAM output goes straight into a flop at the macro, because the slow-corner
clock-to-output of 5.25 to 5.45 ns leaves about 1.1 ns after derate and uncertainty.
SRAM inputs have negative setup and 0.85 to 1.05 ns of hold at the slow corner, so every
SRAM input is hold-critical and gets delay cells at the macro.

Bin read latency
----------------

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - 0
     - ``jones`` address register, top
   * - 1
     - partition input register
   * - 2
     - SRAM address captured by the bank
   * - 3
     - SRAM output register, next to the macro
   * - 4
     - partition output register, after the bank select
   * - 5
     - ``jones`` input register, next to that partition's pins

The latency is 5 cycles against the 6 allowed, and the same for all four instances by
construction.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 7.3 ns (``func``), 40 ns (``shift``)
     - core
   * - ``reg_clk``
     - 50 ns (``func``), 40 ns (``shift``)
     - register port, asynchronous to ``clk``

``clk`` enters at the centre of the south edge, and its trunk runs up the south channel
to the centre of the cross. Four partition feed gates sit next to the root, one per
partition, enabled by ``sweep_ctrl``. The I/O delays count from the neighbours' clock
latency, which our insertion delay must match: the target is a mean of 4.8 ns at the
slow corner and no sink above 5.1 ns. The padding sits in the shared trunk ahead of the
branch to the feed gates, so the unshared paths after it stay near 1.5 ns and their OCV
costs about 0.15 ns. The top's flops and SRAM clock pins are balanced to the partition
flops' arrival. SRAM clock pins are ordinary sinks.

The clock-tree stage builds this plan as follows.

- The tree builder gives macros a tree of their own that reaches them well ahead of the
  flops, so the SRAM clock pins are taken off the net and joined to the nearest leaf of
  the register tree once it is built. Leaf clusters hold at most 7 sinks, so the SRAM
  pin keeps the net within the kit's fanout limit of 8.
- At the top the feed gates are placed at the die centre and left out of the tree. They
  join the trunk at the root buffer's input, and each feed runs to its partition's clock
  pin through a buffer at the gate, one at the pin and one in between.
- The top tree and the feed branch are then balanced with delay cells on the early
  branch, counting each partition's mean flop latency behind its clock pin, and delay
  cells ahead of the branch pad the shared trunk up to the 4.8 ns mean.
- Timing is then repaired with propagated clocks, the scan enable released so that the
  shift paths get hold repair too, with a setup margin of 0.15 ns because sign-off's
  slow extraction carries 12% more capacitance than the flow's estimate.

Release 1.0 left the mean short of 4.8 ns: release run r2's clock report (top-r8 with
chan-r5, slow corner, sign-off's parasitics) gives 4.696 ns over every flop and SRAM
clock pin, 0.104 ns below the aim and so just outside the 0.1 ns band, with the latest
sink at 5.009 ns and 0.483 ns of skew across both levels. The ECO then added one cell
to the trunk in order of size, before the leaf buffers that set the latest sink. Since
release 1.0 it pads the trunk after the leaf buffers, and times every chain of one or
two cells ahead of the trunk driver (a single cell there adds 0.08 ns for sg13g2_buf_8
to 0.2 ns for sg13g2_buf_1), keeping the one nearest 4.8 ns with the latest sink within
5.04 ns on its own extraction, which leaves 0.06 ns of the 5.1 ns limit for the
difference to sign-off's (0.012 ns in release attempt r3). Release attempt r3's clock
report gives a mean of 4.778 ns, the latest sink at 5.051 ns and 0.440 ns of skew;
release attempt r4's 4.758 ns, 5.063 ns and 0.469 ns. Neither attempt is signed off
(their run records say why). Release runs r8 and r10 (releases 1.3 and 1.4, one layout)
give a mean of 4.717 ns, within the band, the latest sink at 5.057 ns and 0.524 ns of
skew.

The mean stops about 0.27 ns below the latest sink, which tails of about 2% of the
sinks set (348 above 4.9 ns in attempt r3): in each partition, the capture-side flops
in the corner farthest from the partition's clock pin (up to 5.051 ns in attempt r3),
and at the top the register-port flops that the ECO's leaf rule gave buffers of their
own (up to 5.042 ns). Balancing them (the leaf rule's sinks split onto the nearest
leaves of the tree, the partition's far leaves driven earlier) would let the mean reach
4.8 ns; neither is done.

``rst_n`` is asserted asynchronously and released through a synchronizer on ``clk``.
Each partition's reset passes a second two-flop stage of its own, so that its long wire
starts from a flop rather than from the far end of the core reset tree. The four stages
(``g_chan_reset[0..3].u_reset``) sit next to the clock root at the centre of the cross,
each on its partition's side of the south-north channel and two or three rows from the
centre, fixed there by the floorplan; their wires to the partitions' reset pins run
about 330 um each. Their registers are equal, so synthesis keeps them apart on
purpose: merged, one register drove all four partitions' resets across the die (release
1.0). Recovery and removal at each partition's flops are read by the flat-timing check
in the functional mode at both corners. ``reg_rst_n`` clears only the request flag of
the register port. The reset rules and minimum lengths are in the interface document.

Timing budgets
--------------

- Input delay 3.3 ns on the west ports leaves 3.78 ns to the first flop; output delay
  3.65 ns on the east ports leaves 3.43 ns from the last. Both count from the mean clock
  arrival, and the port registers sit next to their pins.
- West arm to centre and centre to east arm are about 1 mm each, so each crossing gets a
  register at the centre and a whole cycle.
- Register-port budgets are 20 ns on ``reg_clk``; scan ports get 10 ns in ``shift``.
- Partition inputs enter a flop and outputs leave one, so each partition port gets the
  larger part of the period outside the partition.
- Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and 0.22 ns
  uncertainty, must be within 5% of the period (WNS no worse than -0.37 ns) before the
  flow goes past placement.

Floorplan
---------

::

   north
   +-------------------+----+-------------------+
   | u_chan0   (R0)    | 40 | u_chan1   (MY)    |
   |            pins **| um |** pins            |
   +-------------------+----+-------------------+
   | adc_if kclk window| jones eigen | result   | east:
   | west: adc_, kclk_ | feed gates  | regs     | res_, reg_
   +-------------------+----+-------------------+
   |            pins **|    |** pins            |
   | u_chan2   (MX)    | 40 | u_chan3   (R180)  |
   +-------------------+----+-------------------+
                     south: clk, rst_n, scan

Partition outline
  First estimate: 16,000 cells at about 17 um2 give 272,000 um2. At 54% utilization of
  the core less macros and halos this needs 504,000 um2. The three macros take
  285,700 um2 and their 20 um halos on the logic-facing sides about 63,000 um2, so the
  core is about 852,000 um2, or 1,000 x 860 um. The scan-inserted netlist of run chan-p4
  has 366,300 um2 of cells (24,252 cells), so at 54% the core is 1,095.4 x 941.2 um and
  the die 1,099.2 x 948.8 um. The outline is fixed only at RTL freeze.

Partition arrangement (R0 copy, inner corner south-east)
  Capture buffer at the north edge with pins down, bank 0 right below it, and bank 1 at
  the south edge mirrored with pins up. The band between the capture buffer and bank 0
  is only four rows high and holds the capture buffer's read and write registers under
  its pins; their loads and drivers sit beside bank 0 in the east column, so no net
  crosses a bank (run chan-p4 has a record of why). The FFT logic sits between the two
  banks, and the interpolator, packer and port registers in the east column. All pins
  sit on the south edge next to the inner corner, so every copy presents them to the arm
  and none faces a 40 um channel.

Top outline
  Two partition widths plus a 40 um channel, by two partition heights plus the arm. The
  arm takes the larger of two heights: the top's cell area at 60% (643 um for the
  757,000 um2 of run top-p3) and the horizontal route demand (cell area times 1.7 um of
  route per um2, over the arm width, 3.69 tracks per um of Metal3 and Metal5 and 80%
  usable, 195 um). The plan's estimate of 320 um assumed 16,000 top cells; the top's own
  logic is about 44,600 cells, mostly the eigen unit and the Jones stage, so the die is
  2,242 x 2,567 um (see RTL freeze). The vertical arms are plain 39.84 um channels (the widest multiple
  of the site under 40 um); the south one carries the clock trunk and the scan wires.

Routing layers
  Partitions route Metal1 to Metal5. The top routes up to TopMetal1 and carries power on
  TopMetal2.

Power
-----

The IR-drop limit of 3% per rail is shared, 1.5% in the partition and 1.5% at the top,
since the drops add.

- Partition grid: Metal1 rails, Metal5 straps (also across the SRAMs' Metal4 supply
  pins), TopMetal1 straps as the block's supply pins.
- Top grid: Metal1 rails, Metal5 straps across its SRAMs, vertical TopMetal1 straps over
  the arm and both channels, and horizontal TopMetal2 straps. Metal1, Metal5 and
  TopMetal2 all run horizontally in SG13G2, so the TopMetal1 straps are what joins them.
  Each partition's TopMetal1 pins are joined from TopMetal2 by a macro grid of
  connections only.
- Idle: between sweeps the partition feed gates are off and the top's unit gates close.
  The trunk, the sequencer, the register port, the west port registers with strobe
  detection and the tracker's phase register stay clocked, so the first pair of the next
  sweep is taken. The unit gates open from the registered ``adc_sweep``, at least two
  stages ahead of ``chan_feed``. The idle limit is 15% of full-load standard-cell power,
  measured on the final netlist from the testbench's idle run.

Scan
----

Full scan with sg13g2_sdfrbp_1. Each partition has 4 chains, the top 3 on ``clk`` and 1
on ``reg_clk``, 20 in all, single-clock and ordered by placement. In ``test_mode`` the
clock gates open through their test input and the reset synchronizers are bypassed. No
chain ends on a synchronizer's first stage.

Size and TAPS
-------------

The size parameter is ``TAPS``, legal 2 to 8, with throughput unchanged. Cell counts of
``ofdr_chan`` before scan insertion, with Yosys's default mapping (kit macros as black
boxes):

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - flops
   * - 2
     - 13,758
     - 1,562
   * - 4
     - 18,234
     - 1,806
   * - 6
     - 20,142
     - 1,964
   * - 8
     - 22,159
     - 2,120

TAPS 2 and 4 lie equally near the estimate of 16,000 cells (2,242 and 2,234 away), so
we kept the planned 4. The flow's delay-oriented mapping gives 24,255 cells at TAPS 4
after the butterfly was pipelined (run chan-p4), so TAPS 2 would now lie nearer. At RTL
freeze we kept 4: the partition meets its outline, timing and routing at 4, and two
taps would give linear interpolation, whose accuracy against the four-tap grid was not
measured. The top's own logic is about 44,600 cells against the estimate of
16,000, mostly the eigen unit (about 16,000) and the Jones stage (about 11,000).

RTL freeze
----------

The RTL is frozen from the commit that records the routed runs chan-r3 and top-r1.
Later RTL changes need a reason from a report, a review or a failing test.

The outline follows from the frozen netlists. The die sizes and the arm height stand in
the flow settings; the top's floorplan stops on a die of another size, and the floorplan
check holds each die box to them.

- Partition: the scan-inserted netlist has 366,333 um2 of cells (24,252 cells). Its core
  less the three macros and their halos is 677,947 um2, so 54.0% utilization gives a
  core of 1,095.36 x 941.22 um and, with the edge margins of 1.92 um and 3.78 um, a die
  of 1,099.20 x 948.78 um, or 1,042,899 um2.
- Top: two partition widths, a 39.84 um channel and the 1.92 um edge margins give
  2,242.08 um. The arm takes the
  top's cells at 60% (660.6 um, against 200.8 um by horizontal route demand), rounded
  to rows at 661.50 um, so the height is two partition heights plus the arm and its
  margins, 2,566.62 um, and the die is 5,754,567 um2.

Size as built
-------------

The specification estimates about 80,000 placed cells, 16,000 in each partition copy and
16,000 of the top's own. The routed design places about 168,000, a little over twice
as many. The counts below are standard cells without filler cells and macros. They
include the clock trees, buffers, hold cells and antenna diodes that the flow adds.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - placed
     - run
   * - ``ofdr_chan``, each copy
     - 16,000
     - 24,252
     - 28,585
     - chan-r3
   * - ``ofdr_top``, own cells
     - 16,000
     - 44,607
     - 53,489
     - top-r6
   * - whole design
     - 80,000
     - 141,615
     - 167,829
     - top-r6 with chan-r3

The run table lists 103,427 cells for top-r6 because it counts every instance of the
final database. Besides the 53,489 standard cells that sign-off reports as placed, that
count holds 49,932 filler cells and the six macros (four partitions and two SRAMs).

Most of the excess is the top's own logic, at 2.8 times its estimate, and most of that
is the eigen unit and the Jones stage. In top-r6's final netlist they hold 2,497 and
1,648 of the top's 6,400 scan flops (65%). Synthesized alone with the top's synthesis
script on the frozen RTL, the eigen unit maps to 19,664 cells and the Jones stage to
17,962. Alone, each keeps some logic that the whole top removes (2,539 and 1,818 flops),
so their share of the top's 44,607 cells is somewhat smaller than these counts. Both
units work on wide complex products. The Jones stage rotates the state-1 bins and forms
the trace and determinant products of every bin with two-stage multipliers, and the
eigen unit adds the square root, the logarithm and the CORDIC of the eigenvalue step.

The partition is 1.5 times its estimate after synthesis. Its 24,252 cells follow from
TAPS 4, the pipelined butterfly and window multiply (run chan-p4) and full scan (see
Size and TAPS). Placement and routing then add 4,333 cells (18%) in the partition and
8,882 (20%) at the top.

The outline was fixed at RTL freeze from the netlists, not from the estimate.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - area (um2)
     - utilization
   * - ``ofdr_chan``
     - 1,099.20 x 948.78
     - 1,042,899
     - 54.0% at the start; 62.6% routed (424,537 um2 of cells, chan-r3)
   * - ``ofdr_top``
     - 2,242.08 x 2,566.62
     - 5,754,567
     - 59.9% of the arm at the start (top-r6); 915,717 um2 of cells routed (top-r6)

Against the first estimate of about 1,000 x 860 um, the partition is 21% larger in
area. At the top, the arm is 661.50 um instead of the plan's 320 um. With a 320 um arm
the die would have been 2,242.08 x 2,225.12 um, so the top's own logic makes the die
15% larger.

ECO 1: register-port reset
--------------------------

Release 1.1 clears ``reg_ack`` only through the core reset's ``reg_clk`` synchronizer
(``u_reg_port.u_ack_reset``). When ``reg_rst_n`` falls with ``reg_ack`` high, the
acknowledge stays high until the next ``reg_clk`` edge, and for as long as ``reg_clk``
is stopped, where the interface notes require it low while either reset is low. Chip
integration held the 1.1 database, so release 1.2 took the fix as a functional ECO on
1.1's routed top, with the RTL and bench changes as patches in ``eco/`` applied to a copy
of the sources. The change is now part of the RTL and the bench, and later layouts are
built from them. The ECO's patches and scripts stay in the tree outside the build; they
run at the commit that the README names for release 1.2.

The change
  ``reg_ack`` gets an asynchronous clear of its own, the AND of the two ``reg_clk``
  resets of the port (``reg_side_core_rst_n`` from ``rst_n`` and ``request_rst_n`` from
  ``reg_rst_n``). Each is asserted at once by its pin and released on ``reg_clk`` by its
  synchronizer, so the AND is too. In test mode both follow their pins, as before.
  ``reg_rdata`` keeps the core reset alone. Synthesis of the patched copy maps the
  change to one two-input AND gate whose inputs are existing nets. Every other register
  keeps its cone, which the equivalence check confirms.

Where its cells go
  The design has no spare cells, so the gate is a new cell in the base layers and the
  ECO changes every layer. The gate takes the run of fill cells nearest the ``reg_ack``
  register that is wide enough for it, with every existing cell locked. Its inputs join
  the request reset net at its root and the core reset net at the buffer-tree branch
  that already reached ``reg_ack``, so that the new wires stay short.

What stays frozen
  Ports, pin shapes and pin order, die and core outline, the clock tree, the four
  partitions and the scan chains, and the place of every cell that is not fill. Only the
  nets whose pins change are routed again. The netlist changes by the gate and one
  register's reset pin, and the base layers by the gate and the fill it replaces.

The ECO's own targets follow from the change. Sign-off's frozen check counts logic
cells and wires against 1.1's database; fill cells are not counted there, and the ECO
stage's log names those it replaces.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - derivation
   * - cells added
     - 1
     - the patched netlist's cone is one two-input AND gate
   * - cells removed, resized or moved
     - 0
     - every existing cell is locked
   * - nets rerouted
     - 3
     - the request reset net, the core reset branch that loses ``reg_ack``, and the gate's output
   * - fill cells replaced
     - at most 5
     - the gate is five sites wide, and a fill cell is at least one site wide
   * - timing, power, clock
     - release 1.1's limits
     - the ECO configuration includes the same limits; the reset path of ``reg_ack`` runs at ``reg_clk``'s 50 ns period

The router reads 1.1's clock wires beside the rails as breaking the clock tree's
double-spacing rule, although the kit's rules hold there, and in a first trial it
rerouted 15 nets far from the change, nine of them clock nets. The ECO stage therefore
lifts the clock nets' non-default rules while it routes and puts each clock wire back
as it was, with its rule, before it writes the database.

Verification
------------

The reference model comes first and generates the test vectors. The top-level
testbench is written from this plan and the interface document and checks the RTL
against the model's vectors. It has twelve runs, one of them the sustained workload,
and the design review names the run that covers each case.
