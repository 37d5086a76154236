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

The picture is the routed top of run `top_ir_1` (tiles in pink, the
top's M8 and M9 straps in blue, the pass-through bands in green); the tile
alone is in `doc/images/xtc_tile.png` (run `tile_final_1`). Both are made
by `make doc-images` from the flow's pictures.

## Targets and results

Figures are from the runs named in the last column. They were taken on
the frozen RTL of commit `b88a65a` with the flow and bench of commit
`315f787`. Run records are in `runs/`.

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | tile_signoff_2, top_signoff_1 |
| setup WNS, SS, extracted | 889 ps and 1.0 ns | +18.9 ps | +43.5 ps | tile_signoff_2, top_ir_1 |
| hold WNS, FF | 0 | +7.1 ps | +3.3 ps | tile_signoff_2, top_ir_1 |
| port register skew | 5% or 30 ps | 8.2 ps | 36.7 ps (within 5% of 889 ps) | tile_signoff_2, top_ir_1 |
| clock slew at TT | 60 ps | 28.9 ps | 26.3 ps | tile_signoff_2, top_ir_1 |
| static IR drop | 1.0% tile, 2.0% top | 0.54% | 1.56% (VSS), 1.41% (VDD) | tile_signoff_2, top_ir_1 |
| router and DRC violations | 0 | 0 | 0 | tile_signoff_2, top_ir_1 and top_signoff_1 |
| cells (no taps or fill) | 48,000 / 30,000 | 24,520 | 26,662 | tile_signoff_2, top_ir_1 |
| SLVT share | 25% | 16.6% | 7.1% | make check-vtmix-tile, check-vtmix-top |
| tile utilization | 58% | 57.9% at floorplan, 63.0% routed | | tile_final_1 |
| routing layers | M5 / M7 | M2 to M5 | M1 to M7 | tile_signoff_2, make top-check-routed |
| flat timing across the hierarchy, func | 0 | | setup +5.0 ps SS, hold +6.7 ps FF | make flat-timing on tile_final_1, top_ir_1 |
| scan shift through every chain | every chain | 1 chain, 3,484 flops | 6 chains, 57,775 flops | make check-scan-tile, check-scan-top |
| receive latency | 12 cycles + SKEW | 11 cycles | | bench workload |
| decision throughput | 48 bits a cycle | 48 | | bench workload |
| pass-through latency | exactly 2 cycles | 2 | | bench workload |

Both levels are signed off: the sign-off command gave SIGNOFF PASS on the
tile (run `tile_signoff_2`) and then on the top (run `top_signoff_1`), and
the project's own checks pass on the same layouts. `signoff/pending` is
empty. `make signoff` ran end to end in 53 minutes and exited 0: SIGNOFF
PASS on `xtc_tile` (27 checks) and on `xtc_top` (30 checks), then every
own check passed (tile and top floorplan, scan shift through all chains,
four-state reset, Vt mix, and flat timing at setup +5.0 ps and hold
+6.7 ps).
The RTL is frozen at `b88a65a` (`runs/rtl_freeze.rst`).

Known weaknesses, none of which fails a check:

* Hold at the top has 3.3 ps of margin at FF, and flat setup across the
  hierarchy 5.0 ps at SS.
* DRC at the top ran on a fifth of the die's windows, as the sign-off
  command samples a die of this size.
* Two mutants of control logic survive because no port can show them
  (*Maratea-XTC verification*).
* The cross taps cover far-end coupling at lags 0 and 1 only, as the
  specification states (review finding R7).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model tests, the four-state reset simulation, the tile's flow
through global placement with its floorplan, slice and equivalence checks,
the top's equivalence check, and the sign-off command's design, bench,
coverage, mutant and early checks at both levels.

`make tile` and `make top` take each level from RTL to GDS and views, and
`make signoff` rebuilds both levels and runs the full sign-off and the
project's own checks. `make model-long` runs the 120M-word leak test of the
model.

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
