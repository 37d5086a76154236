Top routed 1
============

First routed ``xtc_top``, with GDS, views and a sign-off of timing and
layout. The run follows the clock trees of ``top_cts_1``. The stages are
``make top`` from the floorplan on: global route with setup and hold repair
at SS and FF, detailed route on M2 to M7, fillers, extraction, the GDS with
the tiles merged, and the views at SS, TT and FF.

Routing
-------

Global routing ends with no overflow. 0.3% of the die is above what
detailed routing can fill, in the north band near x = 120 um. Repair on the
routes added 627 hold cells::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M6             2848350        341812           12.00%             0 /  0 /  0
  Total         11160745       1192513           10.68%             0 /  0 /  0

The first detailed route ended with four M5 spacing faults, one below each
tile of row 2, between a VSS strap of the channel and the wire into the
tile's ``tx_symbol[27]`` pin::

  violation type: Metal Spacing
          srcs: net:VSS net:net163108
          bbox = (27.7680, 277.1370) - (27.7800, 277.1890) on Layer M5

The strap ended 0.16 um below the tile, and the pin sits 12 nm beside its
edge. The tiles' grid now has a halo of one row (0.27 um) below and above,
so the channels' M5 straps end a row short of the tiles. The rows leave no
room for more. The route then closed::

  [INFO DRT-0199]   Number of violations = 1727.   (first round)
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 667776 um.
  Total number of vias = 285432.

The first sign-off failed one item::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 2 ports meet logic with no buffer or pad between:
        cfg_in_data[15], cfg_in_valid

Repair had buffered the other ports for slew or hold by chance. The clock
tree stage now puts a ``BUFx2`` on every port that meets logic, ahead of
hold repair (``top_cts_1``), and the second sign-off passed it.

GDS
---

The tile flow's streaming script reads the tile's GDS into the same layout
as the kit's cells, and the tile's own copies of those cells then double
every shape of them (73 shapes of ``BUFx2_ASAP7_75t_L`` became 146). The
top is streamed by ``flow/xtc_top/top_gds.py`` instead, which skips the
tile's copies. It stops if the tile's GDS holds no ``xtc_tile``, which was
seen with the kit's cell GDS given in its place::

  top_gds: /opt/orfs/flow/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds
  holds no layout of xtc_tile

The result has the 16 tiles and every standard cell as instances of their
own layouts.

Timing
------

Parasitics are extracted once and read by both corners.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Setup WNS
     - Hold WNS
   * - SS
     - ``rx_clk``
     - +20.6 ps
     - +26.5 ps
   * - SS
     - ``fab_clk``
     - +215.7 ps
     - +15.5 ps
   * - FF
     - ``rx_clk``
     - +234.8 ps
     - +9.1 ps
   * - FF
     - ``fab_clk``
     - +321.8 ps
     - +9.1 ps

TNS is 0 everywhere. The worst setup path is stage 9, from tile
``u_tile_g3_w3`` to ``u_group_g3.sub_sum``. On the extracted routes the
``rx_clk`` registers arrive from 436.1 to 465.5 ps at SS (271.2 to
290.8 ps at FF), the 16 tile pins from 277.6 to 284.5 ps (183.1 to
187.8 ps), and the ``fab_clk`` registers from 207.5 to 212.0 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_place_4``
     - ``top_cts_1``
     - Global route
     - ``top_route_1``
   * - ``rx_clk`` setup WNS, SS
     - +40.4 ps (ideal)
     - +22.3 ps
     - +35.8 ps
     - +20.6 ps
   * - ``fab_clk`` setup WNS, SS
     - +225.0 ps (ideal)
     - +241.5 ps
     - +201.0 ps
     - +215.7 ps
   * - Hold WNS, FF
     - +4.3 ps (SS, ideal)
     - +7.4 ps
     - +9.6 ps
     - +9.1 ps
   * - Cells without taps and fill
     - 22,460
     - 24,896
     - 25,523
     - 25,523
   * - SLVT
     - 10.7%
     - 2.7%
     - 4.7%
     - 4.7%
   * - Overflow, router violations
     -
     -
     - 0
     - 0

Sign-off
--------

``signoff run signoff/xtc_top.toml --only timing,layout`` passes every
check it ran, with antenna not applicable::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  setup_slack_ns=0.021944 hold_slack_ns=0.005468
  SIGNOFF PARTIAL xtc_top (not signed off): 14 passed; not applicable: antenna

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - ``setup/func/SS``
     - +21.9 ps, ``u_tile_g3_w3/eq_data[31]`` to ``u_group_g3.sub_sum[3][0][10]``
     - 0
   * - ``hold/func/FF``
     - +5.5 ps, ``tx_symbol[7]`` to ``u_input_band.tx_symbol_q[7]``
     - 0
   * - ``port_skew/func/FF/rx_clk``
     - 17.1 ps
     - 44.45 ps
   * - ``port_skew/func/FF/fab_clk``
     - 7.1 ps
     - 50 ps
   * - ``slew/func/TT``
     - 29.7 ps
     - 60 ps
   * - ``drop/VSS``
     - 1.11%
     - 2%
   * - ``routing/rules``
     - 0 violations
     - 0

Sign-off times the tiles by their Liberty views, not flat. Its slack is
within 1.3 ps of the flow's at SS and 3.6 ps at FF.

Not checked in this run: drc and lvs of the GDS, the bench on the routed
netlist, equivalence of the routed netlist, flat timing across the tile
boundary, and crosstalk.
