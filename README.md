# Ardmore-OFDR

Ardmore-OFDR is the signal-processing core of a polarization-resolved Jones-matrix
OFDR analyzer in IHP SG13G2 at 137 MHz. It resamples two detector channels of two input
polarization states to a linear optical-frequency grid, windows them, transforms the
four records with a 1,024-point real FFT in four hardened channel partitions
(`ofdr_chan`, instances `u_chan0` to `u_chan3`), forms the Jones matrix of every range
bin in the top (`ofdr_top`) and streams local retardance and PDL for 512 segments per
sweep. The design holds 14 SRAMs.

![Routed top, release run r10 (top-r15), release 1.4](runs/images/top_route_r15.png)

Release 1.4 of the design is **signed off**, as releases 1.3, 1.2, 1.1 and 1.0 were
before it. Release 1.4 repairs one functional defect of release 1.3 at TAPS 2 (design
review C22). The repair changes the tracker's logic only where TAPS is 2, so at TAPS 4
both synthesized netlists are release 1.3's byte for byte, and the release run rebuilt
release 1.3's layout of both levels from them.

## Releases

| release | build commit | record commit | `ofdr_chan` | `ofdr_top` | release run, date | what changed |
|---|---|---|---|---|---|---|
| 1.4 | 817436d | 375c927 | SIGNOFF PASS, 29 checks; `--release` PASS, 30 (chan-r13) | SIGNOFF PASS, 30 checks; `--release` PASS, 31 (top-r15) | r10, 2026-12-26 | a short record on pair 2,047 aborts its sweep without completing it (C22); netlists and layout of 1.3 |
| 1.3 | 37b628a | a070cc4 | SIGNOFF PASS, 29 checks; `--release` PASS, 30 (chan-r11) | SIGNOFF PASS, 30 checks; `--release` PASS, 31 (top-r13) | r8, 2026-12-26 | a sweep's Jones pass and drop decision wait for its pair 2,047 (C18); positions of an aborted sweep are dropped at the centre (C19); one TAPS macro for both levels (C20); frozen outline in the flow and the floorplan check (C21); ECO 1's change in the RTL |
| 1.2 | 4c23527 | 73ac5d4 | SIGNOFF PASS, 29 checks; `--release` PASS, 30 (chan-r9) | 1.1's top (top-r12): SIGNOFF PASS, 30; `--release` PASS, 31. After ECO 1 (`ofdr_top_eco1`, eco1-r1): SIGNOFF PASS, 32; `--release` PASS, 33 | r6, 2026-12-25 | ECO 1 on 1.1's routed top: `reg_ack` cleared by either register-port reset (C17) |
| 1.1 | f749b86 | d5c68a1 | SIGNOFF PASS, 29 checks; `--release` PASS, 30 (chan-r8) | SIGNOFF PASS, 30 checks; `--release` PASS, 31 (top-r11) | r5, 2026-12-25 | SRAM input diodes at the floorplan (C11, C15), trunk padding (C12), second ECO round (C13, C14), one reset synchronizer per partition (C16) |
| 1.0 | afd4214 | 5581d42 | SIGNOFF PASS, 29 checks; `--release` PASS, 30 (chan-r5) | SIGNOFF PASS, 30 checks; `--release` PASS, 31 (top-r8) | r2, 2026-12-24 | first release |

A release run is `make signoff NUM_THREADS=11 SIGNOFF_SIDE_JOBS=4` in a fresh clone of
the build commit with an empty build folder. Its `--record` rewrites
`runs/signoff.csv`, which the record commit adds with the run's clock and idle-power
reports; that commit changes no input of the flow. `signoff run --release` at each
level and `make views` then run in the same checkout on that run's databases. Each
release's run record in `runs/` (`release-r2.rst` to `release-r10.rst`) gives its
figures; failed attempts have records of their own and are no release.

To rebuild a release, check out its build commit in a clone of this repository and run
`make signoff` with the same thread count. The flow repeats exactly at a fixed thread
count; another count gives another layout.

    git checkout 817436d    # release 1.4
    git checkout 37b628a    # release 1.3
    git checkout 4c23527    # release 1.2: 1.1's levels, then ECO 1 on the top
    git checkout f749b86    # release 1.1
    git checkout afd4214    # release 1.0
    make signoff NUM_THREADS=11

ECO 1's patches (`eco/`), its stages (`flow/eco1.mk`, `flow/eco1.tcl`,
`flow/eco1_final.tcl`, `flow/eco1_image.tcl`), `scripts/eco_cone.py` and its sign-off
configuration (`signoff/ofdr_top_eco1.toml`) stay in the tree, outside the build and CI.
They run at release 1.2's build commit 4c23527.

## Targets (release 1.4, release run r10)

