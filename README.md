# Ardmore-OFDR

Ardmore-OFDR is the signal-processing core of a polarization-resolved Jones-matrix
OFDR analyzer in IHP SG13G2 at 137 MHz. It resamples two detector channels of two input
polarization states to a linear optical-frequency grid, windows them, transforms the
four records with a 1,024-point real FFT in four hardened channel partitions
(`ofdr_chan`, instances `u_chan0` to `u_chan3`), forms the Jones matrix of every range
bin in the top (`ofdr_top`) and streams local retardance and PDL for 512 segments per
sweep. The design holds 14 SRAMs.

![Routed top after ECO 1, release run r6 (eco1-r1), release 1.2](runs/images/top_eco1_r1.png)

Release 1.2 of the design is **signed off**, as releases 1.1 and 1.0 were before it.
Release 1.2 is release 1.1's routed top with ECO 1, a functional ECO that clears the
register port's `reg_ack` on either reset; the partition and the rest of the top are
1.1's. The repository carries its main branch only, so each release is named by the
commit that its release run built and the commit that added that run's record.

## Releases

| release | build commit | record commit | `ofdr_chan` | `ofdr_top` | release run, date | what changed |
|---|---|---|---|---|---|---|
| 1.2 | 4c23527 | 73ac5d4 | SIGNOFF PASS, 29 checks; `--release` PASS, 30 (chan-r9) | 1.1's top (top-r12): SIGNOFF PASS, 30 checks; `--release` PASS, 31. After ECO 1 (`ofdr_top_eco1`, eco1-r1): SIGNOFF PASS, 32 checks; `--release` PASS, 33 | r6, 2026-12-25 | ECO 1 on 1.1's routed top: `reg_ack` cleared by either register-port reset, one new gate and three rerouted nets (design review C17) |
| 1.1 | f749b86 | d5c68a1 | SIGNOFF PASS, 29 checks; `--release` PASS, 30 (chan-r8) | SIGNOFF PASS, 30 checks; `--release` PASS, 31 (top-r11) | r5, 2026-12-25 | a diode at every driven SRAM input, placed at the floorplan in free sites (design review C11, C15); trunk padding by the best chain of one or two cells (C12); a second ECO round that relieves loads and repairs setup by sizing (C13, C14); one reset synchronizer per partition (C16) |
| 1.0 | afd4214 | 5581d42 | SIGNOFF PASS, 29 checks; `--release` PASS, 30 (chan-r5) | SIGNOFF PASS, 30 checks; `--release` PASS, 31 (top-r8) | r2, 2026-12-24 | first release |

A release run is `make signoff NUM_THREADS=11 SIGNOFF_SIDE_JOBS=4` in a fresh clone of
the build commit with an empty build folder. Its `--record` rewrites
`runs/signoff.csv`, which the record commit adds with the run's clock and idle-power
reports; that commit changes no input of the flow. `signoff run --release` at each
level and `make views` then run in the same checkout on that run's databases. Release
attempts a1, a2 and r1 (before 1.0) and r3 and r4 (before 1.1) failed and are no
release; every run record in `runs/` says which release it belongs to.

To rebuild a release, check out its build commit in a clone of this repository and run
`make signoff` with the same thread count:

    git checkout 4c23527    # release 1.2
    git checkout f749b86    # release 1.1
    git checkout afd4214    # release 1.0
    make signoff NUM_THREADS=11

Release 1.2's build commit keeps 1.1's RTL, bench and flow scripts: `make signoff`
there builds 1.1's partition and top exactly as 1.1's build commit does (release run r6
left every `ofdr_chan` and `ofdr_top` figure of `runs/signoff.csv` unchanged), then
applies ECO 1 to that top (`make eco1 final-eco1`). A checkout of f749b86 builds 1.1
alone, without the ECO. The flow repeats exactly at a fixed thread count (release run
r2's figures equal release attempt a2's at 11 threads); another count gives another
layout. `make signoff` of a build commit rewrites `runs/signoff.csv` in that checkout.

## Targets (release 1.2, release run r6)

