# Ardmore-OFDR

Ardmore-OFDR is the signal-processing core of a polarization-resolved Jones-matrix
OFDR analyzer in IHP SG13G2 at 137 MHz. It resamples two detector channels of two input
polarization states to a linear optical-frequency grid, windows them, transforms the
four records with a 1,024-point real FFT in four hardened channel partitions
(`ofdr_chan`, instances `u_chan0` to `u_chan3`), forms the Jones matrix of every range
bin in the top (`ofdr_top`) and streams local retardance and PDL for 512 segments per
sweep. The design holds 14 SRAMs.

![Routed top ofdr_top, release run r2 (top-r8)](runs/images/top_route_r8.png)

Release 1.0 of the design is **signed off**; the flow changes made since are in the section after it, and have not yet had a clean signed-off run. Release run r2 (`make signoff NUM_THREADS=11` from a clean
checkout of commit afd4214 with an empty build folder, 2 h 51 min,
`runs/release-r2.rst`) built both levels to GDS and ended `SIGNOFF PASS ofdr_chan: 29
passed` and `SIGNOFF PASS ofdr_top: 30 passed`, with all eight own checks passing.
`runs/signoff.csv` is that run's `--record`. `signoff run --release` then passed at both
levels on commit 5581d42, which adds that record and text in `doc/`, and `make views` built and checked
every hand-off view of both levels from the run's databases.

| target (specification) | limit | measured | run |
|---|---|---|---|
| sustained throughput, cycles per sweep | 20,480 | 20,480 | release r2, sign-off bench |
| partition sign-off | SIGNOFF PASS | PASS, 29 checks; `--release` PASS, 30 | chan-r5 |
| top sign-off | SIGNOFF PASS | PASS, 30 checks; `--release` PASS | top-r8 |
| partition setup / hold, extracted, slow / fast | >= 0 | +0.177 / +0.051 ns | chan-r5 |
| top setup / hold, extracted, slow / fast, both modes | >= 0 | +0.205 / +0.037 ns | top-r8 |
| flat timing, setup / hold, both modes | >= 0 | +0.182 / +0.033 ns | release r2, scripts/flat_timing |
| clock insertion, latest sink | <= 5.1 ns | 5.009 ns (mean 4.696 ns, plan 4.8 ns) | release r2, `runs/clock_report.txt` |
| clock skew across both levels | <= 0.7 ns | 0.483 ns | release r2, `runs/clock_report.txt` |
| idle power | <= 15% of full load | 7.2% (11.666 mW against 163.083 mW, typical, estimate) | release r2, `runs/idle_power.txt` |
| power at full load, typical corner | reported | 132.21 mW (activity without cell delays) | top-r8 |
| hold buffers, IR sum, channels, scan shift, four-state | own checks | all pass (IR 0.12% per rail) | release r2 |
| top mutants | >= 26 of 30 | 26 of 30 | top-r8 |
| top placed WNS, ideal clocks | >= -0.37 ns | -0.392 ns, over the budget; later stages closed it | top-r8 |
| outline | goal | 1,099.20 x 948.78 um and 2,242.08 x 2,566.62 um | both levels |

## Release 1.0

Tag `v1.0`. The release was built from commit afd4214; the commits after it up to the
tag change only `runs/`, `doc/` and this file (`git diff --stat afd4214 v1.0`).

- `ofdr_chan`: `SIGNOFF PASS` (chan-r5) and `signoff run --release` PASS.
- `ofdr_top`: `SIGNOFF PASS` (top-r8) and `signoff run --release` PASS.
- Targets met: every row of the table above except the top's placement budget and the
  plan's aim for the mean clock insertion, which are the project's own and not the
  specification's limits.
