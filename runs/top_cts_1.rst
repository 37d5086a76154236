Top clock trees 1
=================

First clock trees of ``xtc_top``. From this stage on the top is timed at SS
(setup) and FF (hold) in one session, the tiles by their own slow and fast
views, and the SDC is read again with the trees built, so port budgets count
from the mean register arrival.

Cause
-----

We first let the tree builder build both clocks from their ports, with a
skew bound of 20 ps. It balanced the tiles against the top's registers by
their insertion delay, but the ``rx_clk`` registers spread from 520 to
646 ps at SS, the tile pins from 373 to 450 ps, and hold at FF missed by
107 ps before repair. The tree had no trunk and no H to speak of.

A planned tree with the builder only below it went wrong in three ways,
each seen in the reports before anything was changed.

* With the H-tree taps given to the builder as clock nets
  (``-clk_nets``), every tap got a tree of its own and the gated branches
  were not balanced against the rest. Left out of the list, the nets
  behind the clock gates got no tree, and ``u_group_g3.u_gate`` drove its
  176 registers at a slew of 774 ps. Registers spread from 483 to 1,078 ps
  and a port register lay 307 ps off the mean.
* The ``TARGET`` clock gates (``u_cfg_decoder.u_gate_target0`` to ``2``)
  stood in the north band while their registers sit in the group bands,
  up to 400 um away, at slews of 435 to 864 ps.
* Built from the centre with its own topology, the register tree ran one
  unbuffered wire of 260 um from the centre back down to the south band
  (116 ps at placement). On the global routes that wire took 166 ps, the
  south band and channel 0 came 52 to 58 ps later than the rest, and
  global routing repair added 2,935 hold buffers::

    ch0    n= 191  delta mean 52.3 min 48.6 max 64.3
    south  n= 512  delta mean 58.4 min 54.8 max 61.0

Fix
---

* The trees below the plan are built by one call of the tree builder from
  the ports, which looks through the planned buffers, builds below each
  tap and balances the taps of one clock, gated branches included.
* ``rx_clk`` takes the planned trunk to the centre. The registers hang on
  four taps at the channel crossings above rows 0 and 2, reached from the
  centre along the channel between rows 1 and 2 and up and down the column
  channels. The tiles are taken off the tree before it is built and put on
  an H-tree of their own, centred on their clock pins, with four planned
  buffers from the centre to each pin.
* ``fab_clk`` runs from its port to the centre and the same length west
  and east to a tap in each pass-through band.
* The ``TARGET`` gates are placed in their group bands (floorplan).
* Skew is bounded at 40 ps. At 20 and 30 ps the builder spent skew on
  purpose and the registers spread over 99 ps. At 40 ps they spread over
  43 ps.
* Hold repair may use the kit's LVT delay cells (``HB1xp67`` to
  ``HB4xp67``). Most hold misses are inputs, which need some 80 ps each.
  With plain buffers repair added 4,329 cells, with the delay cells 1,416.

The tiles' clock pins now lead the mean of the top's registers by 188 ps
at SS and 109 ps at FF on the placement estimate, and by 163 to 169 ps and
90 to 94 ps on the extracted routes (``top_route_1``). The tile's Liberty
gives an insertion delay of 155 to 185 ps at SS and 95 to 115 ps at FF at
the pins' slew of 37 ps, so the tiles' registers and the top's see one
clock to within the tile's own spread.

Results
-------

Arrivals are midway between early and late, as sign-off takes them, on the
placement estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Builder alone
     - Registers from the centre
     - ``top_cts_1``
   * - ``rx_clk`` registers, SS
     - 520 to 646 ps
     - 503 to 548 ps
     - 500 to 524 ps
   * - ``rx_clk`` registers on global routes, SS
     - not run
     - 503 to 596 ps
     - 482 to 537 ps
   * - Worst port register off the mean, SS and FF
     - 14.8, 17.2 ps
     - 19.0, 17.7 ps
     - 11.8, 16.7 ps
   * - Tile clock pins, SS
     - 373 to 450 ps
     - 364.0 to 364.3 ps
     - 316.5 to 319.5 ps
   * - ``fab_clk`` registers, SS
     - 226 to 243 ps
     - 221 to 226 ps
     - 226.2 to 229.0 ps
   * - Setup WNS before repair, SS
     - -35.1 ps
     - +9.3 ps
     - +6.8 ps
   * - Hold WNS before repair, FF
     - -107.0 ps
     - -82.5 ps
     - -64.2 ps
   * - Hold buffers
     - not run
     - 1,483
     - 1,120, after 1,036 port buffers

Every port that meets logic gets a ``BUFx2`` before repair, because
sign-off's electrical check wants a buffer at each switching port and the
first routed top had two ports without one (``top_route_1``). Those
buffers give the inputs part of their hold delay: hold repair then added
1,120 cells where it had added 1,416, and the stage ends 600 cells up.

After repair (``top_cts_1``, 24,896 cells without taps, 2.7% SLVT):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Setup WNS
     - Hold WNS
   * - SS
     - ``rx_clk``
     - +22.3 ps
     - +21.6 ps
   * - SS
     - ``fab_clk``
     - +241.5 ps
     - +13.9 ps
   * - FF
     - ``rx_clk``
     - +208.0 ps
     - +8.1 ps
   * - FF
     - ``fab_clk``
     - +339.1 ps
     - +7.4 ps

TNS is 0 at both corners. The worst setup path is stage 9 (tile
``eq_data`` to ``sub_sum``).

What remains of the plan: the registers below the four taps are on the
builder's own trees, not on the H. The H-tree's root stands at the centre
of the die and its taps 63 um north of where a tree centred on the die
would put them, because the tiles' clock pins sit on their north edges.

Not checked in this run: clock slew at TT (sign-off's limit is 60 ps; the
builder aimed at 32.6 ps at SS), skew on the detailed routes.
