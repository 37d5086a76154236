Release 1.1 ECO
===============

Release 1.1 changes one rule of the tile. In release 1.0 every write to
``SKEW`` or ``PHASE`` restarted the tile, even one that wrote the value the
register already held. The port's management engine refreshes every
configuration register from its shadow copy at a fixed interval to clear
upsets in the register flops, so each refresh dropped the decisions of all
four groups and held their LMS for the length of a restart. From 1.1 a
write restarts the tile only where the value stored into the register's
bits differs from the value it held before that edge (*Maratea-XTC
interface*, "Request timing"). A broadcast write restarts exactly the tiles
whose value changes. Everything else, the write itself, the read timing and
the restart on a ``GROUP_CTRL`` change, is as in 1.0.

The change is made as an ECO on the signed-off 1.0 tile. The 1.0 RTL,
tests and scripts are unchanged, so ``make`` still rebuilds the 1.0
databases and ``make signoff-1.0`` still signs them off. The top's layout
is not touched.

RTL
---

The patch ``eco/1.1/rtl.patch`` gates the align strobe of the register
block with a compare of the request data against the addressed register:

.. code-block:: systemverilog

   assign align_change = req_addr[0] ? (req_wdata[3:0] != phase) : (req_wdata[3:0] != skew);
   assign align_write = req_valid & req_write & (req_addr[4:1] == 4'd0) & align_change;

The test changes are patches beside it. ``eco/1.1/model.patch`` gives the
reference model the new rule and adds a model test of it, and
``eco/1.1/bench.patch`` gives the testbench's cycle-level reference the
rule, turns the present-value writes that the ``config`` run and the case
replay relied on into changing writes, and adds the ``refresh`` run: two
rounds of present-value writes of every tile's ``SKEW`` and ``PHASE``, by
broadcast and tile by tile, in mid-traffic with no gap in ``dec_valid``,
then changing writes to one tile and broadcasts that change only some
tiles, each restart checked at the documented edges (*Maratea-XTC
verification*). The generated cases need no change. ``make
eco-source`` copies the sources to ``build/release_1_1/src`` and applies
every patch there, and fails on any patch that needs fuzz or an offset. The
1.1 design files (``designs/xtc_tile_1_1.json``, ``designs/xtc_top_1_1.json``)
read that copy.

Netlist change
--------------

No tool computes the functional patch, so the ECO script
(``flow/xtc_tile/eco_1_1.tcl``) builds it from the routed 1.0 database by
query. It finds the align strobe as the net from the register block into
pin C of the restart gate ``u_ctrl._32_`` and fails if that net has another
load. Every register has only a QN output, so each comparator takes two QN
outputs. For the request data it takes the branch of the data bit's buffer
tree that already reaches the register's next-state gate.

.. list-table:: Cells added
   :header-rows: 1

   * - Cells
     - Type
     - Function
   * - ``u_regs.eco_align_skew_differs_0`` to ``_3``
     - XOR2xp5
     - request data bit against the stored ``SKEW`` bit
   * - ``u_regs.eco_align_phase_differs_0`` to ``_3``
     - XOR2xp5
     - request data bit against the stored ``PHASE`` bit
   * - ``u_regs.eco_align_skew_changes``, ``eco_align_phase_changes``
     - OR4x2
     - any bit differs
   * - ``u_regs.eco_align_phase_selected``
     - INVx1
     - address bit 0 from its flop's QN
   * - ``u_regs.eco_align_change``
     - AO22x1
     - the difference of the addressed register
   * - ``u_regs.eco_align_write_change``
     - AND2x2
     - the old strobe and the change, into pin C of ``u_ctrl._32_``

No cell is removed or resized. The gates of the old strobe stay in place,
because their output now drives the AND gate.

Placement and routing
---------------------

The tile is filled, so each new cell takes a run of fill cells exactly as
wide as itself, nearest to the cell it joins, and no start cell moves. A
run is taken only where no signal wire of M1 or M2 crosses it. Each
comparator stands beside its stored register, because the ``SKEW`` and
``PHASE`` flops start the interpolator's critical paths and their outputs
must not carry a longer wire. The OR, AND-OR and AND gates follow the
comparators and the restart gate. 58 fill cells gave way; they are listed
in ``eco_fill_removed.tsv``, and the sign-off command does not count fill
as start cells.

The router moves the wires of untouched nets to make way for new ones, so
the changed nets are routed in a scratch session of their own
(``eco_1_1_route.tcl``). It is read from the edited DEF, every other net
becomes special with its wires as special wires, and the router routes only
the 27 nets with a changed pin. Their wiring is then spliced into the
edited DEF (``flow/lib/def_splice.py``), and a check-only pass of the
router over the whole tile finds no violation (``eco_1_1_final.tcl``).
*ECO 1.1* records the two runs that led to this.

Equivalence
-----------

* eqcheck proves the routed 1.1 netlist equal to the patched RTL in
  functional mode (``make equiv-tile-1.1``): EQUIVALENT, exit 0.
* The sign-off command's ``equiv`` compares it with the patched RTL's
  synthesis (``build/xtc_tile_1_1/synth.v``, 22,669 cells, made only as
  the reference), and ``rtl`` with the patched RTL. Both passed.

Estimate and targets
--------------------

The sign-off configurations of 1.1 (``signoff/xtc_tile_1_1.toml``,
``signoff/xtc_top_1_1.toml``) include the same locked limits and faults as
1.0, a ``[frozen]`` table whose start is the 1.0 DEF, and these goals,
which were set before the first ECO run from this estimate:

* 13 logic cells, and up to 11 buffers or delay cells in case a new path
  missed a limit, so at most 24 cells added;
* no start cell moved;
* at most 40 cells removed, which would have covered fill had the command
  counted it;
* at most 60 nets rerouted: the 27 nets with a changed pin, and room for
  nets that the router moves.

The top keeps its netlist, placement, pins and outline, and its goals are
zero for every figure.

.. list-table:: Targets against results (tile runs ``tile_1_1_layout_1`` and ``tile_1_1_release_1``)
   :header-rows: 1

   * - Figure
     - Goal
     - Result
   * - ``cells_added``
     - at most 24
     - 13
   * - ``cells_removed``
     - at most 40
     - 0
   * - ``cells_resized``
     -
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 60
     - 27

Timing on the touched paths
---------------------------

``make tile-1.1`` writes the worst slack through every changed net before
and after the ECO, on the open extraction that equals sign-off's
(``eco_paths_before.tsv``, ``eco_paths_after.tsv``). The stored-value nets
lost up to 5 ps of setup where they start the interpolator's paths, and
the request data branches lost margin that they had in plenty.

.. list-table:: Worst slack through the changed nets (ps)
   :header-rows: 1

   * - Nets
     - Setup SS, 1.0
     - Setup SS, 1.1
     - Hold FF, 1.0
     - Hold FF, 1.1
   * - ``SKEW`` bit 3 (``u_regs._0019_``)
     - 31.9
     - 28.9
     - 22.9
     - 23.5
   * - ``SKEW`` bits 0 to 2
     - 48.2 to 63.3
     - 43.1 to 60.5
     - 11.5 to 25.1
     - 13.1 to 25.6
   * - ``PHASE`` bits 0 to 3
     - 67.4 to 78.9
     - 53.1 to 65.7
     - 17.3 to 30.2
     - 26.6 to 35.9
   * - request data branches
     - 573.4 to 610.1
     - 251.2 to 302.4
     - 24.3 to 40.5
     - 24.8 to 43.1
   * - address bit 0
     - 172.6
     - 150.6
     - 22.3
     - 27.9
   * - align strobe (``_640_``)
     - 404.3
     - 375.3
     - 72.2
     - 81.2
   * - new nets
     -
     - 251.2 to 557.9
     -
     - 75.7 to 154.9

Cost
----

.. list-table:: Tile, release 1.0 against 1.1
   :header-rows: 1

   * - Figure
     - 1.0 (``tile_release_1``)
     - 1.1 (``tile_1_1_release_1``)
   * - cells added
     -
     - 13, 1.55 um2 of cell area
   * - cell area
     - 3,228 um2
     - 3,229.5 um2
   * - setup WNS, SS
     - +24.4 ps
     - +24.5 ps
   * - hold WNS, FF
     - +7.6 ps
     - +7.6 ps
   * - power, bench workload
     - 14.22 mW
     - 14.24 mW

The tile's worst paths lie elsewhere, so its setup and hold at sign-off
did not move. ``tile_1_1_layout_1`` is a run of the layout, timing and
logic checks of ``signoff/xtc_tile_1_1.toml`` on the working build of the
1.0 layout, before the 1.1 bench was in; ``tile_1_1_release_1`` is the
release run on the build that ``make signoff`` made (run ``r3``), with the
same figures.

The top pays more than the tile. Its worst setup at SS fell from +21.7 ps
(``top_release_1``) to +18.5 ps (``top_1_1_release_1``) on the same path,
from ``u_tile_g3_w3/eq_data[11]`` into the group sum, because the 1.1
tile's view gives that output 3.3 ps more clock-to-output (350.3 against
347.0 ps at SS in the flow's top timing). No clock cell or clock wire of
the tile changed, and the tile's port register skew rose from 6.1 to
7.6 ps as well; coupling to the new wires beside the clock tree is the
likely cause, which was not traced further. Flat timing across the
hierarchy fell from +24.2 to +21.1 ps. Hold at the top stayed at +10.5 ps.

Top
---

The top is the routed 1.0 top with the 1.1 tile. ``make top-1.1`` writes
its database, DEF and netlist from the 1.0 database into
``build/xtc_top_1_1`` (``flow/xtc_top/release_1_1.tcl``), the DEF with a
first comment naming the release, since the sign-off command refuses a
``frozen`` start that is byte for byte the final layout. It then extracts
the top with the 1.1 tile's abstract, times it against the 1.1 tile's views
(``flow/xtc_top/timing_1_1.tcl``), merges the 1.1 tile's GDS and writes
the top's views again.
