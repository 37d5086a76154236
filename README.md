# Maratea-XTC

Maratea-XTC is the skew and crosstalk canceller of one receive port of a
chord-coded backplane link, hardened in ASAP7 at 1.125 GHz (release 3.0)
and at 1.25 GHz (its speed grade, release 3.0-1250). A port has four
wire groups of four wires on the balanced 4-wire Hadamard code. Every cycle
the block takes four 6-bit ADC samples per wire, aligns the wires of each
group by 0 to 15 UI, interpolates to one of 16 phases, cancels far-end and
near-end crosstalk with an adaptive MIMO FIR row per wire (sign-error LMS),
and slices the three subchannels of each group: 48 decision bits a cycle,
54 Gb/s at 1.125 GHz and 60 Gb/s at 1.25 GHz. The switch core's 288-bit
transmit bus crosses the block on its own 1.0 GHz clock in exactly two
stages.

The top level `xtc_top` holds sixteen hardened copies of `xtc_tile`, one per
wire, in four rows of four.

![xtc_top, routed](doc/images/xtc_top_3_0_1250.png)

The picture is the routed top of release 3.0-1250, from its release build
`rc` (tiles in pink, the top's M8 and M9 straps in blue, the pass-through
bands in green); the tile alone is in `doc/images/xtc_tile_3_0_1250.png`,
and the top's clock leaf buffers (red) with their registers (yellow) in
`doc/images/xtc_top_3_0_1250_leaves.png`, from the same build. The speed
grade's trial is in `doc/images/xtc_top_3_0_1250_trial.png` and
`doc/images/xtc_tile_3_0_1250_trial.png`. Release 3.0's pictures, from its
release build `r7`, are `doc/images/xtc_top_3_0.png`,
`doc/images/xtc_tile_3_0.png` and `doc/images/xtc_top_3_0_leaves.png`. The
pictures of release 2.1, from its release build `r5`, are
`doc/images/xtc_top.png`, `doc/images/xtc_tile.png` and the fix in
`doc/images/xtc_top_2_1_fix.png`, `doc/images/xtc_tile_2_1_fix.png` and
`doc/images/xtc_tile_2_1_nets.png`.
`make doc-images` makes the 3.0-1250 pictures from the flow's own.

## Release 3.0-1250

Release 3.0-1250 is the last signed-off release: release 3.0's function
closed at 800 ps (1.25 GHz) for a 60 Gb/s port (*Maratea-XTC
architecture*, "Release 3.0-1250: the 1.25 GHz speed grade"), as a new
base layout of both levels. The RTL, the bench and the test cases are
3.0's (`make units-3.0` shows every RTL unit equal to 3.0's release
commit), and `REVISION` still reads `0x30`. Release 3.0 stays signed off at
1.125 GHz, rebuilt from its release commit (table below).

One uninterrupted `make signoff SIGNOFF_FLAGS=--release` on a fresh clone
of commit `67e450d`, with `build/` linked to an empty folder (build `rc`),
built both levels from RTL, gave SIGNOFF PASS with the release bars on the
tile (run `tile_3_0_1250_release_2`) and the top (run
`top_3_0_1250_release_2`), met every goal and passed every design check,
in 4,201 s (`runs/release_3_0_1250_2.rst`). The record rows were written
first by `--record` runs on build `ra`, whose layouts equal `rc`'s by
content, because the command refuses `--record` in a release run.
`signoff/pending` is empty.

The first release run (build `rb`, commit `b98c1a6`) had the same layouts
and sign-off verdicts, but its timing correlation failed on a flaw of the
check: each session took one path per endpoint, and the views hid the
tile's path into `u_reg_bus.read_data[3]` behind a top path 0.1 ps ahead
of it, so the class compared unlike paths (+6.1 ps). The check now times
each class's worst path of either session in the other, was seen to fail
on a doctored view, and reads that class at +0.7 ps
(`runs/release_3_0_1250_1.rst`, `tests/flat_timing/README.rst`).

| Target | Limit or goal | Tile 3.0-1250 | Top 3.0-1250 | 3.0 (tile, top) | Run |
|---|---|---|---|---|---|
| sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | PASS, PASS | tile_3_0_1250_release_2, top_3_0_1250_release_2 |
| period | 889 ps limit; goal 800 ps | 800 ps | 800 ps | 889, 889 ps | as above |
| setup WNS, SS | 0; goal +5 ps | +11.7 ps | +8.2 ps | +28.2, +26.0 ps | as above |
| hold WNS, FF | 0; goal +5 ps | +6.8 ps | +5.3 ps | +6.1, +9.3 ps | as above |
| port register skew | 40 ps at 800 ps | 5.2 ps | 14.8 ps | 5.0, 11.5 ps | as above |
| clock slew at TT | 60 ps; goals 28 ps tile, 32 ps top | 25.1 ps | 25.5 ps | 24.1, 24.5 ps | as above |
| power, bench workload | goals 16.2 mW, 292 mW | 16.14 mW | 288.69 mW | 14.23, 256.37 mW at 889 ps | as above |
| static IR drop | 1.0% tile, 2.0% top | 0.25% | 1.74% | 0.21%, 1.53% | as above |
| router and DRC violations (DRC sampled) | 0 | 0 | 0 | 0, 0 | as above |
| SLVT share | 20% | 14.0% | 4.2% | 10.5%, 10.7% | make check-vtmix-tile, check-vtmix-top in rc |
| farthest clock leaf from its sinks | 10 um | 7.2 um | 4.5 um | 2.0, 6.4 um | make tile-check-leaves, top-check-leaves in rc |
| flat timing across the hierarchy | 0; goal +5 ps hold at FF | | +7.3 ps SS, +5.3 ps FF | +26.9 ps SS, +6.2 ps FF | make flat-timing in rc |
| tile views against flat timing | every class and its worst paths within 5 ps | | within 3.0 ps | within 5 ps (one path a class) | make timing-correlation in rc |
| top views against the top's own timing | every row within 5 ps | | 72 of 72 | 72 of 72 | make top-view-correlation in rc |
| hold cells at the top | goal 2,716 | | 1,661 | 2,469 | make top-check-hold-cells in rc |
| tile floorplan utilization | window to 58.5% | 57.90% | | 57.84% | make tile-check-floorplan in ra |
| cells placed, taps and fill aside | | 24,906 | 26,443 | 24,810, 27,226 | as above |

