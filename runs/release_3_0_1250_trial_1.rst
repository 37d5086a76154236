3.0-1250 trial at 800 ps
========================

The 3.0-1250 speed grade is release 3.0's function closed at 800 ps
(*Maratea-XTC architecture*, "Release 3.0-1250: the 1.25 GHz speed
grade"). This trial takes 3.0's RTL and flow to 800 ps at both levels
before any change for timing, and records what the plan asks of it: the
tile's floorplan area against its window, the failing endpoints by stage
pair before and after repair, what sizing and Vt won on them, the SLVT
share after each stage, the top's hold cells, and the tile's pin budgets.

The trial's build is ``t1250`` (``/var/cache/xtc-build-t1250``), made by
``make top`` on 8 cores (``make_trialN.log``). The layout flow is 3.0's
with two changes that only report: each stage writes its failing setup
endpoints by stage pair (``STAGE_classes.rpt``, ``flow/lib/classes.tcl``),
and the repair on global routes writes them again after sizing at each
cell's own Vt and after the repair with other Vts. Both were checked to
leave the layouts byte for byte as they were.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Time
     - Result
   * - trial 1
     - 3.0's RTL and flow, the SDCs and design files at 800 ps
     - 4.3 min
     - the tile's floorplan area 59.37%, outside the window (below);
       the top's setup -29.8 ps after the ECO stage, by the router's timer
   * - trial 2
     - the tile synthesized for 889 ps (``TILE_SYNTH_PERIOD``), which gives
       3.0's netlist byte for byte
     - 4.6 min
     - floorplan 57.84%; both levels routed; the sign-off runs below
   * - ``signoff run signoff/xtc_tile.toml --only
       slack,clocks,electrical,power,goals`` (``tile_t2_quick``)
     - on trial 2
     - 6 min
     - slack, clocks, electrical and power pass; the goals fail on setup
       (+4.6 ps against +5 ps)
   * - ``signoff run signoff/xtc_top.toml --only slack,clocks,electrical``
       (``top_t2_quick``)
     - on trial 2
     - 5 min
     - clocks and electrical pass; slack fails on four ``scan_out`` port
       paths, worst -5.7 ps
   * - ``make tile-pin-budgets`` (routed layouts) and
       ``tests/flat_timing/tile_group_slack.tcl``
     - on trial 2
     - 9 min
     - the tile's pin budgets (below)

Floorplan area against the window
---------------------------------

The tile's outline has room up to 58.5% in the floorplan check's window
(``make tile-check-floorplan``), and the die area goal admits no further
row (design review S1).

.. list-table::
   :header-rows: 1

   * - Tile synthesis
     - Cells
     - Area of the synthesized cells
     - Floorplan utilization (window 57% to 58.5%)
   * - release 3.0 (889 ps, ``r7``)
     - 22,506
     - 2,759.0 um2
     - 57.84%
   * - trial 1, at 800 ps
     - 23,758
     - 2,838.8 um2
     - 59.37%, fails
   * - trial 2, at 889 ps
     - 22,506 (3.0's netlist)
     - 2,759.0 um2
     - 57.84%

Synthesis at 800 ps spends 2.9% more area and leaves the window, so the
tile is synthesized for 3.0's period and its speed comes from the layout's
sizing and Vt, as the plan says. The top is synthesized at 800 ps: 14,301
cells against 13,680 at 889 ps, and its floorplan check passes.

Failing endpoints by stage pair
-------------------------------

Trial 2, the router's timer at SS. "Before repair" is after the stage's
electrical repair and before its setup repair. At placement the clocks are
ideal and wires are estimated from placement; from the tree on, clocks are
propagated; at global route, wires are the global routes.

Top, placement (``place_classes.rpt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst before repair
     - After repair
   * - ``u_cfg_decoder.targetN`` to ``u_group_gN.err_sign``
     - 115 (32, 29, 32, 22)
     - -275.1 ps
     - met
   * - ``u_group_gN.sub_sum`` to ``u_group_gN.err_sign``
     - 13
     - -260.9 ps
     - met
   * - tile ``eq_data`` to ``u_group_gN.sub_sum``
     - 260
     - -195.7 ps
     - met
   * - ``u_reset_retime.rst_n`` to tile ``rx_rst_n`` and to group
       registers
     - 7
     - -112.7 ps
     - met
   * - others (3 classes)
     - 3
     - -67.6 ps
     - met

Top, clock tree (``cts_classes.rpt``): tile ``eq_data`` to ``sub_sum``,
92 endpoints, worst -34.4 ps, left at -0.0 ps on one endpoint; tile
``scan_out`` to the ``scan_out`` ports, 12 endpoints, -22.7 ps, unchanged,
since the scan repeaters are fixed and kept from repair.

Top, global route (``global_route_classes.rpt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Before repair
     - After sizing at each cell's Vt
     - After repair with other Vts
   * - ``u_cfg_decoder.targetN`` to ``u_group_gN.err_sign``
     - 51
     - -42.1 ps
     - -42.1 ps
     - -0.8 ps
   * - tile ``scan_out`` to ``scan_out``
     - 16
     - -41.0 ps
     - -41.0 ps
     - -41.0 ps
   * - tile ``eq_data`` to ``u_group_gN.sub_sum``
     - 45
     - -33.9 ps
     - -33.9 ps
     - -6.1 ps
   * - ``u_group_g1.sub_sum`` to ``u_group_g1.err_sign``
     - 4
     - -4.2 ps
     - -4.2 ps
     - met

Tile, clock tree: 67 failing endpoints in 13 classes before repair, worst
``u_lms.upd_s12`` to ``u_lms.integ_s13`` at -18.2 ps; after repair 12,
worst ``eq_data`` to its port at -6.2 ps.

Tile, global route (``grt_classes.rpt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Before repair
     - After sizing at each cell's Vt
     - After repair with other Vts
   * - ``u_lms.coef_s14`` to ``u_fir.fir_prod_s6``
     - 30
     - -22.4 ps
     - met
     - met
   * - ``u_fir.y_s5`` and ``y_prev_s5`` to ``u_fir.fir_prod_s6``
     - 25
     - -19.0 ps
     - met
     - met
   * - ``u_fir.fir_sum_s7`` and ``fir_carry_s7`` to ``eq_data``
     - 5
     - -11.0 ps
     - met
     - met
   * - ``u_front.interp_outer_s3`` to ``u_front.y_s4``, ``y_west_s4``
     - 14
     - -8.4 ps
     - met
     - met
   * - the stage 8 register ``eq_data`` to its port
     - 14
     - -7.9 ps
     - -3.4 ps
     - -3.4 ps
   * - six more classes (worst ``u_lms.coef_s14`` to
       ``u_fir.fir_tx_prod_s6``)
     - 11
     - -14.3 ps
     - met
     - met

The two classes known from 3.0 (design review S4):

- At the top, stage 9 to 9b, the ``err_sign`` cone: -275.1 ps at
  placement before repair and -42.1 ps at global route, where sizing at
  each cell's Vt won nothing and the repair with other Vts won 41.3 ps.
  Sign-off passes it (``top_t2_quick``): the worst top path is a
  ``scan_out`` port path.
- In the tile, ``u_lms.coef_s14`` to ``u_fir.fir_prod_s6`` read -22.4 ps at
  global route, and sizing alone met it. The LMS update sum
  (``u_lms.y_line_old`` to ``u_lms.upd_s12``) did not fail at global
  route; at sign-off the tile's worst path is the update's other input,
  ``u_lms.err_sign_s11[3]`` to ``u_lms.upd_s12[1][1]``, at +4.6 ps.

Sizing and Vt won every class that the repair can change, so no class
calls for the RTL change that the plan allows (section 3 of the plan's
steps): none misses by more than Vt and sizing win. The classes that
stay are port paths through cells that no repair may change: the tile's
``eq_data`` register is a fixed slice register and its port buffer is
kept, and the top's scan repeaters are fixed.

SLVT share after each stage
---------------------------

From each stage report (cells without taps and fill):

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile, trial 1
     - Tile, trial 2
     - Top, trial 1
     - Top, trial 2
   * - placement
     - 19.5% of 24,943
     - 22.0% of 24,047
     - 16.6% of 22,728
     - 14.8% of 22,890
   * - clock tree
     - 19.3% of 25,659
     - 20.1% of 24,766
     - 22.9% of 25,866
     - 16.5% of 25,989
   * - global route
     - 15.9% of 26,160
     - 17.9% of 24,797
     - 22.2% of 26,711
     - 22.7% of 28,047
   * - final
     - 15.9% of 26,163
     - 18.0% of 24,806
     - 22.0% of 26,904
     - 22.6% of 28,234

The top's final share of 22.6% is over the plan's 20%. Its power-priced
recovery on global routes gave nothing back: with ``scan_out`` at
-41.0 ps its margin came to -49.0 ps, and a negative margin ends that
repair before it spends any slack.

Power was not measured stage by stage. A vectorless estimate in the
router's session was tried and dropped: it read 8 mW at placement and
87 mW at global route for the same tile, so it could not compare stages.
Sign-off's power on the bench workload (trial 2, tile alone): 16.159 mW
against the goal of 16.2 mW.

Hold cells at the top
---------------------

.. list-table::
   :header-rows: 1

   * - Stage (trial 2)
     - Hold cells, cumulative
     - Added by the stage
   * - clock tree
     - 1,257
     - 1,257 for 858 ends
   * - global route
     - 2,660
     - 1,403, of them 1,392 for 145 ends
   * - ECO
     - 2,847
     - 187 for 30 ends

2,847 is over the goal of 2,716 (``make top-check-hold-cells`` fails). At
global route the repair padded every end to the 5 ps margin, including
ends that already met it, so 145 missing ends took 1,392 cells.

Sign-off figures of trial 2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (``tile_t2_quick``)
     - Top (``top_t2_quick``)
   * - setup WNS, SS
     - +4.6 ps, ``u_lms.err_sign_s11[3]`` to ``u_lms.upd_s12[1][1]``
     - -5.7 ps, ``u_tile_g0_w1/scan_out[3]`` to ``scan_out[7]``, 4
       endpoints
   * - worst output port path
     - +12.1 ps, ``eq_data[20]``
     - as above
   * - hold WNS, FF
     - +6.2 ps
     - passed
   * - power, bench workload
     - 16.159 mW
     - not run (the tile's sign-off report did not pass)

Flat timing of both routed levels (``make tile-pin-budgets``): func SS
setup -4.3 ps (tile to top, ``u_tile_g0_w1/scan_out[3]``), func FF hold
+6.2 ps (inside the tiles).

Tile pin budgets
----------------

The tile's port budget was 75% of the period outside every pin. The plan
has it derived once, here, per pin group (design review S5). Two tables
from trial 2's routed layouts feed it:

- ``tests/flat_timing/pin_budgets.tcl``, in the flat timing of both levels
  (``make tile-pin-budgets``), gives for every pin of the 16 tiles the
  slack of the worst path through it (``trial2/pin_budgets_routed.tsv`` in
  the build);
- ``tests/flat_timing/tile_group_slack.tcl`` gives the routed tile's own
  worst slack per group at the budget of 600 ps that it was laid out with
  (``trial2/tile_group_slack.tsv``).

``tests/flat_timing/derive_budgets.py`` keeps 600 ps on every group whose
flat paths keep 10 ps in all 16 tiles; on a group short of that, the tile
takes the shortfall (600 + t + 10 - s, t the tile's slack, s the worst
flat slack), held to the tile's own 5 ps goal where it cannot shorten the
path. Only two groups change:

.. list-table::
   :header-rows: 1

   * - Group
     - Tile slack at 600 ps
     - Worst flat slack
     - Budget outside
   * - ``scan_out``
     - +40.2 ps
     - -4.3 ps (``u_tile_g0_w1/scan_out[3]``)
     - 655 ps
   * - ``eq_data``, ``eq_valid``
     - +12.1 ps
     - +5.4 ps (``u_tile_g3_w0/eq_data[10]``)
     - 605 ps, held to the tile's goal: the stage 8 outputs leave a fixed
       slice register through a kept port buffer

The other groups' flat slack is +16.9 ps (``scan_in``) to +369.1 ps
(``err_sign``); the physical plan's table (*Maratea-XTC physical plan*,
"Pin budgets of the 3.0-1250 speed grade") lists all thirteen. Two earlier
derivations were laid out and withdrawn (``runs/release_3_0_1250_closure_1.rst``):
one that also loosened every group by half its flat slack, and one that
gave the tile all of the scan inputs' slack. The first let the tile spend
the slack and cost the top 5.9 ps on ``reg_rdata``; the second left the
tile's scan inputs between setup at +0.5 ps and hold at +0.9 ps. When the
derivation's tile table is empty it fails ("BUDGETS FAIL: groups in one
table only").

The plan asks for flat paths at global route. The flat check can only
estimate a placed layout's wires from placement, and on the top's long M7
scan and register nets that read up to 180 ps worse than the routed
layout (``reg_rdata``: -132.1 ps estimated, +48.1 ps routed), so the
routed layouts of the same trial were used.

Pictures
--------

``doc/images/xtc_top_3_0_1250_trial.png`` and
``doc/images/xtc_tile_3_0_1250_trial.png`` are trial 2's final layouts,
drawn by ``make build/xtc_top/final.png build/xtc_tile/final.png``.
