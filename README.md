# Ardmore-OFDR

Ardmore-OFDR is the signal-processing core of a polarization-resolved Jones-matrix
OFDR analyzer in IHP SG13G2 at 137 MHz. It resamples two detector channels of two input
polarization states to a linear optical-frequency grid, windows them, transforms the
four records with a 1,024-point real FFT in four hardened channel partitions
(`ofdr_chan`, instances `u_chan0` to `u_chan3`), forms the Jones matrix of every range
bin in the top (`ofdr_top`) and streams local retardance and PDL for 512 segments per
sweep. The design holds 14 SRAMs.

![Routed top ofdr_top, release run r1 (top-r7)](runs/images/top_route_r7.png)

The design is **not signed off**. The release run r1 (`make signoff` from a clean
checkout of commit 6666281, 11 threads, 162 minutes, `runs/release-r1.rst`) built
both levels to GDS and ran both sign-off runs and every own check. The partition
`ofdr_chan` passes (`SIGNOFF PASS`, 29 checks, chan-r4). The top ends `SIGNOFF FAIL`
on one item: an SRAM mask input of the result buffer slews 0.653 ns against its
0.5952 ns limit (29 other checks pass, the mutants among them). That miss stands in
`signoff/pending`. All eight own checks pass on the release run. The figures of
`runs/signoff.csv` were written by that run's `--record`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| sustained throughput, cycles per sweep | 20,480 | 20,480 | release r1, sign-off bench |
| partition sign-off | SIGNOFF PASS | PASS, 29 checks | chan-r4 |
| top sign-off | SIGNOFF PASS | FAIL: one SRAM pin slew (pending) | top-r7 |
| partition setup / hold, extracted, slow / fast | >= 0 | +0.177 / +0.051 ns | chan-r4 |
| top setup / hold, extracted, slow / fast, both modes | >= 0 | +0.213 / +0.037 ns | top-r7 |
| flat timing, setup / hold, both modes | >= 0 | +0.182 / +0.033 ns | release r1, scripts/flat_timing |
| clock insertion, latest sink | <= 5.1 ns | 5.008 ns (mean 4.695 ns, plan 4.8 ns) | release r1, `runs/clock_report.txt` |
| clock skew across both levels | <= 0.7 ns | 0.484 ns | release r1, `runs/clock_report.txt` |
| idle power | <= 15% of full load | 7.2% (11.663 mW against 163.080 mW, typical, estimate) | release r1, `runs/idle_power.txt` |
| power at full load, typical corner | reported | 132.21 mW | top-r7 |
| hold buffers, IR sum, channels, scan shift, four-state | own checks | all pass | release r1 |
| top mutants | >= 26 of 30 | 26 of 30 | top-r7 |
| top placed WNS, ideal clocks | >= -0.37 ns | -0.392 ns, over the budget; later stages closed it | top-r7 |
| outline | goal | 1,099.20 x 948.78 um and 2,242.08 x 2,566.62 um | both levels |

## Status

Closed in this round (each in `doc/design_review.rst`, cases C1 to C10):
- Top mutants at 26 of 30: resets checked with stopped clocks, and each reset stepped
  through every clock period of a register write and read.
- Synthesis, repair, sign-off and the own scripts read one cell Liberty, the platform's.
- Each partition input's gates get a diode, and the partition's abstract carries pin
  antenna data.
- Clock trunk padded on routed parasitics; the partition's latency is counted from its
  clock root; the flow's fast parasitics use the 0.88 factor.
- A second ECO round repairs hold on a new extraction (the first release attempt,
  `runs/release-a1.rst`, missed hold by 0.098 ns in the partition).
- The idle-power check reads only what OpenSTA's VCD reader parses, and writes a
  report; the clock report covers both corners and writes a report.
- The top's timing exceptions are named by endpoint group (`runs/exceptions.rst`).
- `make views` writes the hand-off views (GDS, LEF with pin antenna data, Liberty at
  three corners, netlists, SPEF, SDC) and checks them; `doc/integration.rst` holds the
  integration notes.

Open:
- The top's SRAM pin slew above (pending). The flow now relieves SRAM inputs beyond 90%
  of their limit in both ECO rounds; a trial on top-r7's database buffered three pins,
  but no release run has been made with it.
- `make views-chan` built and checked the partition's views from chan-r4; the top's
  views wait for a passing top sign-off, and `signoff run --release` and the `v1.0` tag
  were not made. The figures in
  `doc/integration.rst` are top-r6's and are labelled so.
- The stricter antenna deck was not run on the release GDS.
- The residual retardance bias of S1 with a tapered window, and the weaknesses listed at
  the end of the design review.
- Top placement WNS is 0.02 ns over its budget.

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
