release-r9: make signoff from a clean checkout of 3d8098c, stopped (chan-r12, top-r14)
======================================================================================

Release: none. This attempt was stopped during the top's detailed routing.

Commit 3d8098c held the repair of design review C22: the tracker's sweep-done event
required no short record in the same event, written as one more term (``~short``) at
every TAPS, and the bench run ``test=short_end`` in ``scripts/bench_taps``.
``make signoff NUM_THREADS=11 SIGNOFF_SIDE_JOBS=4`` started at 06:20:22 in a fresh clone
with an empty build folder, and the test command ran from another clean clone beside it
(13 passed, 0 failed, 19 min 9 s; ``bench_taps 2`` passed ``short_end``).

The partition (chan-r12) repeated chan-r11: its netlist is the same byte for byte, and
every stage report from the floorplan to the final report equals release run r8's. Its
sign-off run had passed gatesim and ir when the attempt was stopped.

The one extra term changed ABC's mapping of the whole top: 44,595 synthesized cells
against release 1.3's 44,387 (cell area 796,833 against 794,503 um2). The top's stage
reports, against release run r8's (top-r13):

.. list-table::
   :header-rows: 1

   * - stage
     - top-r13 WNS / hold (ns)
     - top-r14 WNS / hold (ns)
   * - placement, ideal clocks
     - -0.212 / not judged
     - -0.073 / not judged
   * - clock tree and its repair
     - -0.217 / +0.050
     - -0.929 / +0.046
   * - global route
     - -0.903 / -0.123
     - -1.703 / +0.031
   * - global route, repaired
     - -0.403 / -0.069
     - -1.202 / -0.018

The worst paths after the tree run from ``u_kclk_tracker.tail_left[1]`` to
``u_kclk_tracker.delta_ahead[15:13]`` (-0.929, -0.819 and -0.596 ns), the same
endpoints as in top-r13 (-0.217 ns there): the phase select's fanout buffers and a
16-bit subtract chain of 25 nand stages, 7.585 ns of data path against 6.905 ns in
top-r13. In release run r8 the top read -0.171 ns after detailed routing and +0.068 ns
on the ECO stage's extraction, before its repair; this attempt was 0.7 to 0.8 ns further
behind at every stage from the tree on, so it was stopped at 07:27, in the top's detailed
route, to free the cores for a netlist that could close.

A short record can fall on pair 2,047 only at TAPS 2, where state 1's last eligible pair
is its local pair 1,023; at TAPS 3 to 8 the record's last eligible pair is 1,022 or
earlier, and the term is always 1. Commit 817436d writes the event block as a generate on
that pair: with the term where it can occur, and as in release 1.3 elsewhere. Its
function equals 3d8098c's at every TAPS (``scripts/bench_taps`` passed at TAPS 2, 3, 4 and
8 with it), and at TAPS 4 ``make synth-top`` gives a netlist byte-identical to release run
r8's. Four other forms were synthesized first and changed the netlist (synthesized cell
area against 794,503 um2): the term ANDed with ``LAST == 1023`` in place (796,278), a
conditional on ``LAST == 1023`` around the whole expression (797,470), a generate that
drives one wire for the expression (798,751), and a generate for the sweep-done register
alone (797,076). Release run r10 started from 817436d at 07:28:02.
