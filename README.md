# Maratea-XTC

Maratea-XTC is the skew and crosstalk canceller of one receive port of a
chord-coded backplane link, hardened in ASAP7. A port has four wire groups
of four wires on the balanced 4-wire Hadamard code. Every cycle the block
takes four 6-bit ADC samples per wire, aligns the wires of each group by 0
to 15 UI, interpolates to one of 16 phases, cancels far-end and near-end
crosstalk with an adaptive MIMO FIR row per wire (sign-error LMS), and
slices the three subchannels of each group into 48 decision bits. The top
level `xtc_top` holds sixteen hardened copies of `xtc_tile`, one per wire,
in four rows of four. The switch core's 288-bit transmit bus crosses the
block on its own 1.0 GHz clock in exactly two stages. Two speed grades are
signed off: release 3.0 at 1.125 GHz (54 Gb/s) and release 3.0-1250, the
same RTL at 1.25 GHz (60 Gb/s).

![xtc_top 3.0-1250, routed](doc/images/xtc_top_3_0_1250.png)

The routed top of release 3.0-1250, drawn from its release build `rc`,
with its sixteen tiles in pink.

## Targets and results

The targets are the specification's, at SS (0.63 V, 100 C) with 5% OCV and
hold also at FF. The 3.0-1250 figures come from its release build `rc`, the
3.0 figures from `r7`, each pair as tile, then top. The last column names
the sign-off check or the make target that measured the row on that build.

| Target | Specification | 3.0-1250 (800 ps) | 3.0 (889 ps) | Measured by |
|---|---|---|---|---|
| sign-off, release bars | SIGNOFF PASS at both levels | PASS, PASS (29 and 31 checks) | PASS, PASS | `signoff run --release` |
| compute clock `rx_clk` | 1.125 GHz (889 ps) | 1.25 GHz (800 ps) | 1.125 GHz (889 ps) | `sdc`, `goals` |
| setup WNS at SS, uncertainty 27 ps | at least 0 | +11.7, +8.2 ps | +28.2, +26.0 ps | `slack` |
| hold WNS at FF, uncertainty 8 ps | at least 0 | +6.8, +5.3 ps | +6.1, +9.3 ps | `slack` |
| fabric clock `fab_clk`, uncertainty 30 ps | 1.0 GHz, no path to `rx_clk` | 1.0 GHz, 0 crossings | 1.0 GHz, 0 crossings | `clocks`, `crossings` |
| modes | functional, and scan shift at 100 MHz | both timed; shift setup +7.82, +7.61 ns | both timed; shift setup +7.81, +7.56 ns | `slack` |
| port budgets | ADC 320 ps; transmit, decisions, configuration 400 ps; pass-through 500 ps | constrained as specified and met | same | `sdc`, `slack` |
| receive latency | at most 12 cycles plus `SKEW` | 11 cycles plus `SKEW` | 11 cycles plus `SKEW` | `bench` workload |
| pass-through latency | exactly 2 fabric cycles | 2 | 2 | `bench` workload |
| throughput | 4 UI a wire a cycle (48 decision bits), 54 Gb/s | 48 bits a cycle, 60 Gb/s | 48 bits a cycle, 54 Gb/s | `bench` workload |
| SLVT share of cells | at most 25% | 14.0%, 4.2% | 10.5%, 10.7% | `make check-vtmix-tile`, `check-vtmix-top` |
| tile utilization at the floorplan | 58%, tall and narrow | 57.67%, 44.0 x 123.66 um | 57.84%, same outline | `make tile-check-floorplan`, run after the release |
| top outline | tall, tiles in four rows of four | 226.4 x 544.6 um, 16 tiles fixed | same | `make top-check-routed` |
| routing layers | tile M1 to M5; top to M7, power on M8 and M9 | tile M1 to M5; top M1 to M7, straps M5 to M9 | same | `make tile-check-routed`, `top-check-routed` |
| pin sides | tile: ADC south, exchange east and west; top: ADC and transmit south, decisions and configuration north, pass-through west to east | met; top 513 south, 224 north, 290 west, 288 east | same | floorplan checks, as above |
| channels between tiles | at most 10 um | 10.000 um across, 9.972 um up | same | `make top-check-routed` |
| static IR drop | at most 3% a rail; shared 1% tile, 2% top | 0.25%, 1.74% (1.99% in all) | 0.21%, 1.53% (1.74%) | `ir` |
| bit-slice placement | every interpolator, FIR and coefficient flop at its slice site, fixed through routing | 1,704 flops in 164 slices | same | `make tile-check-routed`, CI on the placed tile |
| cells, taps and fill aside | about 24,000 a tile with `CROSS_TAPS` 2; 15,000 top | tile 22,451 synthesized, 24,906 placed; top 14,249, 26,443 | tile 22,506, 24,810; top 13,664, 27,226 | sign-off's cell figures |
| cells placed in the block | about 400,000 | 424,939 | 424,186 | sum of the placed figures |

