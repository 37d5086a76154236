Top IR drop 1
=============

The full sign-off of ``xtc_top`` (``build/signoff/top_full``) failed the
static drop limit once each tile was counted at its own run's power
(14.4 mW, 258 mW in all)::

  drop/VDD: 5.5713 % (at most 2), 39 mV at u_tile_g1_w1 (85.74, 205.494)
  drop/VSS: 5.553 % (at most 2), 38.9 mV at u_tile_g3_w0 (31.548, 472.758)

This run rebuilds the top's grid and bump map, takes the top through
``make top`` again, and repeats the power, IR, grid, routing, slack,
electrical and clock checks.

Cause
-----

We rebuilt the node voltages from ``ir/VDD.current.csv`` and the solver's
resistor network: along the current's path from every feed point, the drop
of each segment is its current times its resistance. This gave the
reported 39.0 mV at the worst node exactly. Around the middle of
``u_tile_g1_w1`` (y = 195 to 215 um) the worst node of each layer had
dropped as follows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Drop reached (mV)
     - Added by the layer (mV)
   * - M9
     - 17.5
     - 17.5
   * - M8
     - 21.4
     - 3.9
   * - M7
     - 28.4
     - 7.0
   * - M6
     - 31.9
     - 3.5
   * - Tile M5 pins
     - 39.0
     - 7.1

Three things caused the drop:

* M9 was a single 1.6 um strap under each bump column (0.25 ohm/um in
  sign-off). The feed points lay between M8 straps at a 20 um pitch, so a
  bump reached its M8 straps through up to 20 um of M9.
* Sign-off ties each tile's supply pin to one node on every M5 pin at the
  pins' mid-height, so a tile's 20.6 mA enters at ten points on one line.
  With M6 at a 5.4 um pitch that line fell up to 2.7 um from a strap, and
  the 0.12 um pins (3.9 ohm/um) added 7 to 11 mV. The M7 straps, every
  10.8 um, then carried the whole tile current of that line to M8.
* A rail of the channels lying 0.276 to 0.294 um from a tile sat at the
  end of the M5 straps, which stop 0.27 um short of the tile. It had no
  via and was fed along 22 um of M1 and M2 from the column channels. This
  was hidden behind the tiles at first and reached 23 to 24 mV once M9 and
  M8 were mended.

The tile's own drop (0.54% in its own sign-off) is not in these figures:
sign-off models the tile as its pins only.

We tried the changes on the routed top first, with the grid rebuilt and
sign-off's IR script run on it.

.. list-table::
   :header-rows: 1

   * - Step
     - VDD
     - VSS
   * - As signed off
     - 5.57%
     - 5.55%
   * - Centred bump map, M9 bundles of four, M8 at 10 um
     - 3.44%
     - 3.25%
   * - M6 at 1/24 of the tile pitch
     - 3.47% (tiles 2.06%)
     -
   * - M7 at 5.4 um
     - 1.52%
     -
   * - M9 bundles of six
     - 1.41%
     - 1.55% at the tiles, 3.24% on the unconnected rails

Widening M6 to 0.416 um made VSS worse (tiles 1.74%) and was left out. The
rails could not be mended on the routed top and were left to the rows.

Fix
---

``flow/xtc_top/floorplan.tcl``:

* The bump map is centred on the die, VDD at x = 13.184 + 50i, y = 22.295
  + 50j (5 x 11), VSS 25 um off in both directions (4 x 10). The old east
  column stood at x = 225 um, half a pad beyond the die.
* M9 is a bundle of six 1.8 um straps 4 um apart under each column. The
  kit allows 2 um at most, and the grid generator drops M9 straps less
  than about 2 um apart.
* M8 pairs (1.8 um) every 10 um, with a strap of each net under every bump
  row.
* M7 pairs every 5.4 um (was 10.8).
* M6 pairs every 5.568 um, 1/24 of the tile pitch, with a VSS and a VDD
  strap 0.192 um below and above the tiles' mid-height on every row.
* Rows stop 0.33 um short of the tiles (was 0.27), so the last rail beside
  a tile lies inside the channels' M5 straps.

``signoff/xtc_top.toml`` feeds each bump at 12 points, three on each of
the four inner straps under its 16 um pad. ``make top-check-feeds`` checks
that every feed point, as sign-off's 1.6 um square, lies on an M9 strap of
its net in ``final.def``. It fails on a copy with one VDD point moved 2 um
east, between two straps, and on the old feed points against the new
grid::

  FAIL VDD feed point (67.184, 16.295) is not on a M9 strap of VDD