- Open items, each with its figure:
  - mean clock insertion 4.696 ns against the plan's 4.8 ns (0.104 ns short, band
    0.1 ns); every sink within 5.1 ns (the plan states why); the flow after 1.0 reaches
    4.758 ns, not yet signed off;
  - top placement WNS -0.392 ns against its -0.37 ns budget;
  - the residual retardance bias of S1 with a tapered window (a fibre without
    birefringence reads a median of about 850 codes);
  - the stricter antenna deck flags one net per partition copy at a ratio of 260
    against 200 (release run r1's GDS); sign-off's antenna check passes it; the flow
    after 1.0 gives every driven SRAM input a diode, and the deck then flags nothing;
  - the weaknesses at the end of the design review (`reg_ack` one edge after
    `reg_rst_n`, merged partition reset synchronizers, shift-mode reset removal not
    simulated, five surviving mutants worked through from the RTL).

## After release 1.0

The flow changed after the tag (design review C11 to C14), and no clean run of the
current commit has been signed off yet:

- a diode at every SRAM input that logic drives, at both levels (C11): the stricter
  antenna deck now flags nothing on the GDS of release attempts r3 and r4 at either
  level;
- trunk padding by the best chain of one or two cells after the leaf buffers (C12):
  mean clock insertion 4.778 ns in attempt r3 and 4.758 ns in attempt r4 (plan 4.8 ns),
  latest sink 5.051 and 5.063 ns (limit 5.1 ns);
- the second ECO round relieves loads on its own extraction (C13), and then repairs
  setup by sizing (C14).

Release attempt r3 (d979a8b, `runs/release-r3.rst`) passed at the partition and failed
the top's capacitance check on two rerouted output nets (335 and 316 fF against 300 fF).
Release attempt r4 (ac676ae, `runs/release-r4.rst`, a clean `make signoff
NUM_THREADS=11`) passed at the partition (setup +0.013 ns) and at the top's electrical
check, and missed the top's setup by 0.010 ns on one register-port path, which the
second round's load buffers and reroutes had slowed. The setup repair of C14 was tried
on that run's first-round database: sign-off's slack and electrical checks then pass
(setup +0.155 ns, hold +0.034 ns; every other check passed but the comparison with the
committed record, excepted endpoints 13,028 against 13,024; not a clean run); the change has not yet had a clean run. Release
1.0 and its views stay the signed-off hand-off set; `runs/signoff.csv` is still release
run r2's record.

## Status

Closed (each in `doc/design_review.rst`, cases C1 to C13):
- Top mutants at 26 of 30: resets checked with stopped clocks, and each reset stepped
  through every clock period of a register write and read.
- Synthesis, repair, sign-off and the own scripts read one cell Liberty, the platform's.
- Each partition input's gates get a diode, and the partition's abstract carries pin
  antenna data.
- Clock trunk padded on routed parasitics; the partition's latency is counted from its
  clock root; the flow's fast parasitics use the 0.88 factor.
- A second ECO round repairs hold on a new extraction (the first release attempt,
  `runs/release-a1.rst`, missed hold by 0.098 ns in the partition).
- Both ECO rounds buffer SRAM inputs beyond 90% of the SRAM's slew limit (release run
  r1 failed on one at 0.653 ns against 0.5952 ns; release attempt a2 then failed only on
  the stale pending row, `runs/release-a2.rst`).
- The idle-power check reads only what OpenSTA's VCD reader parses, and writes a
  report; the clock report covers both corners and writes a report.
- The top's timing exceptions are named by endpoint group (`runs/exceptions.rst`).
- After release 1.0: a diode at every SRAM input that logic drives (the stricter antenna
  deck's flag inside bank 0's SRAM), trunk padding by the best chain of one or two
  cells after the leaf buffers (the mean clock insertion), and a second ECO round that
  relieves loads on its own extraction (release attempt r3's two output nets).
- `make views` writes the hand-off views (GDS, LEF with pin antenna data, Liberty at
  three corners, netlists, SPEF, SDC) and checks them; `doc/integration.rst` holds the
  integration notes with release run r2's figures.

Open: the items of the release section above, less the two that the flow now addresses,
and a clean signed-off run of the current flow (section after release 1.0).
`signoff/pending` is empty.

## Use

Tools needed: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with
numpy, and the IHP SG13G2 kit at `$PDK_ROOT` with the OpenROAD flow platform files at
`$FLOW_HOME`.

The test command is `make ci` (`.ci/run` installs what is missing and calls it). It runs
`signoff lock`, the model's own tests, `signoff run --only lock,design,bench`, coverage
and mutants at both levels, the partition through global placement, `signoff run --early` at both
levels and the floorplan check.

Other targets: `make synth-chan synth-top`, `make place-chan place-top`,
`make cts-LEVEL route-LEVEL eco-LEVEL final-LEVEL` for `chan` or `top` (the partition's
abstract comes from its final database, so the top waits for it), `make cases`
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
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks |
| `doc/` | plan, interface, design review |
| `runs/` | run table, run records and pictures (drawn from the databases by `flow/save_image.tcl`, scaled to 800 pixels with ImageMagick `convert`) |