In `rc` the top's own logic synthesizes to 14,249 cells, close to its
estimate, but it is placed with 26,443. The layout adds repeaters to the
long wires that cross the tiles on M6 and M7 (ADC buses, exchange,
pass-through and register bus, *Top placement 1*), 1,661 hold cells, 320
scan repeaters, 171 spare cells and the clock trees.

The sign-off command's own limits and the project's goals, set per
release in the sign-off configurations and the design checks, were
measured in the same builds:

| Goal | 3.0-1250 goal | 3.0-1250 | 3.0 goal | 3.0 | Measured by |
|---|---|---|---|---|---|
| setup and hold WNS | +5 ps | as above | setup +10 ps, hold +5 ps | as above | sign-off `goals` |
| clock slew at TT (limit 60 ps) | 28 ps tile, 32 ps top | 25.1, 25.5 ps | 28, 32 ps | 24.1, 24.5 ps | `clocks` |
| port register skew (5% of the period) | 40 ps | 5.2, 14.8 ps | 44.5 ps | 5.0, 11.5 ps | `clocks` |
| power at TT on the bench workload | 16.2 mW tile, 292 mW top | 16.14, 288.69 mW | 14.5, 258 mW | 14.23, 256.37 mW | `power` |
| SLVT share | 20% | 14.0%, 4.2% | 15% | 10.5%, 10.7% | `make check-vtmix-*` |
| clock leaf to the centre of its sinks | 10 um | 7.2, 4.5 um | 10 um | 2.0, 6.4 um | `make tile-check-leaves`, `top-check-leaves` |
| hold cells at the top | 2,716 | 1,661 | none | 2,469 | `make top-check-hold-cells` |
| flat timing across the hierarchy | 0; hold +5 ps at FF | setup +7.3 ps SS, hold +5.3 ps FF | 0; hold +5 ps | +26.9 ps, +6.2 ps | `make flat-timing` |
| tile views against flat timing | every class within 5 ps or pessimistic | 40 rows within 3.0 ps | same, one path a class | 40 rows within 1.6 ps | `make timing-correlation` |
| top views against the top's own timing | every row within 5 ps | 72 of 72 | same | 72 of 72 | `make top-view-correlation` |

## Releases

What changed in each release, its release run, figures and records are in
[*Maratea-XTC release notes*](doc/releases.rst). The rebuild call has not
been run whole for 1.1 and 1.0, whose release runs were made on the build
of a plain `make signoff`.

| Release | Commit | What it is | Release build, sign-off runs | Rebuild |
|---|---|---|---|---|
| 3.0-1250 | `67e450d` | 3.0's RTL at 800 ps, a new base layout of both levels | `rc`: `tile_3_0_1250_release_2`, `top_3_0_1250_release_2` | `git checkout 67e450d`, `make signoff SIGNOFF_FLAGS=--release` |
| 3.0 | `1476b5d` | the 2.1 function on a new base with clock slew and Vt margin | `r7`: `tile_3_0_release_1`, `top_3_0_release_1` | the same at `1476b5d` |
| 2.1 | `369481b` | metal-only fix on 2.0: `STATUS` and `REVISION` registers | `r5`: `tile_2_1_release_1`, `top_2_1_release_1` | the same at `369481b` |
| 2.0 | `6698696` | new base with the 1.1 function, 67 short scan chains, spare cells | `r4`: `tile_2_0_release_1`, `top_2_0_release_1` | the same at `6698696` |
| 1.1 | `5285a9f` | ECO on the 1.0 tile: a `SKEW` or `PHASE` write restarts only on a change | `r3`: `tile_1_1_release_1`, `top_1_1_release_1` | the same at `5285a9f` |
| 1.0 | `cbc8619` | the first release | `r2`: `tile_release_1`, `top_release_1` | the same at `cbc8619`, or `make signoff-1.0 SIGNOFF_FLAGS=--release` at `5285a9f` |

## Open items

`signoff/pending` is empty. None of these fails a check. Figures are from
`rc` unless another build is named.

