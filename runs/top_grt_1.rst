Top global route 1
==================

First global route of ``xtc_top``, from ``top_place_2`` (target density
0.6). Routing ended with overflow, and timing on the routes fell from
+57.0 ps at placement to -776.7 ps::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M6             2848350        508397           17.85%             2 /  0 / 38
  M7             2924472        370847           12.68%             0 /  1 / 98
  Total         11160105       1644720           14.74%             5 /  3 / 457
  [INFO GRT-9011] Tightest area (120.8, 277.0) (123.1, 279.3) um: 199% of what detailed routing can fill

Cause
-----

Every congested gcell edge lay in group 1's channel, x 80 to 160 um, y 260
to 280 um. Of the 2,242 nets that crossed them, 2,137 were driven by group
1's own cells. The placer had packed the group's logic into the middle of
its channel at about 80% local density, the detours of its nets reached 45
fF, and a full adder there drove its load with a 584 ps slew::

  u_tile_g1_w1/eq_data[19] (xtc_tile)       45.2 fF  300.2 ps
  _27155_/SN (FAx1_ASAP7_75t_SL)            20.2 fF  467.2 ps
  u_group_g1.sub_sum[1][1][9]$_DFF_P_/D     slack -776.7 ps

Fix
---

The bands are placed at a target density of 0.35 with routability-driven
spreading, which lays each group's logic along most of its channel. We
compared four placements on the views of ``top_place_2``, each followed by
a global route and, in the last two, by a setup repair on the routes and a
second global route.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS placed
     - Wire demand
     - Overflow
     - WNS on routes
     - After repair
     - Cells
     - SLVT
   * - density 0.6 (``top_grt_1``)
     - +57.0 ps
     - 1,644,720
     - 457
     - -776.7 ps
     - not run
     - 23,389
     - 21.3%
   * - density 0.35
     - +54.9 ps
     - 1,193,479
     - 0
     - -86.6 ps
     - not run
     - 
     - 
   * - density 0.6, routability
     - +53.9 ps
     - 1,331,049
     - 0
     - -55.4 ps
     - +56.1 ps
     - 23,827
     - 32.6%
   * - density 0.35, routability
     - +59.2 ps
     - 1,142,977
     - 0
     - -2.5 ps
     - +62.7 ps
     - 21,084
     - 19.8%

The last one was taken. The global route stage now repairs setup on the
routes, without buffers, and routes again incrementally.

The tile's views were replaced twice more while this was done, and the
netlist was synthesized again against them. On the views and netlist of
the final run, with the scan chains stitched, the flow gives
``top_place_3`` and ``top_grt_2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_place_3``
     - ``top_grt_2``
   * - ``rx_clk`` WNS, TNS
     - +54.5 ps, 0
     - +57.0 ps, 0 (+25.4 ps before repair)
   * - ``fab_clk`` WNS, TNS
     - +241.1 ps, 0
     - +231.4 ps, 0
   * - Hold, ideal clocks
     - +4.5 ps
     - +4.5 ps
   * - Overflow
     -
     - 0, 0.6% of the die above what detailed routing can fill (north
       band, near x = 120 um)
   * - Cells without taps, SLVT
     - 21,694, 12.3%
     - 21,694, 14.1%

The worst paths on the routes are stage 9 (tile ``eq_data`` to
``sub_sum``, +57.0 ps) and stage 9b (``sub_sum`` and ``TARGET`` to
``err_sign``, +79.3 ps). The ADC buses to row 3 keep +144.5 ps.

On an earlier view of the tile, the same flow ended at -20.9 ps on a stage
9b path from ``u_cfg_decoder.target0[0]``, so these margins move by some
80 ps from one tile view to the next.

Not checked: detailed routing, clock trees, hold with built trees, the fast
corner, IR drop.