Closed in release 3.0-1250 (`runs/release_3_0_1250_trial_1.rst`,
`runs/release_3_0_1250_closure_1.rst`, `runs/release_3_0_1250_2.rst`):

* The trial sorted the failing endpoints at 800 ps by stage pair, before
  repair, after sizing and after Vt. Sizing and Vt won every class that a
  repair can change, the two classes known from 3.0 included, so no RTL
  change was made.
* Synthesized at 800 ps the tile's floorplan area left the window
  (59.37%); it is synthesized for 889 ps (`TILE_SYNTH_PERIOD`), and speed
  comes from the layout.
* The tile's port budgets are constants per pin group, derived once from
  the trial's flat and tile-alone timing: 600 ps outside but the scan
  outputs (655 ps) and the stage 8 outputs (605 ps) (*Maratea-XTC physical
  plan*, "Pin budgets of the 3.0-1250 speed grade").
* SLVT cells with 20 ps of slack go back to LVT, which took the top from
  22.6% to 4.2% SLVT and the tile's power under its goal; the top's hold
  repair pads only missing ends (hold cells 2,847 to 1,661); the top's
  registers see the clock one buffer later, which brought the tiles' stage
  8 outputs into the group logic from +1.6 ps to past +8 ps.
* The goals are committed in the sign-off configurations and the design
  checks, each seen to fail on a bad input.
* The timing correlation compares each class's worst path of either
  session in both.
* The 3.0-1250 layouts' digests are in `eco/base_3_0_1250.sha256`, and
  `make metal-release-faults` against them passes clean and fails on every
  planted fault. `make handoff-as-built` gives the 3.0-1250 package in the
  release clone (`doc/integration.rst` says what changed for the chip
  from 3.0).

Open and standing weaknesses:

* The top's hold at FF (+5.3 ps, on the pass-through inputs) and setup
  (+8.2 ps), and the tile's power (16.14 mW against 16.2 mW), stand near
  their goals.
* The top's input ports still need hold cells (1,661 in all), and cells
  put in at the tree stage are not taken out when later stages no longer
  need them.
* The tile's pin budgets were derived from routed layouts, not at global
  route, and the stage 8 outputs keep the tile's own goal.
* DRC is sampled, and mutants 5 (tile) and 101 (top) survive, as in 3.0.
* The timing correlation does not compare a class path that both sessions
  hide behind another class's path at its endpoint, and times a path again
  by its start, tile pins and end, not by its edges.

## Release 3.0