| target (specification) | limit | measured | run |
|---|---|---|---|
| sustained throughput, cycles per sweep | 20,480 | 20,480 | top-r15, sign-off bench |
| partition sign-off | SIGNOFF PASS | PASS, 29 checks; `--release` PASS, 30 | chan-r13 |
| top sign-off | SIGNOFF PASS | PASS, 30 checks; `--release` PASS, 31 | top-r15 |
| size: cells (requirements: about 80,000 placed cells and 14 SRAMs) | about 80,000 | **miss**: 169,295 placed and 141,385 synthesized; the top's own logic 53,643 placed and 44,381 synthesized against its 16,000; each partition 28,913 and 24,251 against 16,000; 14 SRAMs | top-r15 with chan-r13, sign-off's `placed_cells` and `synth_cells` |
| outline, fixed at RTL freeze | 1,099.20 x 948.78 um and 2,242.08 x 2,566.62 um | equal (sign-off goals `die_width_um`, `die_height_um`; floorplan check) | chan-r13, top-r15 |
| no word, drop or sweep count from a sweep aborted after its records are complete | bench | passes; fails on release 1.2's RTL | top-r15, bench run `test=aborts` |
| an early `adc_sweep` with positions in flight leaves the new sweep exact | bench | passes; fails on release 1.2's RTL | top-r15, bench run `test=aborts`; `scripts/bench_taps` |
| a sweep aborted by a short record on its last pair completes nothing and leaves `LAST_D` as it was | bench at TAPS 2 | passes at TAPS 2, 3, 4 and 8; fails on release 1.3's RTL at TAPS 2 | `scripts/bench_taps`, run `test=short_end`, TAPS 2 in CI |
| one TAPS for the whole design | TAPS 2 against the model | passes at TAPS 2, 3, 4 and 8; fails on release 1.2's RTL | `scripts/bench_taps`, TAPS 2 in CI |
| partition setup / hold, extracted, slow / fast | >= 0 | +0.161 / +0.052 ns | chan-r13 |
| top setup / hold, extracted, slow / fast, both modes | >= 0 | +0.052 / +0.059 ns | top-r15 |
| flat timing, setup / hold, both modes | >= 0 | +0.052 / +0.052 ns | release run r10, `scripts/flat_timing` |
| partition resets from their own synchronizers, recovery / removal, slow and fast | >= 0 | +2.336 / +0.641 ns at least | release run r10, `scripts/flat_timing` |
| clock insertion, latest sink | <= 5.1 ns | 5.057 ns (mean 4.717 ns, plan 4.8 ns) | release run r10, `runs/clock_report.txt` |
| clock skew across both levels | <= 0.7 ns | 0.524 ns | release run r10, `runs/clock_report.txt` |
| idle power | <= 15% of full load | 7.1% (11.569 mW against 163.251 mW, typical, estimate) | release run r10, `runs/idle_power.txt` |
| power at full load, typical corner | reported | 132.34 mW (activity without cell delays) | top-r15 |
| hold buffers, IR sum, utilization, scan shift, four-state, floorplan | own checks | all pass (IR 0.16% and 0.11% per rail; floorplan 26 of 26) | release run r10 |
| top mutants | >= 26 of 30 | 26 of 30 (control 19 of 20) | top-r15 |
| top placed WNS, ideal clocks | >= -0.37 ns | -0.212 ns | top-r15 |

## Release 1.4

Built from commit 817436d by release run r10 (`runs/release-r10.rst`, 3 h 8 min); record
commit 375c927. Release attempt r9 (3d8098c, `runs/release-r9.rst`) was stopped before it.

- `ofdr_chan`: `SIGNOFF PASS` (chan-r13, 29 checks) and `signoff run --release` PASS
  (30 checks). Its netlist is release 1.3's, and every stage report equals chan-r11's:
  setup +0.161 ns, hold +0.052 ns.
- `ofdr_top`: `SIGNOFF PASS` (top-r15, 30 checks) and `signoff run --release` PASS
  (31 checks). Its synthesized netlist is release 1.3's byte for byte, and every stage
  report equals top-r13's: setup +0.052 ns, hold +0.059 ns, 132.34 mW. Sign-off's
  equivalence check compares it with the repaired RTL.
- The tracker reports a sweep as completed on pair 2,047 only without a phase jump or a
  short record in the same event (C22). A short record can fall on pair 2,047 only at
  TAPS 2, where state 1's last eligible pair is pair 2,047; at TAPS 3 to 8 it is found
  on an earlier pair and halts the tracker, and the event logic there is release 1.3's.
  The bench's new run `test=short_end` (in `scripts/bench_taps`, TAPS 2 in CI) fails on
  release 1.3's RTL at TAPS 2 and passes here at TAPS 2, 3, 4 and 8.
- The nine own checks pass on the final databases, the floorplan check among them
  with both die boxes. The clock report and the idle-power report are
  `runs/clock_report.txt` and `runs/idle_power.txt`. The mean clock insertion is
  4.717 ns, 0.083 ns under the plan's 4.8 ns and within its 0.1 ns band.
