Design review
=============

The block plan was reviewed against the requirements by reading, in passes on normal
operation, limits, errors and mode changes, and the budgets. Each finding was worked as
a concrete case and the plan was corrected. A second reading added cases S1 to S4. The
last column names the test or run that covers each case; the status column says whether
that test or run has been done.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Metal1, Metal5 and TopMetal2 all run horizontally, so no top strap crossed a rail; rows, trunk buffers and top SRAMs were unpowered
     - high
     - vertical TopMetal1 straps over the arm and both channels
     - top power-grid stage; signoff grid and ir
     - signoff grid and ir pass at both levels (chan-r3; top-r6: 0.083% on VDD, 0.072% on VSS with ideal supplies at the TopMetal2 pins)
   * - R2
     - idle gating stopped ``adc_if``, so pair 0 of the next sweep was lost
     - high
     - west port registers, strobe detection and tracker phase register on the free clock; unit gates open from the registered strobe
     - bench ``test=idle``
     - passes on RTL
   * - R3
     - an extra ``adc_sweep`` in state 1 left state-0 spectra held forever
     - high
     - an aborted or dropped sweep releases its spectra and re-arms capture
     - bench ``test=malformed``
     - passes on RTL
   * - R4
     - a read acknowledged just before ``rst_n`` reached ``reg_ack`` during core reset
     - high
     - ``rst_n`` also clears the acknowledge synchronizer and ``reg_ack``
     - bench ``test=core_reset``
     - passes on RTL
   * - R5
     - one shift on both T and D changed the eigenvalues (diag(4,1) gave 0 dB)
     - high
     - T shifts by s and D by 2s
     - model cases diag(4,1) and diag(1,-1); bench sweep with those segments
     - model cases and bench sweep 4 pass on RTL
   * - R6
     - SRAM inputs miss hold by up to 0.75 ns from a flop at the macro
     - medium
     - delay cells on every SRAM input, counted in the hold budget
     - hold at both corners after the tree; hold-buffer area script
     - sign-off hold +0.052 ns (chan-r3) and +0.046 ns (top-r6) at the fast corner, SRAM inputs included; hold cells 0.95% and 0.96% of cell area
   * - R7
     - the real split pairs Z[k] and Z[512-k] in one bank for 170 pairs
     - medium
     - such a pair takes two cycles
     - bank-port assertion in the FFT unit bench; spectra against the model
     - passes (FFT unit bench, 3,091 cycles)
   * - R8
     - nothing held a record to 1,024 positions
     - medium
     - record rule with a start after pair ``TAPS/2-1`` and a short-record abort
     - bench ``test=malformed`` (short and jumping phase)
     - passes on RTL
   * - R9
     - retardance pi wrapped to -pi in a signed field
     - medium
     - unsigned field
     - bench sweep with a half-wave segment
     - passes on RTL (code 32747 for a segment whose exact value is 32768, from bin quantization)
   * - R10
     - 4.0 ns insertion against the neighbours' 5.1 ns made outputs change early
     - medium
     - mean insertion 4.8 ns, no sink above 5.1 ns, padding in the trunk
     - clock report script on the routed top
     - clock report on top-r6 and chan-r3 with sign-off's slow parasitics: latest sink 4.888 ns (limit 5.1), mean 4.600 ns, 0.20 ns under the 4.8 ns target (the trunk was padded on placement parasitics); partition clock pins 3.126 to 3.166 ns
   * - R11
     - 3.1 ns of unshared clock path cost 0.31 ns OCV and failed hold on 430 cross-level bits
     - medium
     - padding before the branch, short unshared branches, port registers within 0.3 ns of the mean
     - flat timing at both corners; signoff clocks
     - flat timing of top-r6 with chan-r3, both modes, slow and fast: setup +0.077 ns, hold +0.046 ns; skew across both levels 0.455 ns; signoff clocks pass at both levels
   * - R12
     - 14 um2 a cell and an unstated halo gave 67% utilization
     - medium
     - 17 um2 a cell, 20 um halos, about 1,000 x 860 um, resized from the scan netlist
     - utilization script on the partition floorplan
     - 54.2% on chan-p3
   * - R13
     - ``reg_rst_n`` cleared address and data while the core took the request
     - medium
     - ``reg_rst_n`` clears only the request flag
     - bench ``test=reg_reset``
     - passes on RTL
   * - R14
     - a core reset mid-stream joined a partial sweep to the next one
     - medium
     - ``res_first`` marks segment 0
     - bench ``test=core_reset``
     - passes on RTL
   * - S1
     - state 1's record starts d grid steps after state 0's; the ramp adds 2 pi d/1024 of false retardance per segment
     - high
     - one grid across both states; ``jones`` rotates state-1 bins by -2 pi d n/1024
     - model identity case; bench sweep with a different d
     - model identity case passes with a flat window; see the note below
   * - S2
     - an abort during the state-0 FFT left a stale spectrum that was paired with the next sweep
     - high
     - ``ctl_abort`` cancels a running or waiting FFT and its record
     - bench ``test=malformed`` (extra ``adc_sweep`` at cycle 11,000); partition bench abort during FFT
     - passes on RTL
   * - S3
     - a record whose last position needs samples past the block counted as complete
     - medium
     - eligible intervals end at local pair ``1024 - TAPS/2``
     - tracker unit bench; bench short-record sweep
     - tracker unit bench passes; bench short-record sweep passes
   * - S4
     - disabling mid-sweep let the window change under a running capture
     - medium
     - a running sweep finishes; window access refused and flagged until capture ends; ``STATUS``\[3]
     - bench ``test=regs``
     - passes on RTL (bench and top unit bench)

The rotation of S1 is exact only for signal that lies on a bin. Window leakage from
neighbouring bins keeps a column phase of 2 pi d (f - n)/1024, so with the Hann window a
fibre without birefringence still reads about 2 pi d/1024 next to a single reflector,
and a Rayleigh section reads a median of about 850 codes (0.08 rad) against about 1,100
without the rotation. Removing the rest needs records that start on the same grid phase;
this is a known weakness of the present plan.

"Passes on RTL" means the named bench run passes under the sign-off command's bench
check. The partition's final netlist passes the bench in sign-off's gate simulation
(chan-r3); no gate-level run of the top has been made.
