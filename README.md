# Ardmore-OFDR

Ardmore-OFDR is the signal-processing core of a polarization-resolved Jones-matrix
OFDR analyzer in IHP SG13G2 at 137 MHz. It resamples two detector channels of two input
polarization states to a linear optical-frequency grid, windows them, transforms the
four records with a 1,024-point real FFT in four hardened channel partitions
(`ofdr_chan`, instances `u_chan0` to `u_chan3`), forms the Jones matrix of every range
bin in the top (`ofdr_top`) and streams local retardance and PDL for 512 segments per
sweep. The design holds 14 SRAMs.

![Routed top ofdr_top, run top-r6](runs/images/top_final_r6.png)

The design is **not signed off**. Both levels are routed, through ECO and GDS. The
partition `ofdr_chan` passes the full sign-off run (`SIGNOFF PASS`, run chan-r3). The
top's full run (top-r6) ends `SIGNOFF OPEN`: 29 checks pass, and the only open item is the top's mutant score (25 of 30 against 26), which is on the pending list. Flat timing across both levels and every own
check pass. The RTL is frozen (see the plan's RTL freeze section). The table gives the
state at the latest runs; run names refer to `runs/runs.rst`, and the sign-off figures
of chan-r3 and top-r6 are in `runs/signoff.csv`, which the sign-off command wrote.

| target (specification) | limit | measured | run |
|---|---|---|---|
| sustained throughput, cycles per sweep | 20,480 | 20,480 (`FIGURE sweep_cycles`, no drop) | bench `test=workload`, RTL and partition netlist |
| partition sign-off | SIGNOFF PASS | PASS, 28 checks | chan-r3 |
| top sign-off | SIGNOFF PASS | OPEN: 29 pass, mutants open (pending) | top-r6 |
| partition setup / hold, extracted, slow / fast | >= 0 | +0.045 / +0.052 ns | chan-r3 |
| top setup / hold, extracted, slow / fast, both modes | >= 0 | +0.263 / +0.046 ns | top-r6 |
| flat timing across both levels, setup / hold, both modes, slow and fast | >= 0 | +0.077 / +0.046 ns | top-r6 with chan-r3, scripts/flat_timing |
| clock insertion delay, latest sink | <= 5.1 ns | 4.888 ns (mean 4.600 ns against the plan's 4.8 ns) | top-r6 with chan-r3, scripts/clock_report |
| clock skew across both levels | <= 0.7 ns | 0.455 ns | top-r6 with chan-r3, scripts/clock_report |
| partition clock pins, SRAM clock pins | reported | 3.126 to 3.166 ns at the partition pins; SRAM pins in `runs/top-r6.rst` | scripts/clock_report |
| hold buffers | < 10% of cell area | 0.95% partition (chan-r3), 0.96% top (top-r6) | scripts/hold_buffers |
| idle power | <= 15% of full load | 7.1% (11.6 mW idle against 164.0 mW, final netlists and sign-off parasitics of top-r5, typical corner); the run on top-r6 failed in its power step (listed as open) | scripts/idle_power |
| static IR drop per rail, both levels | <= 3% | 0.12% VDD, 0.11% VSS (partition 0.04% + top 0.08% / 0.07%, ideal supplies at each level's pins) | sign-off ir, scripts/ir_sum |
| power at full load, typical corner | reported | 133.05 mW (top with the partitions' own runs) | top-r6 |
| partition utilization at start | 54% | 54.0% | chan-r3 floorplan |
| plain channels between partitions | <= 40 um | 39.84 um | top-r6, scripts/utilization |
| synthesized cells, partition / top | <= 48,000 each | 24,252 / 44,607 | chan-r3, top-r6 |
| top placed WNS, slow corner, ideal clocks, 5% OCV | >= -0.37 ns | -0.442 ns, over the budget; the clock stage and repairs closed it (-0.041 ns after the tree) | top-r6 placement |
| scan chains shift | every chain | 24 of 24 pass on the final databases | chan-r3, top-r6, scripts/scan_shift |
| no unknown control output after reset | 0 | 0 at both levels | scripts/fourstate_sim |

## Status

Closed:
- Reference model, RTL of both levels, unit benches, top-level testbench (11 runs) and
  partition bench, all passing under the sign-off command's `bench` check, and on the
  final netlists under its `gatesim` check.
- Coverage at both levels (partition 98.6% lines, 98.4% branches) and mutants at the
  partition level pass the sign-off bars; coverage runs in CI.
- Both levels: floorplan, power grid, scan, placement, clock tree with the SRAM clock
  pins on the register tree, global and detailed routing, antenna repair, an ECO on the
  routed database, GDS. The partition's abstracts are written one corner per session.
- The top's clock plan: feed gates at the root, balance against the partitions'
  latency, trunk padding; diodes at the partitions' edges (their abstract carries no
  antenna values); rows trimmed under the partitions.
- Flat timing across both levels and the project's own checks (clock report,
  hold-buffer share, IR sum, utilization and channels, scan shift, four-state reset)
  pass on top-r6 with chan-r3; idle power passes on top-r5's final netlists.
- Each of the project's own checks (`scripts/`) was run once on a deliberately bad input
  and failed, as it must.
- `make ci` passes from a clean clone with an empty HOME (12 steps, 0 failed, 17 minutes 28 seconds with 4 threads on a machine that was also routing, at commit 6a56669).

Open (each also in `signoff/pending` where sign-off judges it):
- Top mutants: 25 of 30 caught against a bar of 26. The five survivors were compared
  cycle by cycle against the design and change no output under legal inputs, but the
  tool leaves them undecided.
- The mean clock insertion delay is 4.600 ns against the plan's 4.8 ns: the trunk
  was padded against latencies with placement parasitics, and the routed wires are
  faster. Every sink is within the 5.1 ns limit, and the port budgets count from the
  mean arrival that sign-off measures.
- A stricter copy of the kit's antenna deck (the one that sign-off's notes describe,
  which counts a diode only where a lower metal joins it), run on top-r6's GDS, flags
  two gates inside the partitions near their pins under rule Ant.b, with cumulative
  ratios of about 227 and 200.5 (limit 200; the notes let up to 220 stand). Sign-off
  does not judge this deck, and the nets were not traced further (`runs/top-r6.rst`).
- The residual retardance bias of the S1 fix with a tapered window (design review).
- Idle power on the signed-off top-r6 netlists: both simulations passed, and the
  power step failed (OpenSTA's VCD reader stopped with "Error: stoll" on the idle
  window); not investigated. The figure above is top-r5's.
- Synthesis maps with the kit's own copy of the cell Liberty (revision 0.1.4), while
  the physical flow, sign-off and the own timing checks read the flow platform's copy
  (revision 0.1.3); the two differ in delays. Found while calibrating the flat-timing
  script; synthesis has not been moved to the platform's copy.
- `make signoff` from a clean checkout (4 threads, commit ea0ee0f, on a machine busy
  with the runs above) reached GDS of both levels in 2 hours 45 minutes, and its
  partition sign-off run passed; its top run showed that commit's known faults, and it
  was stopped during its own checks at 3 hours 56 minutes, so the whole target is not
  timed (see `runs/runs.rst`).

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
| `runs/` | run table, run records and pictures (drawn from the databases by `flow/save_image.tcl`, scaled to 800 pixels with ImageMagick `convert`) |
