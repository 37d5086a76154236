Release 3.0-1250, first release run
===================================

The 3.0-1250 speed grade is of release 3.0 at 800 ps (1.25 GHz),
for a 60 Gb/s port (*Maratea-XTC architecture*, "Release 3.0-1250: the
1.25 GHz speed grade"). It is a new base layout of both levels with 3.0's
function cycle for cycle: the RTL, the bench and the test cases are 3.0's
(``make units-3.0``: the 16 RTL units equal those of 3.0's release commit
``1476b5d``). It follows the trial (``runs/release_3_0_1250_trial_1.rst``)
and the closure round (``runs/release_3_0_1250_closure_1.rst``).

The first release run gave SIGNOFF PASS with the release bars at both
levels and met every goal, but one design check failed: the timing
correlation of the tile's views with flat timing. The run failed (make
exited 2), and the speed grade is not signed off; release 3.0 stays the
last signed-off release.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Time
     - Result
   * - ``ra`` record runs
     - an empty build folder at commit ``7edf956``: ``make tile``; the
       tile's ``signoff run ... --record`` beside ``make top``; the top's
       ``signoff run ... --record -j 12``
     - 109 + 772 s beside 186 s, then 1,314 s
     - SIGNOFF PASS at both levels (28 and 30 checks); the layouts equal
       closure trials 10 and 15 by content; ``runs/signoff.csv`` renewed
       (commit ``b98c1a6``)
   * - ``rb`` release run
     - a fresh clone of ``b98c1a6``, ``build/`` linked to the empty folder
       ``/var/cache/xtc-build-rb``: one uninterrupted ``make signoff
       SIGNOFF_FLAGS=--release``
     - 4,624 s
     - tile SIGNOFF PASS (29 checks, 771 s); top SIGNOFF PASS (31 checks,
       2,458 s); every design check passed but ``timing-correlation``
       (design checks 1,893 s); make exited 2

The sign-off command refuses ``--record`` in a release run, so the record
rows were renewed first on ``ra``, as for 3.0. CI (``.ci/run`` with an
empty HOME) passed on a clean clone of ``792cebb`` in 1,044 s, and again on
``925e995``, after the release run's documents, in 1,028 s.

Goals
-----

The goals stand in ``signoff/xtc_tile.toml``, ``signoff/xtc_top.toml`` and
the design checks, each with where it comes from, and were committed
before the record and release runs.

.. list-table::
   :header-rows: 1

   * - Goal
     - Tile
     - Top
   * - period at most 0.800 ns
     - 0.8 ns
     - 0.8 ns
   * - setup WNS at SS, at least +5 ps
     - +11.7 ps
     - +8.2 ps
   * - hold WNS at FF, at least +5 ps
     - +6.8 ps
     - +5.3 ps
   * - clock slew at TT, at most 28 and 32 ps
     - 25.1 ps
     - 25.5 ps
   * - power on the bench workload, at most 16.2 and 292 mW
     - 16.14 mW
     - 288.69 mW
   * - SLVT share, at most 20% (``make check-vtmix-*``)
     - 14.0%
     - 4.2%
   * - every clock leaf within 10 um of its sinks (``make *-check-leaves``)
     - 7.2 um
     - 4.5 um
   * - flat hold at FF, at least +5 ps (``make flat-timing``)
     -
     - +5.3 ps (setup +7.3 ps at SS)
   * - the top's hold cells, at most 2,716 (``make top-check-hold-cells``)
     -
     - 1,661
   * - the tile's floorplan utilization, at most 58.5%
       (``make tile-check-floorplan``)
     - 57.67%
     -

The utilization row first read 57.90%, a figure with no run behind it.
The floorplan check gives 57.67% (3,004.4 um2 of cells in 5,209.4 um2) on
the tile's floorplan of ``ra``, ``rb`` and ``rc``, which is one file by
SHA-256.

Against release 3.0
-------------------