* Near their goals in 3.0-1250: the top's hold at FF (+5.3 ps, on the pass-through inputs) and setup (+8.2 ps), and the power of the tile (16.14 of 16.2 mW) and the top (288.69 of 292 mW).
* The top carries 1,661 hold cells. In 3.0, 1,230 of its 2,469 stood on the input band and the pass-through's west stage, whose minimum input delay of 0 counts from the mean register arrival while the derates act on their own branch of the tree. The 3.0-1250 cells were not traced by endpoint, and cells put in at the clock tree stage are not taken out when later stages no longer need them.
* The tile's pin budgets of 3.0-1250 were derived from the trial's routed layouts, not at global route as the physical plan names it, and the stage 8 outputs keep the tile's own goal.
* DRC is sampled: the deck ran on 253 of the top's 1,265 windows and 36 of the tile's 65 (`rc`).
* Mutants 5 (tile) and 101 (top) survive. Neither changes a port under the interface's 16-cycle minimum reset. Mutant 5 shows only after resets of 1 and 2 cycles.
* The timing correlation does not compare a class path that both sessions hide behind another class's path at its endpoint, and it times a path again by its start, tile pins and end, not by its edges.
* The views' delay arcs carry no derate, which the chip must apply, and no view times `scan_en`, which both modes hold constant.
* The layout flow's abstracts mark `rx_clk` and `fab_clk` as signal pins. The hand-off package's copies give them `USE CLOCK`.
* A synthesis or layout stage is redone when its committed inputs, kit files, tool versions or option variables change, but it takes the database of the stage before it by date, and the checks and the hand-off package go by date. Kit files that the scripts open by their own paths are not hashed.
* Each release run is compared with record rows of an earlier `--record` run on a build of equal content, because the sign-off command refuses `--record` in a release run.
* `STATUS` never reads 1, a state of one edge that no read can sample, so that value is untested.
* The cross taps cover far-end coupling at lags 0 and 1 only, as the specification states.
* The tile's IR drop fell from 0.47% in 2.1 (`r5`) to 0.21% in 3.0 (`r7`) because 2.1's clock tree had packed its buffers onto one rail, as rail-segment currents show (no what-if solver run), not through a better grid. The grid's weak points (rail ends past the last strap) are unchanged.
* The tile's farthest register is 18.2 um from a spare group, against a 20 um reach. The top has no reach limit for its spares.
* A flat timing session takes about 6.5 GB, so `make signoff` runs the top's sign-off alone.
* Not checked by the sign-off command: equivalence and the RTL proof with `scan_en` high, 600 of the tile's 10,662 RTL compare points (random cycles only), devices in LVS (the kit has no LVS deck), glitch power, and IR drop other than static.

## Building and testing

The test command, which CI runs, is `make ci`. It runs the model tests, the
four-state reset simulation, the tile's flow through global placement with
its floorplan, scan, slice, spare and equivalence checks, the top's
equivalence check, and the sign-off command's design, bench, coverage,
mutant and early checks at both levels. On a clean clone of `746b116`
with an empty HOME it took 1,050 s (`.ci/run`).

| Command | What it does |
|---|---|
| `make tile`, `make top` | each level from RTL to GDS and timing views |
| `make signoff` | both levels built, the design checks beside the tile's sign-off, then the top's sign-off alone; `SIGNOFF_FLAGS=--release` sets the release bars, and `build/signoff/steps.txt` holds each step's time |
| `make own-checks` | the project's design checks on the routed layouts |
| `make handoff`, `make handoff-as-built` | the hand-off package of both levels (*Hand-off package*) |
| `make bench` | the testbench on the RTL, at the bench's own 889 ps |
| `make doc-images` | the 3.0-1250 pictures of the documents, from the flow's own |
| `make metal-release-faults` | the metal-release checks, each on a planted fault |

Tools needed: GNU make 4.4 or later, the `signoff` command (the project's
sign-off), Python 3 with NumPy and pytest, OpenROAD, OpenSTA, Yosys,
KLayout, Verilator, and the synthesis, layout, simulation and equivalence
tools named in `tools/`, whose notes give their versions and the tool that
runs each step. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, physical plan, model, design review, integration notes, sign-off record, release notes |
| `rtl/` | SystemVerilog: `common/`, `tile/`, `top/` |
| `tb/`, `model/` | the self-checking testbench and the bit-exact reference model |
| `tests/` | model tests, bench cases and their generator, and the project's own checks |
| `constraints/` | SDC by level and mode |
| `designs/`, `signoff/` | sign-off configurations, with the specification's limits |
| `flow/` | the layout flow by level and stage, and the layout checks |
| `eco/` | the digest lists of the release bases that metal-only releases are held to |
| `tools/` | everything that names a particular tool |
| `runs/` | the table of runs and the record of each run that decided something |
