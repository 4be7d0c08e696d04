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
     - state 1's record starts 1,024 q + d grid steps after state 0's; the ramp adds 2 pi d/1024 of false retardance per segment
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
   * - C1
     - the second stage of the acknowledge synchronizer loses its reset; a stale acknowledge held over a core reset with stopped clocks would cut the next write (mutant 30 survived)
     - test gap
     - none in the RTL; bench ``test=core_reset`` applies the core reset with both clocks stopped, from an idle port and from an acknowledge still in the synchronizer, and checks ``reg_ack`` and ``res_valid`` while it is held
     - bench ``test=core_reset``; sign-off's mutants check
     - bench passes on RTL and netlists; sign-off mutants 26 of 30 (release run r1)
   * - C2
     - a reset of either domain, or both, in any cycle of a register access could lose, repeat or corrupt it; the bench tried two offsets a seed
     - test gap
     - none in the RTL; bench ``test=both_resets`` steps ``reg_rst_n`` alone, ``rst_n`` alone and both through every clock period of one write and one read (336 steps a seed), with a request in the first ``reg_clk`` cycle after release
     - bench ``test=both_resets``
     - bench passes on RTL and netlists (release run r1)
   * - C3
     - the partition's abstract had no antenna data, so the top's check missed partition gates on nets across the edge; a stricter copy of the kit's deck flagged two on top-r6 (ratios 227 and 200.5)
     - medium
     - a diode beside every gate that a partition input reaches; ANTENNAGATEAREA and ANTENNADIFFAREA on every pin of the abstract
     - sign-off's antenna check at both levels; stricter deck on the release GDS
     - sign-off antenna passes at both levels (release runs r1, r2 and attempt r3); the stricter deck flags no gate at the partition's edge on release run r1's top GDS, release run r2's partition GDS or release attempt r3's GDS of either level (its one remaining flag, inside an SRAM, is C11)
   * - C4
     - synthesis mapped with the kit's Liberty 0.1.4 while repair and sign-off read the platform's 0.1.3
     - low
     - one copy, the platform's, for synthesis, the physical flow and the own scripts
     - partition placement in trial chan-d1
     - placed WNS -0.009 ns (27,562 cells) against chan-r3's -0.219 ns (27,579 cells)
   * - C5
     - the trunk was padded on placement parasitics and the partition's latency held its port's driving cell, so the routed mean insertion was 4.60 ns against the plan's 4.8 ns
     - medium
     - partition latency counted from its clock root; the ECO pads the trunk on routed parasitics while the latest sink stays within 5.02 ns
     - own clock report on the release run
     - clock report on release run r1: mean 4.695 ns, latest 5.008 ns, skew 0.484 ns
   * - C6
     - the flow's fast parasitics were 0.786 of nominal, not 0.88, since ``adjust_rc`` scales the extracted values
     - low
     - fast factor 0.88 in the final outputs and the ECO's extraction
     - partition's fast view; sign-off hold at the top
     - sign-off hold passes at both levels (release run r1)
   * - C7
     - the idle-power step stopped in OpenSTA's VCD reader on the SRAM models' real variables
     - medium
     - the cut drops real and parameter variables and refuses any line that the reader could misread; the step fails on reader warnings or a low annotation count
     - own idle-power check
     - idle power 7.2% on release run r1
   * - C8
     - the own clock report counted the SRAM clock pins twice and the partition's sinks through its port's driving cell (0.19 ns)
     - low
     - sinks counted once, from the partition's clock root; both corners reported
     - own clock report
     - clock report passes on release run r1
   * - C9
     - the partition's ECO ended at -0.005 ns after rerouting its resized cells, and with a larger margin its buffering stopped on RSZ-0074
     - medium
     - both levels take the same ECO without buffering; the partition repairs to 0.15 ns
     - trial chan-d2; release run
     - partition SIGNOFF PASS (release run r1, chan-r4)
   * - C10
     - an SRAM mask input of the result buffer slewed 0.653 ns against its own 0.5952 ns limit, which no ECO rule looked at
     - medium
     - both ECO rounds buffer every SRAM input beyond 90% of that limit beside its pin
     - sign-off electrical at the top
     - closed: sign-off's electrical check passes at the top in release attempt a2 (top-a2) and release run r2 (top-r8, SIGNOFF PASS); four SRAM inputs buffered, the worst SRAM input then 0.512 ns (``u_window_ctrl.u_table.u_macro/A_ADDR[3]``, top-a2)
   * - C11
     - the flow's antenna check leaves out the SRAM's own Metal2 behind each input pin; the kit's deck made stricter read 260 against 200 (184 from Metal4, 75 from Metal2, nearly all inside the SRAM) at bank 0's ``A_ADDR[4]`` in every partition copy of release runs r1 and r2, whose gate side reaches its driver only through a Metal5 jumper; the flow's check read 185.75
     - medium
     - every SRAM input that logic drives gets a diode, fixed in the first rows beyond the halo on the pin's side (248 a partition, at most 31.6 um from the pin); a first trial legalized them up to 200 um away
     - the stricter deck on the release GDS of both levels; sign-off's antenna, DRC and LVS checks
     - closed: the stricter deck flags nothing on the GDS of release attempts r3 and r4 at either level (partition 6 minutes, top 21 minutes each); sign-off passes antenna, DRC and LVS at both levels in both attempts
   * - C12
     - the ECO padded the trunk with cells in order of size and stopped at one sg13g2_buf_4, before the leaf buffers that set the latest sink: mean insertion 4.696 ns in release run r2, 0.104 ns below the plan's 4.8 ns
     - low
     - the padding runs after the leaf buffers and times every chain of one or two cells ahead of the trunk driver, keeping the one nearest 4.8 ns with the latest sink within 5.04 ns
     - own clock report on the release run
     - closed: release attempt r3 mean 4.778 ns, latest 5.051 ns, skew 0.440 ns; release attempt r4 mean 4.758 ns, latest 5.063 ns, skew 0.469 ns
   * - C13
     - the ECO's first round rerouted two output registers' nets after resizing their loads, and they grew from 0.177 to 0.292 pF and from 0.179 to 0.275 pF; sign-off's capacitance check failed them at the top in release attempt r3 (335 and 316 fF at the pin, limit 300 fF), since the second round kept the database once hold was met
     - medium
     - the second round, on its own extraction, also buffers drivers beyond 0.9 of the load limits
     - sign-off's electrical check at the top
     - closed: sign-off's electrical check passes at the top in release attempt r4 (19 of 19); the round's load buffers then slowed a setup path (C14)
   * - C14
     - the second ECO round's seven load buffers and 60 rerouted nets left one register-port path of the top at -0.010 ns at sign-off in release attempt r4 (``core_addr[7]`` to ``u_regs.win_addr[2]``, through five sg13g2_buf_1 fanout buffers); the round repaired hold only
     - medium
     - the second round repairs setup by sizing after its load buffers, as the first does, and is not skipped while setup misses on its extraction
     - sign-off's slack check at the top
     - closed by release run r5 (f749b86, top-r11): the first round left setup at -0.004 ns on the flow's extraction, the second round's sizing brought it to +0.080 ns, and sign-off's slack check passes at the top (setup +0.080 ns, hold +0.057 ns)
   * - C15
     - the partition's setup slack fell from +0.177 ns (release run r2, chan-r5) to +0.027 ns (attempt r3) and +0.013 ns (attempt r4), worst path in the capture packer (``u_pack.upper_1[1]`` to ``pack_point[2]``). Placement and clock tree were the same as in r2 (+0.094 ns after the tree in both); the 248 SRAM input diodes, fixed at their pins' x at global route, took 140 sites in the two rows under the capture buffer's halo that hold its read register, and the legalizer pushed the packer's write-data drivers and fanout buffers east: in r4's final database ten of the partition's worst twenty setup paths are packer paths whose cells moved 37 to 124 um from their places after the tree, against at most 22.6 um in r2's; launch and capture clock arrivals differ by under 0.03 ns
     - medium
     - the diodes are placed at the floorplan, before global placement, in the free sites nearest their pins (all 248 within 6.2 um), fixed, and joined to their pins' nets at global route; the placer and the repairs then work around them. Placed into free sites only after placement, 74 of them found none within 40 um
     - the partition's slack in the release run
     - closed by release run r5 (f749b86, chan-r8): partition sign-off setup +0.137 ns, now set by the reset input at its 4.0 ns budget (recovery); the worst register path +0.303 ns, the packer's worst +0.322 ns, its cells moved at most 75.6 um after the tree (``scripts/worst_paths.tcl``); flat timing at the top +0.080 ns
   * - C16
     - synthesis merged the four equal partition reset synchronizers into one (``g_chan_reset[0].u_reset``), so one register drove all four partitions' resets across the die, where the plan gives each partition its own; in attempt r4's flat timing every partition's recovery and removal path starts at that one register (slow corner: recovery +2.664 to +2.922 ns, removal +1.669 to +1.905 ns)
     - low
     - top synthesis keeps the synchronizers' registers apart (the RTL is unchanged), the floorplan fixes each pair beside the clock root on its partition's side, and the flat-timing check reads recovery and removal at each partition's flops in the functional mode at both corners (with partition 0's reset pin tied high in attempt r4's netlist it fails: no recovery path through ``u_chan0/rst_n``)
     - the flat-timing check in the release run
     - closed by release run r5 (f749b86, top-r11): eight synchronizer registers in the netlist, each partition's recovery and removal paths start at its own ``g_chan_reset[N].u_reset.stage2_reg``; recovery +2.305 to +2.880 ns and removal +1.884 to +2.340 ns at the slow corner, recovery +5.251 to +5.436 ns and removal +0.716 to +0.869 ns at the fast corner
   * - C17
     - ``reg_ack`` is cleared only through the core reset's ``reg_clk`` synchronizer, so when ``reg_rst_n`` falls with ``reg_ack`` high, ``reg_ack`` stays high until the next ``reg_clk`` edge, and for as long as ``reg_clk`` is stopped, where the interface notes require it low while either reset is low; the bench's monitor allowed that edge. With the strict monitor, release 1.1's RTL fails runs ``test=reg_reset`` (seeds 1 and 2) and ``test=both_resets`` (seeds 3 and 4) with ``reg_ack 1 just after reg_rst_n fell``, and so do its synthesized and final netlists in sign-off's gate simulation
     - medium
     - ECO 1 on release 1.1's routed top: ``reg_ack`` is cleared by the AND of both ``reg_clk`` port resets, one new gate beside the register; the bench patch checks ``reg_ack`` 0.5 ns after either reset falls and on every change while a reset is low, and resets each of the three ways with a read acknowledged, with ``reg_clk`` running and stopped
     - sign-off of ``ofdr_top_eco1`` (bench, gatesim, equiv) and its faults ``eco1_without_fix`` (RTL patch left out: bench fails) and ``eco1_release_1_1_netlist`` (1.1's netlist: gatesim fails)
     - closed in release 1.2: in release run r6 (eco1-r1) the strict bench and gate simulation pass on the ECO, equiv proves the patched RTL's netlist against the ECO's, and both faults are caught (``reg_ack 1 just after reg_rst_n fell``)
   * - C18
     - ``sweep_ctrl`` started a sweep's Jones pass, or dropped it, as soon as its four spectra were held, while the sweep was still being captured. A later abort (close pair, misplaced ``adc_state``, phase jump, early ``adc_sweep``) cancelled the spectra under the running pass, which streamed 512 words, partly zero, and counted the sweep as written; with the result buffer full, the sweep was counted as both dropped and aborted
     - high
     - a complete bit per sweep tag, set when the tracker reports pair 2,047; the pass and the drop decision need it and no abort. A phase jump or short record that the tracker reports for the sweep before, after the next has started, aborts that sweep
     - bench ``test=aborts`` (late aborts on pairs 2,043 to 2,047 of a fast sweep, for each cause, one with the sink stalled)
     - passes on RTL and in release run r8 (top-r13, bench and gate simulation); fails on release 1.2's RTL (``result word 27f30000 with no sweep expected``, ``register 07 reads 00000001, expected 00000000``)
   * - C19
     - at full rate, an ``adc_sweep`` 10 cycles after pair p-1 left the second position of an interval with two crossings in the tracker's divider; it reached the state-0 partitions in the cycle of the new arm and became point 0 of the new record, so every result of the new sweep was wrong
     - high
     - positions carry their sweep's parity through the tracker and the window stage; ``chan_feed`` drops those of a cancelled sweep from the cycle of the cancel until the next sweep of that parity starts
     - bench ``test=aborts`` (early ``adc_sweep`` on the first pair from 20 whose interval before it holds two crossings, p = 67 at TAPS 4) and ``scripts/bench_taps``
     - passes on RTL at TAPS 2, 3, 4 and 8 and in release run r8 (top-r13); fails on release 1.2's RTL (``sweep file 0 segment 4 res_data 6b540cc3, expected 60000303``)
   * - C20
     - ``ofdr_top`` instantiated its partitions without a parameter, so at another TAPS they stayed at 4 under a tracker at the top's TAPS; make passed TAPS only to the partition's synthesis
     - medium
     - one macro, ``OFDR_TAPS``, sets the TAPS of both levels (a hardened partition takes no parameter override); make passes its ``TAPS`` to both syntheses and to ``scripts/bench_taps``
     - ``scripts/bench_taps 2`` in CI (sweep 0 against the model's TAPS 2 results)
     - passes; fails on release 1.2's RTL (``sweep file 0 segment 3 res_data 60000303, expected 0000ffff``)
   * - C21
     - the outline was not fixed: the partition's core was sized again from each netlist and the top's arm from its own cell area, and nothing checked the die box
     - medium
     - the die sizes and the arm height in the flow settings; the top's floorplan stops on another die; the floorplan check holds both die boxes; sign-off's goals ``die_width_um`` and ``die_height_um`` at both levels
     - ``scripts/check_floorplan.tcl`` (CI and the own checks); sign-off goals
     - release run r8: goals pass at both levels and the floorplan check passes on both floorplans (26 of 26); the check fails on a partition floorplan 0.48 um narrower and on a changed setting
   * - C22
     - at TAPS 2 state 1's last eligible pair is pair 2,047, so a short state-1 record and "pair 2,047 taken" came in one tracker event; ``sweep_ctrl`` loaded ``LAST_D`` with the d of the sweep that this event aborted and set its complete bit. ``ABORT_COUNT``, ``ERR_FLAGS[1]`` and the stream were right. At TAPS 3 to 8 the short record is found on an earlier pair and the tracker halts
     - medium
     - the tracker reports a sweep as completed on pair 2,047 only without a jump or a short record in the same event; the short-record term stands where a short record can fall on pair 2,047 (state 1's last eligible pair is pair 2,047, TAPS 2)
     - bench ``test=short_end`` in ``scripts/bench_taps`` (TAPS 2 in CI): a good sweep 0, then the fast sweep with its phase frozen from a state-1 pair before its record completes, ``LAST_D`` read after the abort
     - passes on RTL at TAPS 2, 3, 4 and 8 (``scripts/bench_taps``); fails on release 1.3's RTL at TAPS 2 (``register 0a reads 0000031f, expected 00000013``: the fast sweep's d 799 against sweep 0's 19). The short-record term is in the event logic only where TAPS is 2, so at TAPS 4 release run r10 rebuilt release 1.3's netlists and layout, and sign-off's equivalence check compares the repaired RTL with them (6 of 6 items at the top)

The rotation of S1 is exact only for scatter on a bin centre. State 1's record starts
1,024 q + d grid steps after state 0's, so scatter at f = n + delta keeps a phase of
2 pi delta (q + d/1024), and scatterers within one bin decorrelate the two columns of
M(n). A fibre without birefringence made of continuous scatter reads a median of 10,858
codes (1.04 rad) with the Hann window at d 64 and 16,193 codes (1.55 rad) with a flat
window; one scatterer on each bin centre reads 2,912 codes at d 64 and 910 at d 20
(``model/rayleigh_bias.py``). The bit-exact model and a floating-point chain agree
within 600 codes, and the design matches the model bit for bit on the bench's vectors. The test vectors' "Rayleigh section"
is such a bin-centred stimulus, one scatterer on each bin centre, and hides the effect.
No rotation per bin removes it, because both states share one sweep, so the local
retardance of continuous Rayleigh scatter is not measured. This is a known weakness of
the present plan.

"Passes on RTL" means the named bench run passes under the sign-off command's bench
check. The partition's final netlist passes the bench in sign-off's gate simulation
(chan-r3); no gate-level run of the top has been made.

Of the top's mutants, four survive the draw and were worked through from the RTL. The draws
of release runs r8 and r10 leave mutants 16, 17, 19 and 24, the same four mutations as
the earlier releases (release 1.1 numbered the last one 23).
Mutant 16 removes the reset of ``u_chan2.arm_q``, which
still takes 0 on the first partition clock edge, since every clock gate is open in reset
and the partition leaves reset four or more ``clk`` edges after ``rst_n``. Mutant 17
holds a feed gate's test input at 1, so partition 0's clock runs between sweeps; only
idle power shows it, and the bench may not look inside the design. Mutant 19 inverts a
hold bit of the eigen ``segment_delay`` stage, which flips seven times between loads and
is restored. Mutant 24 inverts ``isqrt`` ``lower_cycles[2]``, whose counter then never
reaches zero between starts either. No legal input makes 16, 19 or 24 visible at the
ports; for 17 none was found, and none was proved absent.

The control draw of the same runs leaves one survivor, mutant 105, which holds
``valid_1`` at 1 in the capture write of partition 1's packer (``cap_wr <= valid_1 &
~flush``). The capture address, lane and point registers change only with a valid
point, so each extra write puts the last point back into the word and lane that it was
written to, with the same value; the FFT's read has the port whenever it reads, and a
record is read only once it is complete, after every word has been written anew.
Reading the RTL finds no input that makes it visible at the ports, and the bench, which
sees only the ports, cannot catch it; only the capture buffer's power changes. This is
reasoning from the RTL, not a proof of equivalence.

Weaknesses found in this work and left open:

- Removal of the resets in shift mode is left to the tester and not simulated.
- The strict register-port monitor of ECO 1 shows release 1.1's defect only in the tests
  that apply ``reg_rst_n`` with ``reg_ack`` high, since the core reset alone already
  cleared ``reg_ack`` at once in 1.1 through its synchronizer's asynchronous clear. The
  monitor checks ``reg_ack`` 0.5 ns after a reset falls in simulation without cell
  delays; the gate's delay in the layout is left to timing (in release run r6 the
  clear of ``reg_ack`` has +0.343 ns of removal slack at the fast corner and +47.6 ns of
  recovery slack at the slow one). On 1.1's RTL the two-reset test reaches the bench's limit
  of ten errors before its new step, so that step was not seen to fail on 1.1.
- On release 1.2's RTL the ``aborts`` run reaches the bench's limit of ten errors after
  the first two late-abort causes, so the phase jump, the ``adc_sweep`` on pair 2,047 and
  the early ``adc_sweep`` were seen to fail there only with the limit raised in a copy of
  the bench that was not kept. ``DROP_COUNT`` is checked as an absolute count, so one
  wrong drop repeats at every later check.
- The early ``adc_sweep`` is tested at one pair p only. An interval with one crossing, and
  a gap of 11 cycles or more, are not tested.
- The path in which the tracker reports a phase jump of the sweep before after the next
  sweep has started is not reached by any test. If it meets an abort of the current
  sweep in the same cycle, ``ABORT_COUNT`` counts one abort for the two.
- At a TAPS other than 4 only sweep 0 can be checked, because the model writes the other
  sweeps' results at TAPS 4 only. ``scripts/bench_taps`` runs the late aborts, the early
  ``adc_sweep`` and the short record on the last pair (``test=short_end``) there; the
  sign-off bench, coverage, mutants, the power workload and the own simulations run at
  TAPS 4.