| target (specification) | limit | measured | run |
|---|---|---|---|
| sustained throughput, cycles per sweep | 20,480 | 20,480 | eco1-r1, sign-off bench |
| partition sign-off | SIGNOFF PASS | PASS, 29 checks; `--release` PASS, 30 | chan-r9 |
| top sign-off, release 1.1's top rebuilt | SIGNOFF PASS | PASS, 30 checks; `--release` PASS, 31 | top-r12 |
| top sign-off after ECO 1 | SIGNOFF PASS | PASS, 32 checks; `--release` PASS, 33 | eco1-r1 |
| ECO 1: cells added | at most 1 (block plan, ECO 1) | 1 | eco1-r1, frozen and goals |
| ECO 1: cells removed, resized, moved | 0 each | 0, 0, 0 | eco1-r1, frozen and goals |
| ECO 1: nets rerouted | at most 3 | 3 | eco1-r1, frozen and goals |
| ECO 1: kept from release 1.1 | ports, pins, pin order, outline, clock tree, placement, logic | 0 changes each (one register excepted) | eco1-r1, frozen |
| `reg_ack` low at once after either reset falls | strict bench | passes; fails on release 1.1's RTL and netlist | eco1-r1, bench, gatesim, faults |
| partition setup / hold, extracted, slow / fast | >= 0 | +0.137 / +0.052 ns | chan-r9 |
| top setup / hold, extracted, slow / fast, both modes | >= 0 | +0.080 / +0.057 ns | eco1-r1 |
| flat timing, setup / hold, both modes | >= 0 | +0.080 / +0.052 ns | release r6, scripts/flat_timing |
| partition resets from their own synchronizers, recovery / removal, slow and fast | >= 0 | +2.305 / +0.716 ns at least | release r6, scripts/flat_timing |
| clock insertion, latest sink | <= 5.1 ns | 5.029 ns (mean 4.677 ns, plan 4.8 ns) | release r6, `runs/eco1_clock_report.txt` |
| clock skew across both levels | <= 0.7 ns | 0.554 ns | release r6, `runs/eco1_clock_report.txt` |
| idle power | <= 15% of full load | 7.2% (11.657 mW against 163.029 mW, typical, estimate) | release r6, `runs/eco1_idle_power.txt` |
| power at full load, typical corner | reported | 132.19 mW (activity without cell delays) | eco1-r1 |
| hold buffers, IR sum, utilization, scan shift, four-state | own checks | all pass (IR 0.11% and 0.10% per rail) | release r6, on the ECO's database |
| top mutants | >= 26 of 30 | 26 of 30 | eco1-r1 |
| top placed WNS, ideal clocks | >= -0.37 ns | -0.124 ns | top-r12 |
| outline | goal | 1,099.20 x 948.78 um and 2,242.08 x 2,566.62 um | both levels |

## Release 1.2

Built from commit 4c23527 by release run r6 (`runs/release-r6.rst`, 3 h 15 min); record
commit 73ac5d4.

- `ofdr_chan`: `SIGNOFF PASS` (chan-r9) and `signoff run --release` PASS, with release
  1.1's figures.
- `ofdr_top` as in release 1.1: `SIGNOFF PASS` (top-r12) and `signoff run --release`
  PASS, with release 1.1's figures. The run's `--record` left both levels' rows of
  `runs/signoff.csv` unchanged, which shows that the ECO started from 1.1's database.
- `ofdr_top_eco1`, the top after ECO 1: `SIGNOFF PASS` (eco1-r1, 32 checks, with
  the frozen check against 1.1's top database and the ECO's goals) and
  `signoff run --release` PASS (33 checks). ECO 1 adds one sg13g2_and2_1
  (`eco1_cell_1`, at 2,215.68 / 1,266.30 um, 26 um inside the east edge beside the
  register port), in place of two fill cells, and reroutes three nets; no cell moved,
  was removed or was resized, and the clock tree, pins, partitions and scan chains are
  1.1's. Its figures equal 1.1's top: setup +0.080 ns, hold +0.057 ns, 132.19 mW.
- The strict register-port bench (`eco/eco1_tb.patch`) fails on release 1.1's RTL and
  netlist (design review C17); sign-off's faults check shows it failing on each run:
  the ECO configuration without the RTL patch fails the bench, and 1.1's netlist fails
  gate simulation.
- The eight own checks pass on the ECO's database; the clock report and the idle-power
  report are `runs/eco1_clock_report.txt` and `runs/eco1_idle_power.txt`.
