release-r10: make signoff from a clean checkout of 817436d (chan-r13, top-r15)
==============================================================================

Release: 1.4 (build commit 817436d, record commit 375c927). This is the run that signed
release 1.4 off.

Commit 817436d holds the repair of design review C22: the tracker reports a sweep as
completed on pair 2,047 only without a phase jump or a short record in the same event,
with the short-record term in the event logic where a short record can fall on pair
2,047 (TAPS 2), and the bench run ``test=short_end`` in ``scripts/bench_taps``.
``make signoff NUM_THREADS=11 SIGNOFF_SIDE_JOBS=4`` ran from a fresh clone of that commit
with an empty build folder, started 07:28:02 and ended 10:36:39 (3 h 8 min 37 s by the shell's
``time``): both levels from RTL to GDS, the partition's sign-off beside the top's layout,
the top's sign-off beside the idle-power simulations, and the nine own checks. ``make``
ended with exit status 0. Release attempt r9 (``runs/release-r9.rst``) had been stopped
before it.

Beside it ran, with their own folders: in this checkout with their own ``--out``
folders the partition's ``--release`` run (08:40:33 to 08:54:01) and the top's (09:26:03
to 09:52:20), the stricter antenna deck of the flow notes on the top's GDS (09:26:08 to
09:47:16), and from the working checkout the top's mutant run on 817436d's RTL
(``signoff run --only mutants``, 698 s, 2 of 2 items).

Sign-off
--------

::

   SIGNOFF PASS ofdr_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ofdr_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofdr_top: 31 passed; not applicable: frozen, rebuilt, faults

The run's ``--record`` wrote both levels' figures to ``runs/signoff.csv``, and the file is
unchanged: every recorded figure equals release run r8's.

Both synthesized netlists are release run r8's byte for byte (``cmp``), and so are both
final netlists and both final DEFs; every stage report of both levels, from the
floorplan to the final report, equals r8's. The final SPEFs differ only in their date
line. Release 1.4 therefore has release 1.3's layout, rebuilt from the repaired RTL,
and its figures are r8's: partition setup +0.161 ns and hold +0.052 ns, top setup
+0.052 ns and hold +0.059 ns, 132.34 mW at the typical corner, 44,381 synthesized top
cells. Sign-off's equivalence check (6 of 6 items at the top) compares the repaired RTL
with this netlist at TAPS 4. The top's mutant draw leaves the same survivors as in r8
(16, 17, 19 and 24; control 105).

The new test
------------

The bench run ``test=short_end`` was run with ``scripts/bench_taps`` on release 1.3's RTL
(commit a9fdeff's ``rtl/``) with the new bench, and failed at TAPS 2::

   ERROR cycle 60727: register 0a reads 0000031f, expected 00000013
   ERROR cycle 61713: register 0a reads 0000031f, expected 00000013

``LAST_D`` held the d of the aborted fast sweep (799) in place of sweep 0's (19). On the
same RTL it passed at TAPS 4, where the short record is found on pair 2,046 and halts
the tracker. On 817436d's RTL it passed at TAPS 2, 3, 4 and 8, with the late-abort and
early-sweep runs.

Not run or left open
--------------------

Own checks, nine of nine passed (``make check-own`` inside the run, on the final
databases), each with release run r8's figures::

   utilization: PASS      (partition 54.2%, channels 39.84 um)
   fourstate_sim: PASS
   hold_buffers: PASS     (0.87% of the partition's cell area, 0.96% of the top's)
   clock_report: PASS     (latest 5.057 ns, skew 0.524 ns, mean 4.717 ns)
   ir_sum: PASS           (0.16% on VDD, 0.11% on VSS)
   26 checks, 0 failed    (floorplan, with both die boxes)
   flat_timing: PASS      (setup +0.052 ns, hold +0.052 ns)
   scan_shift: PASS       (all 20 top chains and 4 chains in each partition)
   idle_power: PASS       (7.1% of full load, typical corner, estimate)

``make views NUM_THREADS=4`` (10:39:41 to 10:45:22, beside the test command) built both
levels' hand-off views; ``views_check`` passed 23 of 23 items at each level, the top's
view GDS is byte-identical to ``build/ofdr_top/final.gds``, and the six
``clock_insertion`` files that the integration notes quote equal release run r8's.

The stricter copy of the kit's antenna deck that the flow notes give, run on the top's
GDS (21 min 8 s), flags the same two gates as in release run r8, at (1,079.2, 946.0) and
(1,079.2, 948.0) um inside ``u_chan2`` at its pin edge, each at 207.5, the sum of the
Metal1, Metal2 and Metal3 ratios that the deck reports for them (3.87, 2.87 and 200.78)
against 200. The flow notes let a ratio up to 220 stand, and sign-off's antenna check
passes at both levels.

Not run: a gate-level simulation of the top's netlist outside sign-off's own
(sign-off's gate simulation passed 24 of 24 items), shift-mode reset removal, the bench
at TAPS other than 4 in this run (the test command runs ``scripts/bench_taps 2``), and
any layout at TAPS 2, so the short-record term of the event logic is in no laid-out
netlist.

After the record, the test command ran from a fresh clone of 375c927 with an empty HOME,
partly beside ``make views``: 13 passed, 0 failed, 16 min 55 s (10:39:53 to 10:56:48);
its ``scripts/bench_taps 2`` passed ``test=short_end``.
