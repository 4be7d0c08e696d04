release-r8: make signoff from a clean checkout of 37b628a (chan-r11, top-r13)
=============================================================================

Release: 1.3 (build commit 37b628a, record commit a070cc4). This is the run that signed
release 1.3 off.

Commit 37b628a holds the repaired RTL (design review C18 to C20), the frozen outline in
the flow settings and the floorplan check (C21), the ``reg_ack`` clear of ECO 1 in the
RTL and bench, and the bench's new run ``test=aborts``. ``make signoff NUM_THREADS=11
SIGNOFF_SIDE_JOBS=4`` ran from a fresh clone of that commit with an empty build folder,
started 01:43:25 and ended 04:51:44 (3 h 8 min 18 s by the shell's ``time``): both levels from RTL
to GDS, the partition's sign-off beside the top's layout, the top's sign-off beside the
idle-power simulations, and the nine own checks. ``make`` ended with exit status 0.
Release attempt r7 (``runs/release-r7.rst``) had been stopped before it.

Beside it ran, with their own folders: the test command from another clean clone
(01:44:40 to 02:00:40, 13 passed, 0 failed), in this checkout with their own ``--out`` folders the
partition's ``--release`` run (02:41:55 to 02:56:57) and the top's (03:57:27 to 04:16:30), and
the stricter antenna deck of the flow notes on the top's GDS (04:07:45 to 04:30:08).

Sign-off
--------

::

   SIGNOFF PASS ofdr_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ofdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ofdr_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofdr_top: 31 passed; not applicable: frozen, rebuilt, faults

The goals now hold each die to the frozen outline (``die_width_um`` 1,099.20 and 2,242.08
um, ``die_height_um`` 948.78 and 2,566.62 um); both pass. The run's ``--record``
rewrote both levels' rows of ``runs/signoff.csv``; the ``ofdr_top_eco1`` rows of release
1.2 stay as they were.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (chan-r9, eco1-r1)
     - release 1.3 (chan-r11, top-r13)
   * - partition setup / hold (ns)
     - +0.137 / +0.052
     - +0.161 / +0.052
   * - top setup / hold (ns)
     - +0.080 / +0.057
     - +0.052 / +0.059
   * - top synthesized cells
     - 44,550
     - 44,381
   * - placed cells, partition / top
     - not recorded
     - 28,913 / 53,643
   * - top cell area (um2)
     - 918,598
     - 918,847
   * - power at full load, typical (mW)
     - 132.19
     - 132.34
   * - top mutants, control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - flat timing setup / hold (ns)
     - +0.080 / +0.052
     - +0.052 / +0.052
   * - clock: latest sink / mean / skew (ns)
     - 5.029 / 4.677 / 0.554
     - 5.057 / 4.717 / 0.524
   * - idle power
     - 7.2%
     - 7.1%
   * - IR sum, VDD / VSS
     - 0.11% / 0.10%
     - 0.16% / 0.11%

The partition's netlist is release 1.2's, byte for byte. Its die and core now come from
the settings rather than from the cell area, which gives another layout (the floorplan
report is unchanged: 1,099.20 x 948.78 um, 54.0%). Trial chan-d5 of the same RTL, stopped
at the ECO stage, gave the same placement, tree and route reports, so the flow still
repeats at 11 threads.

At the top the tree's padding found one sg13g2_buf_8 for the trunk (mean 4.694 ns,
latest 5.032 ns at the ECO stage's estimate), and the second ECO round added 7 cells.
The top's arm stays at 661.50 um; its estimates were 660.2 um by area and 200.7 um by
route demand.

The new tests
-------------

The bench run ``test=aborts`` and ``scripts/bench_taps`` were run on release 1.2's RTL
(commit 8fbd9e3's ``rtl/``) before the repair, and failed:

::

   ERROR cycle 86624: register 07 reads 00000001, expected 00000000
   ERROR cycle 106607: result word 27f30000 with no sweep expected
   ERROR cycle 43715: sweep file 0 segment 4 res_data 6b540cc3, expected 60000303
   ERROR cycle 43030: sweep file 0 segment 3 res_data 60000303, expected 0000ffff   (bench_taps 2)

In this run the sign-off bench passed 16 of 16 items with the new run, and the test
command's ``bench_taps 2`` passed. ``scripts/bench_taps`` also passed at TAPS 3, 4 and 8
on the repaired RTL before the release commit.

Not run or left open
--------------------

Own checks, nine of nine passed (``make check-own`` inside the run, on the final
databases)::

   utilization: PASS      (partition 54.2%, channels 39.84 um)
   fourstate_sim: PASS
   hold_buffers: PASS     (0.87% of the partition's cell area, 0.96% of the top's)
   clock_report: PASS     (latest 5.057 ns, skew 0.524 ns, mean 4.717 ns)
   ir_sum: PASS           (0.16% on VDD, 0.11% on VSS)
   26 checks, 0 failed    (floorplan, with both die boxes)
   flat_timing: PASS      (setup +0.052 ns, hold +0.052 ns; resets +2.336 ns recovery, +0.641 ns removal at least)
   scan_shift: PASS       (all 20 top chains and 4 chains in each partition)
   idle_power: PASS       (7.1% of full load, typical corner, estimate)

``make views NUM_THREADS=4`` (04:29:10 to 04:34:29) built both levels' hand-off views;
``views_check`` passed 23 of 23 items at each level, and the top's view GDS is
byte-identical to ``build/ofdr_top/final.gds``.

The stricter copy of the kit's antenna deck that the flow notes give, run on the top's
GDS (22 min 23 s), flags two
gates, at (1,079.2, 946.0) and (1,079.2, 948.0) um inside ``u_chan2`` at its pin edge,
each at a cumulative ratio of 207.5 against 200 from Metal3 up. The flow notes let a
ratio up to 220 stand, and sign-off's antenna check passes at both levels.

Not run: a gate-level simulation of the top's netlist outside sign-off's own
(sign-off's gate simulation passed 24 of 24 items), shift-mode reset removal, and the
bench at TAPS other than 4 in this run (the test command ran ``scripts/bench_taps 2``).

After the record, the test command ran again from a fresh clone of 5bca507 with an empty
HOME: 13 passed, 0 failed, 16 min 58 s.