- `make views` built the partition's views from chan-r9 and the top's from the ECO's
  database, and its check passed at both levels (23 of 23 items each).
- Open items, each with its figure:
  - mean clock insertion 4.677 ns against the plan's 4.8 ns (0.123 ns short, band
    0.1 ns), as in 1.1; every sink is within 5.1 ns (latest 5.029 ns);
  - the residual retardance bias of S1 with a tapered window (a fibre without
    birefringence reads a median of about 850 codes);
  - removal of the resets in shift mode is left to the tester and not simulated;
  - the strict bench shows 1.1's defect only in the tests that apply `reg_rst_n` with
    `reg_ack` high; it checks "at once" 0.5 ns after the reset falls, in simulation
    without cell delays; on 1.1's RTL the two-reset test reaches the bench's limit of ten
    errors before its new step, so that step's failure on 1.1 was not seen;
  - four top mutants and one control mutant survive, worked through from the RTL
    (design review);
  - two excepted endpoints of release attempts r3 and r4 were not traced.

## Release 1.1

Built from commit f749b86 by release run r5 (`runs/release-r5.rst`, 2 h 50 min); record
commit d5c68a1.

- `ofdr_chan`: `SIGNOFF PASS` (chan-r8) and `signoff run --release` PASS.
- `ofdr_top`: `SIGNOFF PASS` (top-r11) and `signoff run --release` PASS (31 checks).
- `make views` built every hand-off view of both levels from the run's databases, and
  its check passed at both levels (23 of 23 items each).
- Changes after release 1.0, each a case of the design review:
  - C11: a diode at every SRAM input that logic drives; the stricter antenna deck flags
    nothing on this run's GDS at either level;
  - C12: trunk padding by the best chain of one or two cells after the leaf buffers;
  - C13, C14: the second ECO round relieves loads on its own extraction, then repairs
    setup by sizing (release attempts r3 and r4 failed on the loads and then on setup,
    `runs/release-r3.rst`, `runs/release-r4.rst`);
  - C15: the partition's setup margin, +0.013 ns in attempt r4, is back: the diodes,
    fixed at global route in r4, had taken the capture read register's rows, and the
    packer's cells on its worst paths ended 37 to 124 um from their places after the
    clock tree (22.6 um at most in 1.0); placed at the floorplan in free sites, they leave
    the worst register path at +0.303 ns, and the partition's margin (+0.137 ns) is set
    by its reset input's budget;
  - C16: the four partition reset synchronizers are kept apart in synthesis and fixed
    beside the clock root; recovery and removal at each partition's flops start at its
    own synchronizer (flat timing, both corners).
- The excepted-endpoint count is 13,036 against release 1.0's 13,024: the six
  synchronizer registers that synthesis no longer merges, under the shift mode's two
  reset-pin exceptions.
- Open items, each with its figure:
  - mean clock insertion 4.677 ns against the plan's 4.8 ns (0.123 ns short, band
    0.1 ns; 1.0 gave 4.696 ns): the padding found only one cell within its 5.04 ns
    bound on the latest sink; every sink is within 5.1 ns (latest 5.029 ns);
  - the residual retardance bias of S1 with a tapered window (a fibre without
    birefringence reads a median of about 850 codes);
  - the weaknesses at the end of the design review (`reg_ack` one edge after
    `reg_rst_n`, closed in release 1.2; shift-mode reset removal not simulated; five
    surviving mutants worked through from the RTL).

## Release 1.0

Built from commit afd4214 by release run r2 (`runs/release-r2.rst`, 2 h 51 min); record
commit 5581d42; the commits after afd4214 up to 02ee3ba change only `runs/`, `doc/` and
this file. Rebuild it with `git checkout afd4214` and `make signoff NUM_THREADS=11`.

- `ofdr_chan`: `SIGNOFF PASS` (chan-r5: setup +0.177 ns, hold +0.051 ns) and
  `signoff run --release` PASS.
- `ofdr_top`: `SIGNOFF PASS` (top-r8: setup +0.205 ns, hold +0.037 ns) and
  `signoff run --release` PASS; flat timing +0.182 / +0.033 ns.
