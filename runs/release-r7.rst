release-r7: make signoff from a clean checkout of 7206249, stopped (chan-r10)
=============================================================================

Release: none. This attempt was stopped during the partition's detailed routing.

Commit 7206249 held the repaired RTL of release 1.3 (design review C18 to C20) with
``ofdr_top`` passing its ``TAPS`` parameter to the four ``ofdr_chan`` instances, the
frozen outline in the flow settings (C21) and the bench's new tests.
``make signoff NUM_THREADS=11 SIGNOFF_SIDE_JOBS=4`` started at 01:21:39 in a fresh clone
with an empty build folder, and the test command ran from another clean clone beside it.

The test command's partition mutant run failed within seconds::

   ERROR mutants      0 of 1 items passed, 14 s
           error run: the bench does not build: %Error-PINNOTFOUND: rtl/top/ofdr_top.v:255:18:
           Parameter not found: 'TAPS'

Sign-off tests the partition where it stands, in the top's bench, with the partition's
mutated netlist in place of its RTL. That netlist has no parameters, so the top's
``#(.TAPS(TAPS))`` could not bind. The release run's own partition sign-off would have
failed the same way, so both runs were stopped at 01:33, the release attempt in the
partition's detailed route.

The fix (commit 37b628a) sets ``TAPS`` for both levels from one macro, ``OFDR_TAPS``:
``ofdr_chan``'s parameter takes it as its default, ``ofdr_top``'s ``TAPS`` is a localparam
of it, and the top instantiates its partitions with no override. Make passes its ``TAPS``
to both syntheses as ``-D OFDR_TAPS``. At TAPS 4 both synthesized netlists are
byte-identical to those of trial chan-d5 (fd4574a, whose RTL and synthesis scripts are
7206249's), and the partition's mutant run passes (2 of 2 items). Release run r8 started from 37b628a at 01:43:25.