Release 3.0 is signed off at 1.125 GHz. It is a new base layout of
both levels with the 2.1 function in its RTL (`REVISION` reads `0x30`),
which mends the top's clock slew and SLVT share that 2.0's layout had left
with no margin (*Maratea-XTC architecture*, "Release 3.0: a new base with
clock slew and Vt margin"). Interfaces, clocks, modes, outline, bands, pins,
scan chains and spare groups are 2.0's.

One uninterrupted `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of
commit `1476b5d`, with `build/` linked to an empty folder, built both levels
from RTL, gave SIGNOFF PASS with the release bars on the tile (run
`tile_3_0_release_1`, 980 s) and the top (run `top_3_0_release_1`,
2,675 s), and passed every design check, in 4,992 s (build `r7`,
`runs/release_3_0_1.rst`). The sign-off command refuses `--record` in a
release run, so the record rows were written first by `--record` runs on
build `r6`, whose layouts equal `r7`'s by content. `signoff/pending` is
empty. The goals were set from the trial (`runs/release_3_0_trial_1.rst`)
in the sign-off configurations and the Vt check before the release run.

| Target | Limit or goal | Tile 3.0 | Top 3.0 | Trial (tile, top) | 2.1 (tile, top) | Run |
|---|---|---|---|---|---|---|
| sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | PASS, PASS without the bars | PASS, PASS | tile_3_0_release_1, top_3_0_release_1 |
| setup WNS, SS | 0; goal +10 ps | +28.2 ps | +26.0 ps | +29.4, +23.9 ps | +11.8, +30.05 ps | as above |
| hold WNS, FF | 0; goal +5 ps | +6.1 ps | +9.3 ps | +6.2, +9.0 ps | +8.1, +10.0 ps | as above |
| port register skew | 44.5 ps | 5.0 ps | 11.5 ps | 5.1, 13.9 ps | 5.0, 16.1 ps | as above |
| clock slew at TT | 60 ps; goals 28 ps tile, 32 ps top | 24.1 ps | 24.5 ps | 24.6, 29.2 ps | 32.3, 59.4 ps | as above |
| power, bench workload | goals 14.5 mW, 258 mW | 14.23 mW | 256.37 mW | 14.27, 254.39 mW | 14.51, 261.46 mW | as above |
| static IR drop | 1.0% tile, 2.0% top | 0.21% | 1.53% | 0.21%, 1.54% | 0.47%, 1.57% | as above |
| router and DRC violations (DRC sampled) | 0 | 0 | 0 | 0, 0 | 0, 0 | as above |
| SLVT share | 20% plan; goal 15% | 10.5% | 10.7% | 12.7%, 13.8% | 16.0%, 24.4% | make check-vtmix-tile, check-vtmix-top in r7 |
| farthest clock leaf from its sinks | 10 um | 2.0 um | 6.4 um | 2.0, 6.2 um | 22.2, 53.8 um | make tile-check-leaves, top-check-leaves in r7 |
| flat timing across the hierarchy | 0; goal +5 ps hold | | +26.9 ps SS, +6.2 ps FF | +24.6, +6.2 ps | +31.2, +8.1 ps | make flat-timing in r7 |
| top views against the top's own timing | every row within 5 ps | | 72 of 72 | 72 of 72 | 72 of 72 | make top-view-correlation in r7 |
| cells placed, taps and fill aside | | 24,810 | 27,226 | 24,810, 24,709 | 25,095, 27,703 | as above |
| hold cells at the top | | | 2,469 | 3,045 | | runs/release_3_0_1.rst |

Closed in release 3.0:

* The 2.1 function is in the sources, and `make compare-2.1`, run again
  from the release commit, gives the 3.0 netlists equal to the 2.1 RTL with
  `REVISION` at `0x30`, the top unequal to 2.1 as released on `REVISION`'s
  two differing bits only, and the bench failing on the 2.1 and 2.0 RTL
  (`runs/compare_2_1.rst`).
* Clock leaves stand within 10 um of their registers at both levels, and
  the top's clock slew is 24.5 ps (59.4 ps in 2.1). Sink clusters are held
  to 40 um, and a far leaf moved to its registers joins their band.
* The SLVT share is 10.5% and 10.7%. Repair on global routes keeps Vt
  first, and power is then recovered by a repair that spends slack with
  power priced; the plain recovery had changed no cell
  (`runs/release_3_0_1.rst`, Power recovery).
* The scan chains' repeaters stand on their pin column, fixed and kept from
  repair, where the trial's had drifted up to 424 um.
* The top's hold cells are traced to the input ports, whose budget counts
  from the mean arrival against registers with the derates on their own
  branch, and fell from 3,045 to 2,469. Clocking the input registers ahead
  of the tree was tried and withdrawn, because it cost setup.
* The tile's IR drop of 0.21% against 2.1's 0.47% is traced to the clock
  buffers that 2.1's tree packed onto one rail; the grid is unchanged.
* The interface notes state that a reply due or held at the first edge of
  a receive reset may show or not.
* The 3.0 layouts' digests are in `eco/base_3_0.sha256`, and
  `make metal-release-faults` against them passes clean and fails on every
  planted fault. `make handoff` gives the 3.0 package
  (`doc/integration.rst` says what changed for the chip from 2.1).

The releases rebuild from their release commits:

| Release | Commit | Rebuild and sign off |
|---|---|---|
| 3.0-1250 | `67e450d` | `git checkout 67e450d`, then `make signoff SIGNOFF_FLAGS=--release` |
| 3.0 | `1476b5d` | `git checkout 1476b5d`, then `make signoff SIGNOFF_FLAGS=--release` |
| 2.1 | `369481b` | `git checkout 369481b`, then `make signoff SIGNOFF_FLAGS=--release` |
| 2.0 | `6698696` | `git checkout 6698696`, then `make signoff SIGNOFF_FLAGS=--release`; at `369481b`, `make signoff-2.0` runs 2.0's configurations on the base that `r5` showed equal to 2.0's (that target was not run) |
| 1.1 | `5285a9f` | `git checkout 5285a9f`, then `make signoff SIGNOFF_FLAGS=--release` |
| 1.0 | `cbc8619` | `git checkout cbc8619`, then `make signoff SIGNOFF_FLAGS=--release`; at `5285a9f`, `make signoff-1.0` gives the same layouts |

## Release 2.1

Release 2.1 was signed off before 3.0. Its figures below come from its
release build `r5`, and it rebuilds from its release commit `369481b` (see
the table under Release 3.0); the paths and targets named in this section
are those of that commit.

Release 2.1 is a metal-only fix on the signed-off 2.0 base. It adds the
tile register `STATUS` (address 4: `eq_valid` and the registered `grp_en`)
and the top register `REVISION` (target 16, address 8: `0x21`), and moves
the decoder's handshake gate off `cfg_in_ready`'s port net. Every cell of
2.0 stays where it stands, fill included; the fix uses 7 spare gates of the
tile's register group and 6 of the top's two north band groups, and new
wires (*Release 2.1 ECO*). The 2.0 RTL, model, bench and documents stay the
sources of 2.0, and the 2.1 changes are patches in `eco/2.1` that
`make eco-source` applies to a copy under `build/release_2_1/src`.

Release 2.1 is signed off at both levels. One uninterrupted
`make signoff SIGNOFF_FLAGS=--release` on a fresh clone of commit `369481b`
with an empty build folder rebuilt the 2.0 base of both levels, showed it
equal to release 2.0's digests (`eco/2.1/base_2_0.sha256`), made the fix on
both routed databases and gave SIGNOFF PASS with `--release` on the tile
(run `tile_2_1_release_1`) and the top (run `top_2_1_release_1`), with every
own check passing, in 92 minutes (run `r5`, `runs/signoff_empty_4.rst`).
`signoff/pending` is empty. The verdicts are in *Maratea-XTC sign-off
record*, Release 2.1, and the fix, its spares, masks and paths in
*Release 2.1 ECO* (`doc/eco_2_1.rst`). `make handoff-2.1` built the 2.1 package of both
levels from `r5` at commit `a88d71b`, with every package check passing and
both abstracts' pins equal to 2.0's.

| Target | Limit or goal | Tile 2.1 | Top 2.1 | 2.0 (tile, top) | Run |
|---|---|---|---|---|---|
| sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | PASS, PASS | tile_2_1_release_1, top_2_1_release_1 |
| setup WNS, SS, extracted | 0 | +11.8 ps | +30.05 ps | +11.6, +30.2 ps | as above |
| hold WNS, FF | 0 | +8.1 ps | +10.0 ps | +8.1, +10.0 ps | as above |
| port register skew | 44.5 ps | 5.0 ps | 16.1 ps | 5.0, 16.1 ps | as above |
| clock slew at TT | 60 ps; goal 59.4 ps at the top | 32.3 ps | 59.4 ps | 32.3, 59.4 ps | as above |
| static IR drop | 1.0% tile, 2.0% top | 0.47% | 1.57% | 0.47%, 1.57% | as above |
| router and DRC violations | 0 | 0 | 0 | 0, 0 | as above |
| cells added, removed, resized, moved | 0 | 0 | 0 | | as above, `frozen` |
| nets rerouted | at most 24 | 16 | 17 | | as above, `frozen` |
| masks changed | base layers none | M2 to M5, V1 to V4 | M2 to M6, V1 to V5 | | make check-masks-tile, check-masks-top in r5 |
| cell area | | 3,284.4 um2 | 3,454.3 um2 | same | as above |
| power, bench workload | | 14.51 mW | 261.45 mW | 14.51, 261.44 mW | as above |
| rebuilt 2.0 base against the 2.0 digests | equal | equal | equal | | make check-base-2.0 in r5 |
| flat timing across the hierarchy | 0 | | setup +31.2 ps SS, hold +8.1 ps FF | +31.3, +8.1 ps | make flat-timing-2.1 in r5 |
| top views against the top's own timing, func and shift | every row within 5 ps | | 72 of 72 | 70 of 72 (`cfg_in_valid` 19.7 ps pessimistic) | make top-view-correlation-2.1 in r5 |

What changed in 2.1 and what it cost:

* The fix is made of spare gates found by query on the routed 2.0
  databases, and its 16 and 17 changed nets are routed alone with every
  other wire held (`flow/lib/spare_eco.tcl`, `flow/lib/eco_route_held.tcl`).
  No cell was added, removed, resized or moved, and no repair ran.
* `eq_valid`'s port path in the tile lost 23.1 ps of setup slack to the
  18 um wire to the register group (30.1 ps left at SS), and
  `cfg_in_ready`'s clock-to-output at the top rose 16.4 ps at SS, because
  the register's inverter now drives the handshake gate too. The top's
  views now agree with its own timing on every row.
* The `fab_clk` east leaf was left alone: every legal wider or moved M6
  trunk read 59.6 to 66.3 ps on sign-off's extraction, against 59.4 ps
  (`runs/fab_clk_leaf_2_1.rst`). That record also traces the leaf's place
  and the top's SLVT share of 24.4% to their causes, with the fixes that
  the next base should take.
* The 2.1 status run of the bench fails on the 2.0 RTL with 149 errors
  (`runs/status_2_1_bench.rst`) and catches the top's mutant 107, which
  survived 2.0.
* A new mask check compares the GDS of two releases layer by layer, and the
  spare check reads the list of spares that 2.1 uses.

## Release 2.0

Release 2.0 is signed off at both levels. It is a new base layout of both
levels with the 1.1 function, 67 short scan chains and spare cells for
metal-only fixes (*Maratea-XTC integration notes*, Scan and Spare cells).
One uninterrupted `make signoff SIGNOFF_FLAGS=--release` on a fresh clone
of commit `6698696` built both levels from an empty folder and gave SIGNOFF
PASS with `--release` on the tile (run `tile_2_0_release_1`) and the top
(run `top_2_0_release_1`), with every own check passing (run `r4`,
`runs/signoff_empty_3.rst`). `signoff/pending` is empty. The verdicts and
what was not checked are in *Maratea-XTC sign-off record*, Release 2.0,
and the RTL changes and their causes in `runs/rtl_freeze.rst`.
`make handoff` built the 2.0 package of both levels from `r4` at commit
`b5fbe7f`, with every package check passing.

| Target | Limit | Tile 2.0 | Top 2.0 | 1.1 (tile, top) | Run |
|---|---|---|---|---|---|
| sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | PASS, PASS | tile_2_0_release_1, top_2_0_release_1 |
| setup WNS, SS, extracted | 0 | +11.6 ps | +30.2 ps | +24.5, +18.5 ps | as above |
| hold WNS, FF | 0 | +8.1 ps | +10.0 ps | +7.6, +10.5 ps | as above |
| port register skew | 44.5 ps | 5.0 ps | 16.1 ps | 7.6, 34.7 ps | as above |
| clock slew at TT | 60 ps | 32.3 ps | 59.4 ps | 37.6, 24.6 ps | as above |
| static IR drop | 1.0% tile, 2.0% top | 0.47% | 1.57% | 0.55%, 1.54% | as above |
| router and DRC violations | 0 | 0 | 0 | 0, 0 | as above |
| die area | 5,442 / 123,280 um2 | 5,441 um2 | 123,278 um2 | same | as above |
| cells, buffers and ties aside | 48,000 / 30,000 planned | 22,899 | 13,563 | | as above |
| cell area | | 3,284.4 um2 | 3,454.3 um2 | 3,229.5, 3,264.6 um2 | as above |
| power, bench workload | | 14.51 mW | 261.4 mW | 14.24, 255.5 mW | as above |
| scan chains, longest | 1,000 flops | 4 of 875 | 67, longest 875 | 1 of 3,484; 6, longest 14,127 | make check-scan-tile, check-scan-top in r4 |
| full scan load at 100 MHz | | 8.75 us | 8.75 us | 34.84, 141.27 us | as above |
| spare groups (cells) | 8 (152), 9 (171) | 8 (152) | 9 (171) | none | make tile-check-spares, top-check-spares in r4 |
| register to nearest spare group | 20 um | 18.3 um at placement, under 20 um routed | | | tile place stage, make tile-check-spares in r4 |
| tile utilization, function's cells | 58% | 58.2% at floorplan, 58.6% with the spares | | 57.9% | make tile-check-floorplan, runs/release_2_0_1.rst |
| SLVT share | 25% | 16.0% | 24.4% | 16.4%, 17.0% | make check-vtmix-tile, check-vtmix-top in r4 |
| flat timing across the hierarchy | 0 | | setup +31.3 ps SS, hold +8.1 ps FF | +21.1, +7.6 ps | make flat-timing in r4 |
| tile views against flat timing, func and shift | within 5 ps or pessimistic | | pass | pass (func only) | make timing-correlation in r4 |
| top views against the top's own timing, func and shift | within 5 ps or pessimistic | | 70 of 72, `cfg_in_valid` up to 19.7 ps pessimistic | 35 of 36 (func only) | make top-view-correlation in r4 |
| receive latency, throughput, pass-through | 12 cycles, 48 bits, 2 cycles | 11, 48, 2 | | same | bench workload |

What changed in 2.0 and what it cost:

* The 1.1 RTL, model and bench changes are the sources, and the only other
  RTL change is the width of the scan ports.
* Each tile has 4 chains of 875 flops, stitched by location over four
  strips, and each of the 64 tile chains runs whole between its own pair of
  top ports, so one set of tile patterns loads all 16 tiles. The top's own
  flops form chains 64 to 66. A full load fell from 141.27 to 8.75 us.
* Spare groups of 19 cells, 8 in each tile and 9 at the top (2,603 cells
  in the block), are fixed at free sites found by query after the first
  global placement. They are the block's only cells without function until
  a fix uses them, and the spare check holds them to their placed sites and
  connections.
* The top gained 320 scan repeaters and 171 spares: its own cell area rose
  5.8% and its power 2.4%. Its setup rose to +30.2 ps, while the tile's
  fell to +11.6 ps on its transmit symbol inputs. The top's SLVT share rose
  from 17.0% to 24.4% and its clock slew from 24.6 to 59.4 ps, at a
  `fab_clk` leaf buffer 45 um from its sinks in the east pass-through band;
  neither cause was mended (`runs/release_2_0_1.rst`).
* The tile's synthesized netlist, with the 1.1 change, holds 293 cells more
  than 1.0's and fills the locked outline to 58.2%.
* The shift views are compared with each level's own shift timing. The
  views' delay arcs carry no derate, because the chip derates every
  instance by its own 5%, and the check fails when the chip does not.
  `cfg_in_valid`'s pessimism comes from `cfg_in_ready`'s port net also
  feeding a gate inside the block, which a Liberty input check cannot model
  (`flow/handoff/README.rst`, Limits).
* A dry run writes nothing, and each stage's stamp holds its kit files and
  tool versions (`runs/stages_2.rst`).

## Release 1.1 and release 1.0

Both earlier releases rebuild from their release commits, where
`make signoff` and `make signoff-1.0` still stand:

| Release | Commit | Rebuild and sign off |
|---|---|---|
| 3.0-1250 | `67e450d` | `git checkout 67e450d`, then `make signoff SIGNOFF_FLAGS=--release` |
| 1.1 | `5285a9f` | `git checkout 5285a9f`, then `make signoff SIGNOFF_FLAGS=--release` |
| 1.0 | `cbc8619` | `git checkout cbc8619`, then `make signoff SIGNOFF_FLAGS=--release`; at `5285a9f`, `make signoff-1.0` gives the same layouts |

### Release 1.1

Release 1.1 is an ECO on the signed-off 1.0 tile: a write to `SKEW` or
`PHASE` restarts the tile only where it changes the stored value, so the
management engine's refresh of every register from its shadow copy no
longer drops decisions (*Release 1.1 ECO*, `doc/eco_1_1.rst`). The 1.0 RTL,
tests and scripts are unchanged; the RTL and test changes are patches in
`eco/1.1/` that make applies to a copy under the build folder. The ECO
script adds 13 cells to the routed 1.0 tile in place of fill, routes only
the 27 changed nets with every other wire held, and moves no cell. The top's
layout is the 1.0 one, extracted, timed and merged again with the 1.1 tile.

`make signoff` built 1.0 from an empty build folder on a fresh clone of
commit `80d75fa`, applied the ECO and ran the 1.1 sign-off (run `r3`,
`runs/signoff_empty_2.rst`). Two fixes followed there, each on the stages
it changed: the record rows of the new configurations, and the 1.1 top's
stage, which now writes its DEF instead of copying it. On that build the
sign-off command gave SIGNOFF PASS with `--release` on the 1.1 tile (run
`tile_1_1_release_1`) and the 1.1 top (run `top_1_1_release_1`), from a
clone of commit `10ad417`, whose layout inputs are those of the build.
`signoff/pending` is empty. `make handoff` built the 1.1 package of both
levels from that build at commit `62d7c5c`, with every package check
passing. The verdicts, the own checks and what was not checked are in
*Maratea-XTC sign-off record*, Release 1.1.

| Target | Limit or goal | Tile 1.1 | Top 1.1 | 1.0 (tile, top) | Run |
|---|---|---|---|---|---|
| sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | PASS, PASS | tile_1_1_release_1, top_1_1_release_1 |
| setup WNS, SS, extracted | 0 | +24.5 ps | +18.5 ps | +24.4, +21.7 ps | as above |
| hold WNS, FF | 0 | +7.6 ps | +10.5 ps | +7.6, +10.5 ps | as above |
| cells added, removed, moved | at most 24, 40, 0 (top 0, 0, 0) | 13, 0, 0 | 0, 0, 0 | | as above |
| nets rerouted | at most 60 (top 0) | 27 | 0 | | as above |
| port register skew | 44.5 ps | 7.6 ps | 34.7 ps | 6.1, 34.7 ps | as above |
| clock slew at TT | 60 ps | 37.6 ps | 24.6 ps | 37.6, 24.6 ps | as above |
| static IR drop | 1.0% tile, 2.0% top | 0.55% | 1.54% | 0.55%, 1.54% | as above |
| router and DRC violations | 0 | 0 | 0 | 0, 0 | as above |
| die area | 5,442 / 123,280 um2 | 5,441 um2 | 123,278 um2 | same | as above |
| cell area | | 3,229.5 um2 | 3,264.6 um2 | 3,228, 3,264.6 um2 | as above |
| power, bench workload | | 14.24 mW | 255.5 mW | 14.22, 255.2 mW | as above |
| flat timing across the hierarchy | 0 | | setup +21.1 ps SS, hold +7.6 ps FF | +24.2, +7.6 ps | make flat-timing-1.1 in r3 |
| tile views against flat timing | within 5 ps or pessimistic | | pass | pass | make timing-correlation-1.1 in r3 |
| top views against the top's own timing | within 5 ps or pessimistic | | 15.5 ps pessimistic, rest within 1.1 ps | 15.5 ps pessimistic, rest within 1.1 ps | make top-view-correlation-1.1 in r3 |
| scan shift through every chain | every chain | 1 chain, 3,484 flops | 6 chains, 57,775 flops | same | make check-scan-tile-1.1, check-scan-top-1.1 in r3 |
| slice flops fixed at their sites | every one | 1,704 of 1,704 | | same | make tile-check-routed-1.1 in r3 |
| SLVT share | 25% | 16.4% | 17.0% | same | make check-vtmix-tile-1.1, check-vtmix-top-1.1 in r3 |
| equivalence, ECO'd tile against the patched RTL | proved | EQUIVALENT | | | make equiv-tile-1.1 in r3 |

What changed in 1.1 and what it cost:

* The tile gained 13 cells (1.55 um2, 0.05% of its cell area) and
  0.02 mW at the bench workload. Its setup and hold at sign-off did not
  move; the paths that the change touches lost at most 5 ps on the `SKEW`
  and `PHASE` outputs and keep 28.9 ps or more (*Release 1.1 ECO*).
* The top's setup fell from +21.7 to +18.5 ps on the same path, because
  the 1.1 tile's view gives `eq_data[11]` 3.3 ps more clock-to-output, and
  flat timing across the hierarchy fell from +24.2 to +21.1 ps. No clock
  cell or clock wire of the tile changed; coupling to the new wires is the
  likely cause (*Release 1.1 ECO*).
* The bench has a `refresh` run, which fails on the 1.0 RTL, and the
  model, the specification and the interface carry the new rule.
* The hand-off package gives the clock ports `USE CLOCK` in both
  abstracts, holds shift-mode views at SS and FF, and `make handoff`
  builds the 1.1 package (`flow/handoff/README.rst`).
* The top's views were compared with the top's own timing
  (`runs/top_views_1.rst`), and the comparison joined the own checks.
* The synthesis and layout stages go by content (`runs/stages_1.rst`).

`make signoff-1.0` still signs off release 1.0 (below) from the same build
rules.

### Release 1.0

Release 1.0 is signed off at both levels. `make signoff`, as it then stood
(at `5285a9f`, `make signoff-1.0`), built both levels
from an empty build folder on a fresh clone of commit `d6e8e7c` (run `r2`,
`runs/signoff_empty_1.rst`), and on that build the sign-off command gave
SIGNOFF PASS with `--release` on the tile (run `tile_release_1`) and on the
top (run `top_release_1`), from a fresh clone of commit `7dff4b2`, which
changes no input of the layout. The RTL is frozen at `b88a65a`
(`runs/rtl_freeze.rst`). `signoff/pending` is empty. The verdict of every
check, the own checks and what was not checked are in
*Maratea-XTC sign-off record* (`doc/signoff_record.rst`), and what chip
integration receives and needs to know is in *Maratea-XTC integration
notes*. `make handoff` builds the hand-off package (`flow/handoff/README.rst`).

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | tile_release_1, top_release_1 |
| setup WNS, SS, extracted | 889 ps and 1.0 ns | +24.4 ps | +21.7 ps | tile_release_1, top_release_1 |
| hold WNS, FF | 0 | +7.6 ps | +10.5 ps | tile_release_1, top_release_1 |
| port register skew | 44.5 ps (5% of 889 ps) | 6.1 ps | 34.7 ps | tile_release_1, top_release_1 |
| clock slew at TT | 60 ps | 37.6 ps | 24.6 ps | tile_release_1, top_release_1 |
| static IR drop | 1.0% tile, 2.0% top | 0.55% | 1.54% (VSS), 1.39% (VDD) | tile_release_1, top_release_1 |
| router and DRC violations | 0 | 0 | 0 | tile_release_1, top_release_1 |
| die area | 5,442 / 123,280 um2 | 5,441 um2 | 123,278 um2 | tile_release_1, top_release_1 |
| cells (no taps or fill) | 48,000 / 30,000 | 24,462 | 26,557 | tile_release_1, top_release_1 |
| SLVT share | 25% | 16.4% | 17.0% | r2, make check-vtmix-tile, check-vtmix-top |
| tile utilization | 58% | 57.9% at floorplan, 62.6% routed | | r2, tile_release_1 |
| routing layers | M5 / M7 | M2 to M5 | M2 to M7 | tile_release_1, make top-check-routed in r2 |
| flat timing across the hierarchy | 0 | | setup +24.2 ps SS, hold +7.6 ps FF | make flat-timing in r2 |
| timing views against flat timing | within 5 ps or pessimistic | | within 2.5 ps, exchange setup 4.7 ps pessimistic | make timing-correlation in r2 |
| scan shift through every chain | every chain | 1 chain, 3,484 flops | 6 chains, 57,775 flops | make check-scan-tile, check-scan-top in r2 |
| power, bench workload | | 14.22 mW | 255.2 mW | tile_release_1, top_release_1 |
| receive latency | 12 cycles + SKEW | 11 cycles | | bench workload |
| decision throughput | 48 bits a cycle | 48 | | bench workload |
| pass-through latency | exactly 2 cycles | 2 | | bench workload |

What was closed for the release:

* `make signoff` builds both levels from an empty folder in one call: the
  top names the routed tile's views, GDS and its own netlist as
  prerequisites, and the placed tile's stand-in views serve only
  `make top-early`. Tile and top layouts took 62 s and 118 s, the tile's
  sign-off 14 minutes and the top's 17. The 53-minute `make signoff` of
  the earlier release candidate had reused synthesis, both layouts and the
  views of earlier runs.
* Each level has an ECO stage on the routed database (`runs/eco_1.rst`).
  At the top it repaired hold to 10 ps, which took the worst hold at FF
  from +3.0 to +10.5 ps.
* The tile's timing views and the ECO stage read the open extraction that
  equals sign-off's, and the flat timing check takes sign-off's via
  resistances and port reference pins. The views now agree with flat
  timing within 2.5 ps on every class but one, where they are pessimistic
  (`runs/timing_views_1.rst`).
* The stage 7 carry and stage 8 registers are paired and proved by the
  `rtl` check (`runs/registers_1.rst`); no register is listed as retimed.
* Each own check is a planted fault of the sign-off configurations
  (`tests/faults`), and the `faults` check passed at both levels.

## Known weaknesses

None of these fails a check.

* DRC at the top ran on 253 of the die's 1,265 windows, as the sign-off
  command samples a die of this size, and in 1.0 a second draw of 253
  windows (`--seed 2`) passed too. The two draws may overlap, and the rest
  of the die was not checked. The tile's draws cover 36 of its 65 windows.
* One mutant of control logic survives at the top (101) and one at the
  tile (5). Neither shows at a port in any sequence that keeps the
  interface's 16-cycle minimum reset; mutant 5 shows only after resets of
  1 and 2 cycles (`runs/mutants_3_0.rst`).
* The cross taps cover far-end coupling at lags 0 and 1 only, as the
  specification states (review finding R7).
* The synthesis and layout stages go by the content of their committed
  inputs, their kit files and their tools' versions, but each stage still
  takes the database of the stage before it by date (`runs/stages_2.rst`).
  A stage that is redone redoes every stage after it. The checks and the
  hand-off package still go by date. Kit files that the scripts open by
  their own paths (the platform's RC and track scripts) are not hashed.
* The views' delay arcs carry no derate, which the chip must apply. No
  view times `scan_en`, which both modes hold constant
  (`runs/top_views_2.rst`). In 2.1, `cfg_in_ready`'s clock-to-output rose
  16.4 ps at SS with the metal fix, and `eq_valid`'s tile port path lost
  23.1 ps of setup slack; 3.0 builds both anew.
* The layout flow's abstracts still mark `rx_clk` and `fab_clk` as signal
  pins. The package's copies give them `USE CLOCK`, and its port check
  fails on a clock without it.
* The top carries 1,661 hold cells in 3.0-1250 (2,469 in 3.0), most of
  them on its input ports, whose minimum delay of 0 counts from the mean
  register arrival while the derates act on the input registers' own
  branch of the tree. Cells put in at the tree stage are not taken out
  when later stages no longer need them; the ECO sizes or removes them only
  where setup needs it.
* The speed grade's figures sit close to several goals: the top's hold at
  FF is +5.3 ps (goal +5 ps) and its setup +8.2 ps (goal +5 ps), the
  tile's power 16.14 mW (goal 16.2 mW) and the top's 288.69 mW (goal
  292 mW).
* The timing correlation check (`make timing-correlation`) takes one path
  per endpoint into its classes, so a class's figure can come from
  different paths in the two sessions where paths of two classes end on
  one register within a few ps. It failed the speed grade's first release
  run that way (`runs/release_3_0_1250_1.rst`) and is to be mended.
* The tile's pin budgets were derived from the trial's routed layouts, not
  from the flat paths at global route that the plan names, since the flat
  check estimates a placed layout's wires from placement and read the
  top's long nets up to 180 ps worse. The stage 8 outputs' budget is held
  to the tile's own goal, because their paths leave a fixed slice register
  through a kept port buffer, so their flat slack stays the smallest of
  the tile's groups.
* The tile's IR figure (0.21% in 3.0, 0.25% in 3.0-1250) reflects its
  tree, not a better grid: the grid's weak points (rail ends past the last
  strap) are unchanged.
* Each release run is compared with record rows written by an earlier
  `--record` run on a build of equal content, since the sign-off command
  refuses `--record` in a release run.
* `STATUS` never reads 1, a state of one edge that no read can sample, so
  that value is untested.
* The flat timing and correlation checks run timer sessions of about
  6.5 GB side by side. With them, the CI and a top sign-off run on the
  machine at once, the kernel stopped the sign-off run for memory
  (`runs/release_2_0_1.rst`); `make signoff` runs the top's sign-off alone.
* The tile's 20 um spare reach is measured to the centre of each group at
  placement (18.3 um) and by the spare check on the routed tile; the
  free search over the eight positions reached about 17 um, so the
  margin is small.
* The top's own checks time the scan ports in both modes, but the top has
  no reach limit for its spares.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model tests, the four-state reset simulation, the tile's flow
through global placement with its floorplan, scan, slice, spare and
equivalence checks, the top's equivalence check, and the sign-off command's
design, bench, coverage, mutant and early checks at both levels of the
3.0-1250 sources. On a clean clone of commit `925e995` with an empty HOME
it took 1,028 s (`.ci/run`).

`make tile` and `make top` take each level from RTL to GDS and views, and
`make top-early` takes the top to placement against stand-in views of the
placed tile. `make signoff` builds both levels, runs the sign-off command
on both with `signoff/xtc_tile.toml` and `signoff/xtc_top.toml`, then the
project's design checks (`make own-checks`), and writes each step's time
to `build/signoff/steps.txt`; give it `SIGNOFF_FLAGS=--release` for the
release bars. The metal-release checks (base digests, mask compare and the
used-spare lists, `flow/checks/metal_release.mk`) run only for a
metal-only release, against the files that it names, and `make
metal-release-faults` shows each of them failing on a planted fault on a
build's own layouts. `make compare-2.1` compares the 3.0 sources with
release 2.1 read from its release commit (`runs/compare_2_1.rst`).
`make units-3.0` holds every RTL unit to release 3.0's commit, `make
tile-pin-budgets` writes the flat slack through every tile pin, from which
`tests/flat_timing/derive_budgets.py` derives the tile's pin budgets, `make
bench` runs the testbench on the RTL at the bench's own 889 ps,
`make top-picture-leaves` draws the top's clock leaves and their
registers, `make handoff` builds a hand-off package (`flow/handoff/README.rst`),
and `make model-long` runs the 120M-word leak test of the model.

Each synthesis and layout stage keeps a stamp beside its output in the
build folder (`build/xtc_tile/grt.stamp`, for example). It holds the
SHA-256 of the committed files that the stage reads and the values of the
make variables that set its options, and make redoes the stage when that
text changes, whatever the dates of the files. The stamp also holds the
SHA-256 of the kit files that the stage reads and the versions of the
tools that run it. A fresh clone of the same sources with a complete build
folder therefore redoes nothing, and `make -n` writes nothing.

Tools needed: GNU make 4.4 or later, the `signoff` command (the project's
sign-off), Python 3 with NumPy and pytest, OpenROAD, OpenSTA, Yosys,
KLayout and Verilator, and the synthesis, layout, simulation and
equivalence tools named in the notes in `tools/`, which also say which
tool runs each step. The ASAP7 platform is read where it is installed
(`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, physical plan, model, review table, integration and verification notes |
| `rtl/` | SystemVerilog: `common/`, `tile/`, `top/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model |
| `tests/` | model tests, bench cases and their generator, and the project's own checks |
| `constraints/` | SDC by level and mode |
| `designs/`, `signoff/` | sign-off configurations, with the locked limits |
| `flow/` | the layout flow by level and stage, and the layout checks |
| `tools/` | everything that names a particular tool |
| `runs/` | the table of runs and their records |
