# Maratea-XTC

Maratea-XTC is the skew and crosstalk canceller of one receive port of a
chord-coded backplane link, hardened in ASAP7 at 1.125 GHz. A port has four
wire groups of four wires on the balanced 4-wire Hadamard code. Every cycle
the block takes four 6-bit ADC samples per wire, aligns the wires of each
group by 0 to 15 UI, interpolates to one of 16 phases, cancels far-end and
near-end crosstalk with an adaptive MIMO FIR row per wire (sign-error LMS),
and slices the three subchannels of each group: 48 decision bits a cycle,
54 Gb/s. The switch core's 288-bit transmit bus crosses the block on its own
1.0 GHz clock in exactly two stages.

The top level `xtc_top` holds sixteen hardened copies of `xtc_tile`, one per
wire, in four rows of four.

![xtc_top, routed](doc/images/xtc_top.png)

The picture is the routed top of run `r2` at commit `d6e8e7c` (tiles in
pink, the top's M8 and M9 straps in blue, the pass-through bands in green);
the tile alone is in `doc/images/xtc_tile.png`, from the same run. Both are
made by `make doc-images` from the flow's pictures.

## Release 1.0

Release 1.0 is signed off at both levels. `make signoff` built both levels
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

Known weaknesses, none of which fails a check:

* DRC at the top ran on 253 of the die's 1,265 windows, as the sign-off
  command samples a die of this size, and a second draw of 253 windows
  (`--seed 2`) passed too. The two draws may overlap, and the rest of the
  die was not checked.
* Two mutants of control logic survive at the top and one at the tile
  because no port can show them (*Maratea-XTC verification*).
* The cross taps cover far-end coupling at lags 0 and 1 only, as the
  specification states (review finding R7).
* The layout make targets go by file dates, not content. A fresh clone
  has newer sources than an existing build, so make redoes the flow there
  (it did so once in the release build, with byte-identical results, as
  the sign-off record says). `make handoff-as-built` packages a build
  without that.
* The top's own timing views were not compared with flat timing, and the
  views' correlation covers func mode at SS and FF only. The views cover
  func mode, so shift timing at the chip needs the netlist, SPEF and shift
  SDC of the package.
* The top's abstract marks `rx_clk` and `fab_clk` as signal pins, not
  clock pins; the hand-off port check notes it without failing.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model tests, the four-state reset simulation, the tile's flow
through global placement with its floorplan, slice and equivalence checks,
the top's equivalence check, and the sign-off command's design, bench,
coverage, mutant and early checks at both levels. On a clean clone of
commit `7dff4b2` with an empty HOME it took 1,051 s (`.ci/run`).

`make tile` and `make top` take each level from RTL to GDS and views, and
`make top-early` takes the top to placement against stand-in views of the
placed tile. `make signoff` builds both levels, runs the sign-off command at
each and then the project's own checks, and writes each step's time to
`build/signoff/steps.txt`; give it `SIGNOFF_FLAGS=--release` for the
release bars. `make handoff` builds the hand-off package of both levels
under `build/handoff/`, given the sign-off runs it comes from
(`HANDOFF_RUN_xtc_tile=tile_release_1 HANDOFF_RUN_xtc_top=top_release_1`). `make model-long` runs the 120M-word leak test of
the model.

Tools needed: the `signoff` command (the project's sign-off), Python 3 with
NumPy and pytest, OpenROAD, OpenSTA, Yosys, KLayout and Verilator, and the
synthesis, layout, simulation and equivalence tools named in the notes
in `tools/`, which also say which tool runs each step. The ASAP7
platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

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