3.0's figures are those of its release build ``r7``
(``runs/release_3_0_1.rst``). Power is sign-off's, at TT on the bench
workload, at each release's own period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 3.0
     - Tile 3.0-1250
     - Top 3.0
     - Top 3.0-1250
   * - period
     - 889 ps
     - 800 ps
     - 889 ps
     - 800 ps
   * - setup WNS, SS
     - +28.2 ps
     - +11.7 ps (``u_lms.y_line_old`` into ``u_lms.upd_s12``)
     - +26.0 ps
     - +8.2 ps (``scan_in[56]`` into ``u_tile_g3_w2``)
   * - hold WNS, FF
     - +6.1 ps
     - +6.8 ps
     - +9.3 ps
     - +5.3 ps (``pt_in_data[79]``)
   * - port register skew (limit 40 ps at 800 ps)
     - 5.0 ps
     - 5.2 ps
     - 11.5 ps
     - 14.8 ps
   * - clock skew
     -
     - 10.5 ps
     -
     - 22.5 ps
   * - clock latency, SS
     -
     - 177.6 ps
     -
     - 434.2 ps
   * - clock slew at TT
     - 24.1 ps
     - 25.1 ps
     - 24.5 ps
     - 25.5 ps
   * - farthest clock leaf from its sinks
     - 2.0 um
     - 7.2 um
     - 6.4 um
     - 4.5 um
   * - SLVT share: placement, tree, global route, final
     -
     - 18.1%, 20.3%, 14.0%, 14.0%
     -
     - 15.8%, 15.0%, 4.1%, 4.2%
   * - SLVT share, final
     - 10.5%
     - 14.0%
     - 10.7%
     - 4.2%
   * - power, total
     - 14.23 mW
     - 16.14 mW
     - 256.37 mW
     - 288.69 mW
   * - power by group: clock, registers, logic
     -
     - 2.34, 8.02, 5.78 mW
     -
     - 3.02, 7.80, 19.63 mW
   * - tiles (16) in the top's total
     -
     -
     -
     - 258.24 mW
   * - leakage
     -
     - 0.051 mW
     -
     - 0.048 mW
   * - static IR drop
     - 0.21%
     - 0.25%
     - 1.53%
     - 1.74%
   * - cells placed, taps and fill aside
     - 24,810
     - 24,906
     - 27,226
     - 26,443
   * - hold cells at the top: tree, global route, final
     -
     -
     - 2,469 final
     - 1,397, 1,647, 1,661
   * - cell area
     - 3,273.2 um2
     - 3,304.1 um2
     - 3,471 um2
     - 3,429.1 um2
   * - utilization (sign-off's)
     -
     - 64.1%
     -
     - 74.5%
   * - wire length
     -
     - 142,071 um
     -
     - 705,588 um
   * - router violations, DRC violations (sampled)
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - mutants caught: all, control
     - 29 of 30, 20 of 20
     - 29 of 30 (1 set aside), 20 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The scaled power the plan expects is 15.8 mW a tile and 285 mW at the top
(3.0 x 889/800); the tile draws 2.1% more and the top 1.3% more, inside
the 2.5% the goals allow. The static IR drop scaled alike, as the plan
expects (0.24% and 1.70%). The hold cells fell from 3.0's 2,469 to 1,661,
since the hold repair on global routes and in the ECO pads only ends that
miss its margin.

What the speed grade changed
----------------------------

- **Constraints.** Each functional SDC sets the period from one variable;
  the design files give ``rx_clk`` 0.800 ns. The tile's port budgets are
  constants per pin group, derived once from the trial (600 ps outside but
  ``scan_out`` 655 ps and the stage 8 outputs 605 ps). The top's SDC and
  port budgets in ps are 3.0's.
- **Synthesis.** The tile is synthesized for 889 ps (``TILE_SYNTH_PERIOD``),
  which keeps its floorplan area in the window; at 800 ps it was 59.37%.
- **Layout.** SLVT cells with 20 ps of slack go back to LVT after the repair
  on global routes, at both levels (``flow/lib/vt.tcl``); the top's hold
  repair pads only missing ends; the tile's power recovery keeps a margin
  of -12 ps or above; the ECO stages repair setup to 10 ps (tile) and
  12 ps (top), and the top's ECO repairs hold to 8 ps; the top's registers
  see the clock one buffer later (``rx_clk_registers_lag``), which brings
  them to the tiles' registers.
- **Checks.** The Vt bar is 20% with its planted faults at 22%; the top's
  hold cells and flat hold at FF have checks of their own; the period
  fault patches the SDC's variable.

No RTL changed: sizing and Vt won every class that a repair can change in
the trial, so no class called for the plan's RTL step, and the step's
checks (the bench at 889 ps, equivalence, mutants, scan, slices) were not
needed for a change. The bench was still run at 889 ps on the RTL
(``make bench``, 9 runs, all BENCH PASS, 38 s), beside the sign-off bench
at 800 ps.

The failed design check
-----------------------

``make timing-correlation`` times the top with the tile's views and flat,
class by class, at SS and FF in both modes, and fails where the views read
a class more than 5 ps better than flat timing. One class missed, in both
modes::

    tile_to_top   hold   func SS       99.4     93.3     +6.1       98.7     +0.7  optimistic   u_tile_g3_w0/scan_out[3] to scan_out[51]
    CORRELATION FAIL: tile_to_top hold at func SS reads +6.1 ps optimistic; tile_to_top hold at shift SS reads +6.1 ps optimistic

With the views the class's worst hold at SS is the scan output
``scan_out[51]`` at +99.4 ps, which flat timing reads at +98.7 ps. Flat,
the class's worst is ``u_tile_g3_w2/reg_rdata[3]`` into
``u_reg_bus.read_data[3]`` at +93.3 ps. That path was timed again with the
views after the run, in a session set up as the check's (the same netlist,
SPEF, SDC and views, with one ``report_checks -through`` added): +94.0 ps,
0.7 ps from flat. The views do not read it 6.1 ps better. The check's
classes take one path per endpoint, the worst, and with the views the
worst hold path into ``u_reg_bus.read_data[3]`` comes from
``u_cfg_decoder.top_rdata[3]`` (+93.9 ps, class ``top``), so the tile's
path into that register, 0.1 ps behind it, stood in no class; flat, the
tile's path is that endpoint's worst and sets the class. The miss is the
check's: its class figures can part where two paths of different classes
end on one register within a few ps of each other, although each path
agrees. At FF, where hold binds, the class agrees (+48.9 ps with the
views, +48.7 ps flat). In release 3.0 the class's worst hold at SS was
+152.0 ps on a scan output, far from any such pair: the one more clock
buffer on the top registers' side, which the speed grade needed for
setup, took some 55 ps off these hold figures. Every other class agrees
within 3.0 ps, and the check on the top's own views (``make
top-view-correlation``) passed, 72 of 72 rows within 5 ps.

