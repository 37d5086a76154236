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
block on its own 1.0 GHz clock in exactly two stages.

The current release is 3.0.1-1250, signed off at 1.25 GHz (60 Gb/s),
above the specification's 1.125 GHz. It mends a fault of releases 3.0 and
3.0-1250, in which a group disable of exactly three edges applied the LMS
update of the word before the last valid one.

![xtc_top 3.0.1-1250, routed](doc/images/xtc_top_3_0_1_1250.png)

The routed top of release 3.0.1-1250, with its sixteen tiles in pink,
scaled from the flow's picture of build `ra`, which equals that of the
release build `re` by SHA-256.

## Targets and results

The targets are the specification's, at SS (0.63 V, 100 C) with 5% OCV and
hold also at FF. The 3.0.1-1250 figures come from its release build `re`,
the 3.0-1250 figures from `rc`, each pair as tile, then top. The last
column names the sign-off check or the make target that measured the row
on that build.

| Target | Specification | 3.0.1-1250 (800 ps) | 3.0-1250 (800 ps) | Measured by |
|---|---|---|---|---|
| sign-off, release bars | SIGNOFF PASS at both levels | PASS, PASS (29 and 31 checks) | PASS, PASS (29 and 31 checks) | `signoff run --release` |
| compute clock `rx_clk` | 1.125 GHz (889 ps) | 1.25 GHz (800 ps) | 1.25 GHz (800 ps) | `sdc`, `goals` |
| setup WNS at SS, uncertainty 27 ps | at least 0 | +20.4, +12.1 ps | +11.7, +8.2 ps | `slack` |
| hold WNS at FF, uncertainty 8 ps | at least 0 | +5.5, +8.6 ps | +6.8, +5.3 ps | `slack` |
| fabric clock `fab_clk`, uncertainty 30 ps | 1.0 GHz, no path to `rx_clk` | 1.0 GHz, 0 crossings | 1.0 GHz, 0 crossings | `clocks`, `crossings` |
| modes | functional, and scan shift at 100 MHz | both timed; shift setup +7.82, +7.62 ns | both timed; shift setup +7.82, +7.61 ns | `slack` |
| port budgets | ADC 320 ps; transmit, decisions, configuration 400 ps; pass-through 500 ps | constrained as specified and met | same | `sdc`, `slack` |
| receive latency | at most 12 cycles plus `SKEW` | 11 cycles plus `SKEW` | 11 cycles plus `SKEW` | `bench` workload |
| pass-through latency | exactly 2 fabric cycles | 2 | 2 | `bench` workload |
| throughput | 4 UI a wire a cycle (48 decision bits), 54 Gb/s | 48 bits a cycle, 60 Gb/s | 48 bits a cycle, 60 Gb/s | `bench` workload |
| results bit-exact against the model | every valid decision and integrator | every run of the locked bench passes, the three-edge disable included | the group run fails the three-edge disable (14 decision and 41 reply mismatches) | `bench`; `make bench-group` on 3.0-1250's RTL |
| SLVT share of cells | at most 25% | 7.8%, 7.5% | 14.0%, 4.2% | `make check-vtmix-tile`, `check-vtmix-top` |
| tile utilization at the floorplan | 58%, tall and narrow | 57.54%, 44.0 x 123.66 um | 57.67%, same outline | `make tile-check-floorplan` |
| top outline | tall, tiles in four rows of four | 226.4 x 544.6 um, 16 tiles fixed | same | `make top-check-routed` |
| routing layers | tile M1 to M5; top to M7, power on M8 and M9 | tile M1 to M5; top M1 to M7, straps M5 to M9 | same | `make tile-check-routed`, `top-check-routed` |
| pin sides | tile: ADC south, exchange east and west; top: ADC and transmit south, decisions and configuration north, pass-through west to east | met; top 513 south, 224 north, 290 west, 288 east | same | floorplan checks, as above |
| channels between tiles | at most 10 um | 10.000 um across, 9.972 um up | same | `make top-check-routed` |
| static IR drop | at most 3% a rail; shared 1% tile, 2% top | 0.27%, 1.73% (2.00% in all) | 0.25%, 1.74% (1.99%) | `ir` |
| bit-slice placement | every interpolator, FIR and coefficient flop at its slice site, fixed through routing | 1,704 flops in 164 slices | same | `make tile-check-routed`, CI on the placed tile |
| cells, taps and fill aside | about 24,000 a tile with `CROSS_TAPS` 2; 15,000 top | tile 22,432 synthesized, 24,896 placed; top 14,225, 26,054 | tile 22,451, 24,906; top 14,249, 26,443 | sign-off's cell figures |
| cells placed in the block | about 400,000 | 424,390 | 424,939 | sum of the placed figures |