- `make views` built both levels' views from the run's databases, and its check
  passed 23 of 23 items at each level; the top's view GDS equals
  `build/ofdr_top/final.gds`.
- The test command (`.ci/run` from a fresh clone with an empty HOME): 13 passed,
  0 failed, in 16 min 55 s on 375c927, whose later commits change only documents and
  run records; its `bench_taps 2` passed `test=short_end`.
- Open items, each with its figure:
  - the size: the design places 169,295 cells against the requirements' about 80,000
    (141,385 synthesized). The top's own logic is 2.8 times its estimate of 16,000
    (44,381 synthesized), mostly the eigen unit and the Jones stage, and each partition
    1.5 times its 16,000 (24,251); the block plan, section Size as built, gives the
    breakdown;
  - the local retardance of continuous Rayleigh scatter is not measured. A fibre
    without birefringence made of continuous scatter reads a median of 10,858 codes
    (1.04 rad) with the Hann window at d 64 and 16,193 codes with a flat window
    (`model/rayleigh_bias.py`), because state 1's record starts 1,024 q + d grid steps
    after state 0's (block plan, Jones stage). One scatterer on each bin centre, as in
    the test vectors' Rayleigh section, reads 2,912 codes at d 64 and 910 at d 20, which
    hides the effect;
  - removal of the resets in shift mode is left to the tester and not simulated;
  - the bench's weaknesses listed at the end of the design review;
  - four top mutants and one control mutant survive, worked through from the RTL
    (design review);
  - at a TAPS other than 4 only sweep 0 is checked, the new run `test=short_end` runs
    only in `scripts/bench_taps` (Verilator, RTL), and a full `make signoff` is made at
    TAPS 4 only, so the TAPS 2 event logic is in no netlist that was laid out;
  - the stricter antenna deck of the flow notes flags two gates at `u_chan2`'s pin edge
    in the top's GDS at a ratio of 207.5 against 200 (the notes let up to 220 stand);
    sign-off's antenna check passes;
  - two excepted endpoints of release attempts r3 and r4 were not traced.

## Status

Closed (each in `doc/design_review.rst`, cases C1 to C22): the findings of the design
review, the two ECO rounds of the flow, one Liberty for all tools, SRAM and partition
antenna diodes, the idle-power and clock reports, the named timing exceptions
(`runs/exceptions.rst`), one reset synchronizer per partition, the hand-off views
(`make views`, `doc/integration.rst`), the `reg_ack` clear, the three functional repairs
of release 1.3, the frozen outline and the short record on the last pair (release 1.4).

Open: the items of release 1.4 above. `signoff/pending` is empty.

## Use

Tools needed: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with
numpy, and the IHP SG13G2 kit at `$PDK_ROOT` with the OpenROAD flow platform files at
`$FLOW_HOME`.

The test command is `make ci` (`.ci/run` installs what is missing and calls it). It runs
`signoff lock`, the model's own tests, `signoff run --only lock,design,bench` at both
levels, the top's bench at TAPS 2 (`scripts/bench_taps 2`), coverage and mutants at
both levels, the partition through global placement, `signoff run --early` at both
levels and the floorplan check.

`TAPS` (2 to 8, default 4) is the macro `OFDR_TAPS`, which sets both levels at once.
`make TAPS=N` passes it to both syntheses and `make bench-taps TAPS=N` runs the top's
bench at that size on sweep 0, the one sweep whose results the model writes for every
TAPS. The sign-off bench, coverage, mutants and the own simulations run at TAPS 4, so a
full `make signoff` is made at TAPS 4 only.

Other targets: `make synth-chan synth-top`, `make place-chan place-top`,
`make cts-LEVEL route-LEVEL eco-LEVEL final-LEVEL` for `chan` or `top` (the partition's
abstract comes from its final database, so the top waits for it), `make check-own` (the
nine own checks on the final databases), `make cases` (regenerates `tests/cases` from
the model), `make rtl-tables` (regenerates the twiddle ROM), `make signoff` (every level
to GDS, the full sign-off run of each and the own checks), `make views` (hand-off views
from the signed-off databases). `python3 model/rayleigh_bias.py` measures the retardance
bias of continuous Rayleigh scatter with the model. Build results go to `build/`.

## Layout

| path | content |
|---|---|
| `rtl/lib`, `rtl/chan`, `rtl/top` | wrappers, partition and top RTL |
| `model/` | bit-exact reference model and vector generators |
| `tb/` | top-level and partition benches; `tb/unit/` unit benches |
| `tests/cases/` | vectors generated by the model |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | ECO 1's RTL and bench patches and the patch of its planted fault (release 1.2) |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks, `bench_taps`, and `eco_cone.py` (ECO 1) |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table, run records and pictures (drawn from the databases by `flow/save_image.tcl`, scaled to 800 pixels with ImageMagick `convert`) |
