Tile clock tree 1
=================

First clock tree of ``xtc_tile``, built on the placement with the spread
north slices (``tile_route_1``). From this stage on the flow reads the SS and
FF libraries as two corners in one session, so setup is repaired at the
slow corner and hold at both.

The tree
--------

``rx_clk`` enters at the north edge in the middle column. It drives the
three clock gates and the 73 registers that run on the free clock (valid
bits and control). The gates sit near the clock pin, and each drives its
own tree.

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Gate after repair
     - Buffer levels below the gate
   * - Free ``rx_clk``
     - 73
     - none
     - 6 from the port
   * - Datapath (``u_gate_data``)
     - 3,155
     - ``ICGx4``, SLVT
     - 4
   * - Integrators (``u_gate_integ``)
     - 238
     - ``ICGx5``
     - 2
   * - Configuration registers (``u_gate_cfg``)
     - 18
     - ``ICGx2``
     - 3

Settings, each for a reason:

* Clock wires are estimated as M5 (``set_wire_rc -clock -layer M5``). The
  platform's clock value is 51 ohm/um, where M5 has 19, and the tree is
  routed on M4 and M5.
* Buffers are LVT ``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f``, with a
  ``BUFx12f`` root, so the tree's delay follows the LVT flops over corners.
* Skew is bounded at 20 ps. Unbounded, the tree builder spends skew on data
  paths, and port registers must stay close to the mean arrival.
* The gated branches are balanced against the free one by the tree builder.
  The gates' clock pins are reached about 145 ps before the last register,
  which only the gating checks see.

After the tree, ``clock_tree_built`` is set and the SDC is read again, so
port delays count from the mean register arrival. Hold is repaired with a
6 ps margin at both corners, for the 4 to 6 ps that flat timing of the top
loses against the tile alone.

Results
-------

::

  Latency 179.5 - 188.1 ps, skew 8.6 ps, largest slew at a register 45.5 ps, wire 4081 um
  Created 214 clock buffers.
  Found 228 endpoints with hold violations.
  Inserted 397 hold buffers.

The timer's own skew report gives 177.8 ps, because it counts the datapath
gate's clock pin as a target. Between registers the timer sees 39.1 ps over
all paths and edges with the 5% derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile_place_3`` (ideal clocks)
     - Tree built, before repair
     - ``tile_cts_1``
   * - Setup WNS, slow
     - +34.7 ps
     - +11.1 ps
     - +24.4 ps
   * - Hold WNS, fast
     - +5.6 ps (slow, ideal)
     - -25.7 ps
     - +6.1 ps
   * - Hold TNS against the 6 ps margin
     - not timed
     - -2,338 ps
     - 0
   * - Cell area
     - 3,161 um2
     - 3,161 um2
     - 3,234 um2

Not checked here: the slew and skew that routing adds, which
``tile_final_1`` reports on extracted wires.