Routing
-------

The doubled M7 straps take 15% of the M7 resource. Global routing still
ends with no overflow, and detailed routing with no violation::

  M7             2482693        173929            7.01%             0 /  0 /  0
  Total         10707268       1190354           11.12%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 1441.   (first round)
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 666790 um.
  Total number of vias = 289896.

Results
-------

The first layout with the new grid passed IR at 1.41% and 1.56%, but
failed ``electrical`` on one pin::

  fail slew/func/SS: 1 pins over; worst _28172_/Y 0.3219 ns (at most 0.32)

``_28172_`` is an ``HB1xp67`` that synthesis puts between the tie cell and
``cfg_out_data[15]``. The new rows had moved it 40 um from its pin. The
clock tree stage now swaps a delay cell that drives an output port for a
``BUFx2`` (``flow/xtc_top/cts.tcl``), and the top was rerun from the clock
tree (placement unchanged). On that layout (``final.def`` md5
``4cbafb595843``, ``final.gds`` ``a03becc463b9``)::

  taskset -c 8-11 signoff run signoff/xtc_top.toml \
    --only power,ir,grid,routing,slack,electrical,clocks --out build/signoff/top_ir -j 4

  PASS  power        4 of 4 items passed, 235 s
  PASS  electrical   13 of 13 items passed, 241 s
  PASS  slack        36 of 36 items passed, 241 s
  PASS  grid         7 of 7 items passed, 280 s
  PASS  clocks       16 of 16 items passed, 379 s
  PASS  routing      6 of 6 items passed, 525 s
  FAIL  ir           2 of 3 items passed, 537 s
        fail pending/*: nothing fails under the pending row xtc_top:ir: remove the row

  drop/VDD: 1.408 % (at most 2), 9.86 mV at u_tile_g1_w2 (139.74, 205.494)
  drop/VSS: 1.5553 % (at most 2), 10.9 mV at u_tile_g0_w3 (193.548, 71.862)

Both drop items pass. The remaining ``ir`` fault is the pending row
``xtc_top:ir`` in ``signoff/pending``, which now has nothing to cover and
must be removed before ``ir`` can pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_full`` (before)
     - ``top_ir_1``
   * - Static drop, VDD
     - 5.57% (39.0 mV), ``u_tile_g1_w1``
     - 1.41% (9.9 mV), ``u_tile_g1_w2``
   * - Static drop, VSS
     - 5.55% (38.9 mV), ``u_tile_g3_w0``
     - 1.56% (10.9 mV), ``u_tile_g0_w3``
   * - Power
     - 258 mW
     - 257.7 mW
   * - Setup WNS, func, SS (sign-off)
     - +21.9 ps
     - +43.5 ps
   * - Hold WNS, func, FF (sign-off)
     - +5.5 ps
     - +3.3 ps
   * - Setup / hold WNS at the flow's final stage
     - +20.6 / +9.1 ps
     - +50.0 / +8.3 ps
   * - Global routing overflow
     - 0
     - 0
   * - M7 resource / usage
     - 2,924,472 / 7.06%
     - 2,482,693 / 7.00%
   * - Router violations
     - 0
     - 0
   * - Wire, vias
     - 667,776 um, 285,432
     - 666,894 um, 289,975
   * - Top cells without taps and fill
     - 3,270 um2
     - 3,303 um2
   * - Rows left beside the tiles
     - 34,341 um2
     - 34,150 um2

The worst setup path is now ``u_tile_g0_w3/reg_rdata[8]`` to
``u_reg_bus.read_data[8]``. On the first layout of this run the same path
had passed by only 0.8 ps, so it moves by tens of picoseconds with the
clock trees and routes.

Not covered
-----------

* drc of the new GDS: started as ``signoff run signoff/xtc_top.toml --only
  drc --out build/signoff/top_drc -j 4``. It was still running when this
  record was written, so the GDS is not yet checked.
* The other sign-off checks (bench, equivalence, lvs and the rest) were not
  rerun on this layout.
* The tile's own drop still counts against its 1.0% share. Sign-off puts a
  tile's current on one line of its pins, so the top's figure near that
  line is higher than a spread current would give.