The top's own logic synthesizes to 14,225 cells, close to its estimate,
but it is placed with 26,054. The layout adds repeaters to the long wires
that cross the tiles on M6 and M7 (ADC buses, exchange, pass-through and
register bus, *Top placement 1*), 1,705 hold cells, 320 scan repeaters,
171 spare cells and the clock trees.

The sign-off command's own limits and the project's goals, set in the
sign-off configurations and the design checks, were measured in the same
builds. Release 3.0.1-1250 keeps the goals of the 3.0-1250 speed grade.

| Goal | 3.0-1250 goal | 3.0.1-1250 | 3.0-1250 | Measured by |
|---|---|---|---|---|
| setup and hold WNS | +5 ps | as above | as above | sign-off `goals` |
| clock slew at TT (limit 60 ps) | 28 ps tile, 32 ps top | 26.0, 24.1 ps | 25.1, 25.5 ps | `clocks` |
| port register skew (5% of the period) | 40 ps | 7.6, 12.4 ps | 5.2, 14.8 ps | `clocks` |
| power at TT on the bench workload | 16.2 mW tile, 292 mW top | 16.05, 286.74 mW | 16.14, 288.69 mW | `power` |
| SLVT share | 20% | 7.8%, 7.5% | 14.0%, 4.2% | `make check-vtmix-*` |
| clock leaf to the centre of its sinks | 10 um | 3.1, 7.8 um | 7.2, 4.5 um | `make tile-check-leaves`, `top-check-leaves` |
| hold cells at the top | 2,716 | 1,705 | 1,661 | `make top-check-hold-cells` |
| flat timing across the hierarchy | 0; hold +5 ps at FF | setup +13.8 ps SS, hold +8.1 ps FF | setup +7.3 ps SS, hold +5.3 ps FF | `make flat-timing` |
| tile views against flat timing | every class within 5 ps or pessimistic | 40 rows within 2.5 ps | 40 rows within 3.0 ps | `make timing-correlation` |
| top views against the top's own timing | every row within 5 ps | 72 of 72 | 72 of 72 | `make top-view-correlation` |

## Releases

What changed in each release, its release run, figures and records are in
[*Maratea-XTC release notes*](doc/releases.rst). Releases 3.0 and 3.0-1250
carry the LMS fault that 3.0.1-1250 mends. The rebuild call has not been
run whole for 1.1 and 1.0, whose release runs were made on the build of a
plain `make signoff`.

| Release | Commit | What it is | Release build, sign-off runs | Rebuild |
|---|---|---|---|---|
| 3.0.1-1250 | `2d35c1c` | 3.0-1250 with the tile's LMS stage 11 on a gate of its own, a new base layout of both levels | `re`: `tile_3_0_1_1250_release_1`, `top_3_0_1_1250_release_1` | `git checkout 2d35c1c`, `make signoff SIGNOFF_FLAGS=--release` |
| 3.0-1250 | `67e450d` | 3.0's RTL at 800 ps, a new base layout of both levels | `rc`: `tile_3_0_1250_release_2`, `top_3_0_1250_release_2` | the same at `67e450d` |
| 3.0 | `1476b5d` | the 2.1 function on a new base with clock slew and Vt margin | `r7`: `tile_3_0_release_1`, `top_3_0_release_1` | the same at `1476b5d` |
| 2.1 | `369481b` | metal-only fix on 2.0: `STATUS` and `REVISION` registers | `r5`: `tile_2_1_release_1`, `top_2_1_release_1` | the same at `369481b` |
| 2.0 | `6698696` | new base with the 1.1 function, 67 short scan chains, spare cells | `r4`: `tile_2_0_release_1`, `top_2_0_release_1` | the same at `6698696` |
| 1.1 | `5285a9f` | ECO on the 1.0 tile: a `SKEW` or `PHASE` write restarts only on a change | `r3`: `tile_1_1_release_1`, `top_1_1_release_1` | the same at `5285a9f` |
| 1.0 | `cbc8619` | the first release | `r2`: `tile_release_1`, `top_release_1` | the same at `cbc8619`, or `make signoff-1.0 SIGNOFF_FLAGS=--release` at `5285a9f` |

