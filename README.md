# Ardmore-OFDR

Ardmore-OFDR is the signal-processing core of a polarization-resolved Jones-matrix
OFDR analyzer in IHP SG13G2 at 137 MHz. It resamples two detector channels of two input
polarization states to a linear optical-frequency grid, windows them, transforms the
four records with a 1,024-point real FFT in four hardened channel partitions
(`ofdr_chan`, instances `u_chan0` to `u_chan3`), forms the Jones matrix of every range
bin in the top (`ofdr_top`) and streams local retardance and PDL for 512 segments per
sweep. The design holds 14 SRAMs.

![Routed partition ofdr_chan, run chan-r2](runs/images/chan_route_r2.png)

The design is **not signed off**. The partition `ofdr_chan` is routed, through GDS, and
passes the full sign-off run (`SIGNOFF PASS`, run chan-r3). The top is placed within the
timing budget and has been through its clock tree and global routing (top-r1, then
top-r2 with a fix to held pin nets), but it has no finished detailed route, GDS or
sign-off run yet. The RTL is frozen (see the plan's RTL freeze section). The table gives the
state at the latest runs; run names refer to `runs/runs.rst`, and the figures of chan-r3
are also in `runs/signoff.csv`, which the sign-off command wrote.

| target (specification) | limit | measured | run |
|---|---|---|---|
| sustained throughput, cycles per sweep | 20,480 | 20,480 (`FIGURE sweep_cycles`, no drop) | bench `test=workload`, RTL and partition netlist |
| partition sign-off | SIGNOFF PASS | PASS, 28 checks | chan-r3 |
| partition setup / hold, extracted, slow / fast | >= 0 | +0.045 / +0.052 ns | chan-r3 |
| top placed WNS, slow corner, ideal clocks, 5% OCV | >= -0.37 ns | -0.134 ns | top-r1 placement |
| partition placed WNS, same conditions | >= -0.37 ns | -0.046 ns | chan-p4 |
| top global-route overflow | 0 | 0 | top-r2 |
| partition utilization at start | 54% | 54.0% | chan-r3 floorplan |
| plain channels between partitions | <= 40 um | 39.84 um | top-r1 |
| synthesized cells, partition | <= 48,000 (1.5 x 32,000) | 24,252 | chan-r3 |
| synthesized cells, top | <= 48,000 | 44,613 | top-r1 synthesis |
| clock insertion delay, mean / max | 4.8 / 5.1 ns | partition 1.45 ns inside its pin (chan-r3); top mean 4.79 ns with placement parasitics, an estimate (top-r1) | - |
| clock skew across both levels | <= 0.7 ns | partition alone 0.41 ns (chan-r3); across levels not measured | - |
| hold buffers | < 10% of cell area | 0.95% partition (chan-r3), 0.93% top after its tree (top-r1) | scripts/hold_buffers |
| idle power | <= 15% of full load | estimate 5.3% (synthesized netlists, typical corner, no clock tree) | scripts/idle_power --estimate |
| static IR drop per rail, both levels | <= 3% | partition 0.04% at its own pins (chan-r3); top not measured | - |
| scan chains shift | every chain | 24 of 24 pass (chan-r3 final, top-r1 clock-tree database) | scripts/scan_shift |
| no unknown control output after reset | 0 | 0 at both levels | scripts/fourstate_sim |

## Status

Closed:
- Reference model, RTL of both levels, unit benches, top-level testbench (11 runs) and
  partition bench, all passing under the sign-off command's `bench` check.
- Coverage at both levels (partition 98.6% lines, 98.4% branches) and mutants at the
  partition level pass the sign-off bars; coverage runs in CI.
- The partition: floorplan, power grid, scan, placement, clock tree with the SRAM clock
  pins on the register tree, global and detailed routing, antenna repair, an ECO on the
  routed database, GDS and abstracts written one corner per session; `SIGNOFF PASS`.
- The top's placement meets the 5% budget after the RTL round on the Jones stage, the
  tracker and the eigen unit, and its clock stage builds the clock plan (feed gates at
  the root, balance against the partitions' latency, trunk padding to 4.8 ns).
- The project's own four-state reset simulation, scan shift through all 24 chains,
  utilization, channel and hold-buffer checks pass on the latest databases.
- Each of the project's own checks (`scripts/`) was run once on a deliberately bad input
  and failed, as it must.
- `make ci` passes from a clean clone with an empty HOME: 12 steps, 0 failed, 15 minutes
  21 seconds with 4 threads on a machine that was also routing.

Open (each also in `signoff/pending` where sign-off judges it):
- The top's detailed route, ECO, GDS and full sign-off run. top-r1 held the nets of
  `scan_en` and `test_mode` from repair by mistake and stopped in antenna repair; top-r2
  with the fix routed to 0 router violations, but its antenna repair stopped on a held
  pin net (22 antenna nets), so no routed top database was written. The next run
  releases that hold around antenna repair.
- Flat timing across both levels, the clock report on the routed top, the top's idle
  power and IR drop.
- Top mutants: 25 of 30 caught against a bar of 26. The five survivors were compared
  cycle by cycle against the design and change no output under legal inputs, but the
  tool leaves them undecided.
- The residual retardance bias of the S1 fix with a tapered window (design review).
- `make signoff` has not been timed from a clean checkout.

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
checks). Build results go to `build/`.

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
| `runs/` | run table, run records and pictures |