The check is to be mended before the next release run: each class's worst
path in one session must also be timed in the other, so that both gaps are
taken on the same paths. The layouts need not change, so the record rows of
``ra`` stand for them.

The design checks that passed: the routed floorplan and layer checks,
spares with none used, feeds, the four-state reset, scan shift through all
71 chains, the Vt mix (14.0%, 4.2%), flat timing (``FLAT PASS``: func SS
setup +7.3 ps, func FF hold +5.3 ps), the top views (72 of 72), the clock
leaves (7.2 um, 4.5 um), the output port buffers, the routed equivalence
of both levels and the top's hold cells (1,661).

The speed grade's new checks, seen to fail
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``make top-check-hold-cells``
     - release 3.0's routed top (``r7``, 2,469 hold cells) against a limit
       of 2,400
     - ``HOLD CELLS FAIL: 2469 hold cells ... limit 2400``, exit 1
   * - ``make units-3.0``
     - ``SPEED_GRADE_CHANGED_UNITS=rtl/top/xtc_group.sv``, a unit declared
       changed that equals 3.0's
     - ``UNITS FAIL: 1 faults against release 3.0``, exit 2
   * - ``make flat-timing`` with its hold goal
     - ``FLAT_HOLD_GOAL=6`` on ``rb``'s layouts, whose flat hold at FF is
       +5.3 ps (run after the release run, in its clone; 585 s)
     - ``FLAT FAIL: hold slack 5.3 ps, under the goal of 6 ps (func/ff,
       shift/ff)``, exit 2
   * - ``tests/flat_timing/derive_budgets.py``
     - an empty tile-alone table
     - ``BUDGETS FAIL: groups in one table only: ...``, exit 1

That last flat run replaced the release run's flat results in ``rb``'s
``build/flat_timing/routed``; the release run's own lines stand in its
``build/signoff/own-checks.log``.

Base, hand-off and pictures
---------------------------

The speed grade's base digests and hand-off package wait for a release
run that passes: a digest list is the base of later metal-only releases,
so none is committed for an unreleased layout. ``make
metal-release-faults`` was run on build ``ra`` against a digest list
written from ``rb`` outside the repository: the clean run passed ("PASS
base equals 3.0-1250", which also shows ``ra`` equal to ``rb``) and each
of the five planted faults failed, in 172 s. The top's abstract has the
pins of 3.0's (``lef_pins_same.py``: 1,317 pins and 1,369 port shapes), as
has the tile's (318 pins, 336 port shapes). The pictures
``doc/images/xtc_top_3_0_1250.png``, ``doc/images/xtc_tile_3_0_1250.png``
and ``doc/images/xtc_top_3_0_1250_leaves.png`` are ``rb``'s, made by
``make doc-images`` in the release clone.

Weaknesses and misses
---------------------

- The top's hold at FF is +5.3 ps, on the pass-through inputs, and its
  setup +8.2 ps on a scan input into a north-row tile: both near their
  goals.
- The tile's power is 16.14 mW against 16.2 mW.
- The tile's pin budgets were derived from routed layouts, not from the
  flat paths at global route that the plan names, because the flat check
  estimates a placed layout's wires from placement and read the top's long
  nets up to 180 ps worse (*3.0-1250 trial at 800 ps*).
- The stage 8 outputs keep 605 ps, held to the tile's goal, since their
  paths leave a fixed slice register through a kept port buffer; their
  flat slack is the smallest of the tile's groups.
- Hold cells put in at the tree stage are not taken out when later stages
  no longer need them; the top's ECO sizes or removes them only where
  setup needs it.
- DRC is sampled as before, and mutants 5 (tile) and 101 (top) survive, as
  in 3.0.
- The timing correlation's miss is open, and with it the release: the
  check compares class figures that can come from different paths, and
  must be mended and seen to fail on a bad input before the next release
  run.