The metal-release checks hold a metal-only release to its base's digest
list in `eco/`: `base_3_0_1_1250.sha256` for 3.0.1-1250, and the lists of
3.0 and 3.0-1250, which their layouts at `1476b5d` and `67e450d` meet.

## Open items

`signoff/pending` is empty. None of these fails a check. Figures are from
`re` unless another build is named.

* `REVISION` still reads `0x30`, which the locked testbench holds, so software cannot tell a 3.0.1-1250 part from a 3.0-1250 part by its registers. The chip tells them apart by part number.
* The tile's hold at FF (+5.5 ps, on the ADC inputs) stands near its goal.
* The LMS gate's 280 registers lie along the regressor line, so their branch of the tile's clock tree takes 18 buffers of its own.
* The tile is synthesized at high search effort, the top at medium. The synthesis result hangs on the order in which the tool meets the gates, and at medium the LMS gate's text drew a tile netlist whose layouts missed the power goal by up to 0.42 mW.
* The top carries 1,705 hold cells. In 3.0, 1,230 of its 2,469 stood on the input band and the pass-through's west stage, whose minimum input delay of 0 counts from the mean register arrival while the derates act on their own branch of the tree. The cells of 3.0-1250 and 3.0.1-1250 were not traced by endpoint, and cells put in at the clock tree stage are not taken out when later stages no longer need them.
* The tile's pin budgets of 3.0-1250 were derived from the trial's routed layouts, not at global route as the physical plan names it, and the stage 8 outputs keep the tile's own goal.
* DRC is sampled: the deck ran on 253 of the top's 1,265 windows and 36 of the tile's 65.
* Mutants 5 and 105 (tile) and 102 and 103 (top) survive the sign-off's draws. Mutants 5 and 102 change no port under the interface's 16-cycle minimum reset, and mutant 5 shows only after resets of 1 and 2 cycles. 105 and 103 are in the LMS gate's enable, and `make check-lms-gate` fails on both.
* The timing correlation does not compare a class path that both sessions hide behind another class's path at its endpoint, and it times a path again by its start, tile pins and end, not by its edges.
* The views' delay arcs carry no derate, which the chip must apply, and no view times `scan_en`, which both modes hold constant.
* The layout flow's abstracts mark `rx_clk` and `fab_clk` as signal pins. The hand-off package's copies give them `USE CLOCK`.
* A synthesis or layout stage is redone when its committed inputs, kit files, tool versions or option variables change, but it takes the database of the stage before it by date, and the checks and the hand-off package go by date. Kit files that the scripts open by their own paths are not hashed.
* Each release run is compared with record rows of an earlier `--record` run on a build of equal content, because the sign-off command refuses `--record` in a release run.
* `STATUS` never reads 1, a state of one edge that no read can sample, so that value is untested.
* The cross taps cover far-end coupling at lags 0 and 1 only, as the specification states.
* The tile's grid is 3.0's, whose weak points (rail ends past the last strap) are unchanged. Its IR peak of 0.27% lies at a datapath clock leaf and was not traced further.
* The tile's farthest register is 18.5 um from a spare group, against a 20 um reach. The top has no reach limit for its spares.
* A flat timing session takes about 6.5 GB, so `make signoff` runs the top's sign-off alone.
* Not checked by the sign-off command: equivalence and the RTL proof with `scan_en` high, 604 of the tile's 10,666 RTL compare points (random cycles only), devices in LVS (the kit has no LVS deck), glitch power, and IR drop other than static.

## Building and testing

The test command, which CI runs, is `make ci`. It runs the model tests, the
four-state reset simulation, the LMS gate check, the tile's flow through
global placement with its floorplan, scan, slice, spare and equivalence
checks, the top's equivalence check, and the sign-off command's design,
bench, coverage, mutant and early checks at both levels. On a clean clone
of `39c54be` with an empty HOME it took 1,591 s (`.ci/run`), at low
priority beside the release run of 3.0.1-1250.

| Command | What it does |
|---|---|
| `make tile`, `make top` | each level from RTL to GDS and timing views |
| `make signoff` | both levels built, the design checks beside the tile's sign-off, then the top's sign-off alone; `SIGNOFF_FLAGS=--release` sets the release bars, and `build/signoff/steps.txt` holds each step's time |
| `make own-checks` | the project's design checks on the routed layouts |
| `make handoff`, `make handoff-as-built` | the hand-off package of both levels (*Hand-off package*) |
| `make bench` | the testbench on the RTL, at the bench's own 889 ps |
| `make doc-images` | the 3.0.1-1250 pictures of the documents, from the flow's own |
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