- Clock: latest sink 5.009 ns, skew 0.483 ns, mean 4.696 ns; idle power 7.2%; top
  mutants 26 of 30.
- Open items at 1.0, each with its figure: mean clock insertion 4.696 ns against 4.8 ns;
  top placement WNS -0.392 ns against its -0.37 ns budget; the S1 bias; the stricter
  antenna deck's flag inside bank 0's SRAM (ratio 260 against 200, release run r1's
  GDS; sign-off's antenna check passes it); merged partition reset synchronizers; the
  other weaknesses of the design review. Release 1.1 closes the placement budget, the
  antenna flag and the merged synchronizers.

## Status

Closed (each in `doc/design_review.rst`, cases C1 to C17):
- Top mutants at 26 of 30: resets checked with stopped clocks, and each reset stepped
  through every clock period of a register write and read.
- Synthesis, repair, sign-off and the own scripts read one cell Liberty, the platform's.
- Each partition input's gates get a diode, and the partition's abstract carries pin
  antenna data; every SRAM input that logic drives gets a diode at the floorplan.
- Clock trunk padded on routed parasitics; the partition's latency is counted from its
  clock root; the flow's fast parasitics use the 0.88 factor.
- Two ECO rounds: the second repairs hold on a new extraction, relieves loads and
  repairs setup by sizing; both buffer SRAM inputs beyond 90% of the SRAM's slew limit.
- The idle-power check reads only what OpenSTA's VCD reader parses, and writes a
  report; the clock report covers both corners and writes a report.
- The top's timing exceptions are named by endpoint group (`runs/exceptions.rst`).
- One reset synchronizer per partition; the flat-timing check reads recovery and
  removal at each partition's flops.
- `make views` writes the hand-off views (GDS, LEF with pin antenna data, Liberty at
  three corners, netlists, SPEF, SDC) and checks them; `doc/integration.rst` holds the
  integration notes with release run r6's figures.
- `reg_ack` is low while either register-port reset is low, by ECO 1 on release 1.1's
  routed top (C17); its own sign-off configuration freezes 1.1's database and sets the
  ECO's targets as goals.

Open: the items of release 1.2 above. `signoff/pending` is empty.

## Use

Tools needed: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with
numpy, and the IHP SG13G2 kit at `$PDK_ROOT` with the OpenROAD flow platform files at
`$FLOW_HOME`.

The test command is `make ci` (`.ci/run` installs what is missing and calls it). It runs
`signoff lock`, the model's own tests, `signoff run --only lock,design,bench` at both
levels and for the ECO (`ofdr_top_eco1`, on the patched copy of the sources), coverage
and mutants at both levels, the partition through global placement, `signoff run --early` at both
levels and the floorplan check.

Other targets: `make synth-chan synth-top`, `make place-chan place-top`,
`make cts-LEVEL route-LEVEL eco-LEVEL final-LEVEL` for `chan` or `top` (the partition's
abstract comes from its final database, so the top waits for it), `make eco1-sources
synth-eco1 eco1 final-eco1` (ECO 1: the patched copy of the sources under
`build/ofdr_top_eco1/src`, its netlist, the ECO on the top's routed database, and its
GDS), `make check-own-eco1` (the own checks on the ECO's database), `make cases`
(regenerates `tests/cases` from the model), `make rtl-tables` (regenerates the twiddle
ROM), `make signoff` (every level to GDS, the full sign-off run of each and the own
checks), `make views` (hand-off views from the signed-off databases). Build results go to `build/`.

## Layout

| path | content |
|---|---|
| `rtl/lib`, `rtl/chan`, `rtl/top` | wrappers, partition and top RTL |
| `model/` | bit-exact reference model and vector generators |
| `tb/` | top-level and partition benches; `tb/unit/` unit benches |
| `tests/cases/` | vectors generated by the model |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | ECO 1's RTL and bench patches, and the patch of its planted fault |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks, and `eco_cone.py`, which finds the cells that an ECO adds by comparing its netlist with the routed one |
| `doc/` | plan, interface, design review |
| `runs/` | run table, run records and pictures (drawn from the databases by `flow/save_image.tcl`, and the view around the ECO's new cell by `flow/eco1_image.tcl`, scaled to 800 pixels with ImageMagick `convert`) |
