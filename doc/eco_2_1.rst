Release 2.1 ECO
===============

Release 2.1 changes the function of the signed-off 2.0 block in metal only.
It adds two read-only registers that the management engine lacked, moves
one gate of the configuration decoder off an output port's net, and leaves
the top's clock slew as 2.0 left it:

* ``STATUS`` at tile address 4 reads the tile's ``eq_valid`` in bit 0 and
  its registered ``grp_en`` in bit 1, so that software can see when a tile
  has refilled after a restart and which enable it holds.
* ``REVISION`` at target 16, address 8 reads ``0x21``. A 2.0 part reads
  zero there, so software reads ``REVISION`` before it trusts ``STATUS``.
* ``cfg_in_ready``'s port net no longer drives the decoder's input
  handshake gate, so the chip's load on the port no longer slows the
  block's own path, and the top's timing views agree with its own timing on
  every row.

Every cell of 2.0 stays where it stands, fill included. The fix is made of
2.0's spare gates and new wires at both levels, and the 2.0 RTL, model,
bench and documents stay the sources of 2.0. The function change is in
``eco/2.1`` as patches, which ``make eco-source`` applies to a copy of the
sources under ``build/release_2_1/src`` (*Maratea-XTC specification*,
"Status and revision", in that copy).

Base
----

``make`` rebuilds the 2.0 layouts of both levels from the 2.0 sources.
``eco/2.1/base_2_0.sha256`` holds the SHA-256 of their GDS, netlists,
router and open-extraction SPEFs, routed DEFs and databases, written by
``flow/checks/base_digests.py`` from the build of release 2.0's own
sign-off run (``r4``, a fresh clone of ``6698696``), which survives. The
open SPEF's header carries the time of its run, so that line is left out of
its digest. ``make check-base-2.0`` compares a build with the list, and the
2.1 release run passes only on a base equal to 2.0's.

Netlist change
--------------

No tool computes the patch. ``flow/xtc_tile/eco_2_1.tcl`` and
``flow/xtc_top/eco_2_1.tcl`` build it on the routed 2.0 database by query:
registers by their RTL names, the decoder's own gates by the nets on their
inputs, and each spare as the first free cell of a named group and kind.
They fail where a query finds none or more than one, and where any cell
would be added, removed, resized or moved. ``flow/lib/spare_eco.tcl`` moves
a spare's inputs off its group's TIELO, gives its output a new net and
lists every net that gained or lost a pin.

Address 4 read nothing in the tile and address 8 of target 16 read nothing
at the top, so the read data bits were zero there and the new bits are ORed
into their next state. Every register has only a QN output, so the address
bits arrive inverted.

.. list-table:: Tile spares used (group ``spare_g0``, beside the register block)
   :header-rows: 1

   * - Spare
     - Cell
     - Inputs
     - Output and function
   * - ``spare_g0_9``
     - OR2x2
     - ``u_regs._0090_`` (address bit 4 or 3), address bit 2 inverted
     - ``eco_status_upper_n``: address bits 4:2 differ from 001
   * - ``spare_g0_4``
     - NAND2x1
     - ``u_regs._0056_`` (address bits 1:0 zero), the read strobe
       ``u_regs._0128_``
     - ``eco_status_lower_n``
   * - ``spare_g0_6``
     - NOR2x1
     - the two above
     - ``eco_status_select``: a read of address 4
   * - ``spare_g0_0``
     - INVx1
     - QN of ``u_ctrl.grp_en_q``
     - ``eco_status_grp_en``
   * - ``spare_g0_8``
     - AND2x2
     - select, ``grp_en``
     - ``eco_status_grp_en_read``
   * - ``spare_g0_14``
     - AO22x1
     - read data bit 0's next state on both A inputs, select and
       ``eq_valid`` (``net7207``, behind the port's inverter)
     - ``eco_status_rdata0``, to D of ``u_regs.reg_rdata[0]``
   * - ``spare_g0_15``
     - OA22x2
     - read data bit 1's next state and ``eco_status_grp_en_read``, twice
     - ``eco_status_rdata1``, to D of ``u_regs.reg_rdata[1]``

.. list-table:: Top spares used (the north band's groups ``spare_g5`` and ``spare_g4``)
   :header-rows: 1

   * - Spare
     - Cell
     - Inputs
     - Output and function
   * - ``spare_g4_4``
     - NAND2x1
     - address bits 2 and 4 inverted
     - ``eco_revision_upper_n``: bit 4 or 2 set
   * - ``spare_g5_6``
     - NOR2x1
     - ``eco_revision_upper_n``, the decoder's ``_04751_`` (bits 1:0 not
       zero)
     - ``eco_revision_address_zero``
   * - ``spare_g5_7``
     - NOR2x1
     - address bit 3 inverted, the decoder's inverted top read select
       ``_05181_`` (``read_pipe[1]`` with target 16)
     - ``eco_revision_address3_read``
   * - ``spare_g5_8``
     - AND2x2
     - the two above
     - ``eco_revision_select``: a read of target 16, address 8
   * - ``spare_g4_9``
     - OR2x2
     - top read data bit 0's next state, select
     - ``eco_revision_rdata0``
   * - ``spare_g4_14``
     - AO22x1
     - top read data bit 5's next state on both A inputs, select on both B
       inputs
     - ``eco_revision_rdata5``

Bits 0 and 5 of the top read data reach their registers through two and
three hold buffers. The ORs join them ahead of the buffers, so that the new
paths keep that delay.

The decoder's input handshake gate (``_17610_``, ``accept``) took
``cfg_in_ready`` from the port's net, behind the port buffer. Its pin moves
to the net of the register's own inverter (``port_net173417``), ahead of the
two hold buffers that lead to the port buffer, with no cell. Tried at the
port buffer's input first, the extra load sat on the last hold buffer and
slowed the port's clock-to-output by 20.2 ps. At the inverter it slows it
by 16.4 ps (639.1 to 655.5 ps at SS on the open extraction, against a
required 893.1 ps), because the inverter now drives the gate's input as
well as the first hold buffer. The port's arc is therefore not unchanged,
and the 2.1 views carry the new figure.

Routing
-------

The router moves wires of untouched nets to make way for new ones, clock
nets included. ``flow/lib/eco_route_held.tcl`` therefore reads the edited
DEF into a scratch session, turns every other net into a special net with
its wires as special wires, and routes only the changed nets, on M2 to M5
in the tile and M2 to M7 at the top. ``flow/lib/def_splice.py`` puts their
wiring into the edited DEF, and a check-only pass of the router over the
whole layout follows. The first top route took the address NAND from
``spare_g5``, where the router left four spacing errors between its pins and
the held wires after 35 rounds. Taken from ``spare_g4`` it routed clean,
and the fix uses the two north band groups as planned
(``runs/release_2_1_1.rst``).

The ``fab_clk`` east leaf, at 59.4 ps of clock slew against 60, is left as
2.0 routed it. Every legal wider or moved M6 trunk read 59.6 to 66.3 ps on
sign-off's extraction (``runs/fab_clk_leaf_2_1.rst``), so 59.4 ps is the
2.1 goal, and no new wire runs beside its trunk.

Masks
-----

``make check-masks-tile`` and ``make check-masks-top`` compare the 2.0 and
2.1 GDS layer by layer, each layer merged before its XOR. A 2.1 part needs
new masks for the layers that changed, and every other mask of 2.0 serves
it.

.. list-table:: Changed layers (run ``r5``)
   :header-rows: 1

   * - Level
     - Changed
     - Unchanged
   * - ``xtc_tile``
     - M2, M3, M4, M5, V1, V2, V3, V4
     - every base layer, M1, M6 to M9, V5 to V9
   * - ``xtc_top`` (with the 2.1 tiles)
     - M2, M3, M4, M5, M6, V1, V2, V3, V4, V5
     - every base layer, M1, M7 to M9, V6 to V9

The router put every new V1 within the M1 of its pin, so M1 did not change
at either level.

Equivalence
-----------

* eqcheck proves each level's routed 2.1 netlist equal to the patched RTL
  in functional mode (``make equiv-tile-2.1``, ``make equiv-top-2.1``).
  Given the 2.0 netlists instead, the tile reads NOT-EQUIVALENT and the top
  INCONCLUSIVE, and both fail.
* The sign-off command's ``equiv`` compares each level with the patched
  RTL's synthesis (``build/xtc_*_2_1/synth.v``, made only as the
  reference), and ``rtl`` with the patched RTL.

The tile's reference netlist holds 22,501 logic cells against 2.0's 22,899:
synthesis maps the whole tile again and lands elsewhere, although only the
register block's read multiplexer changed. The layout is not built from it.

Targets
-------

Each level's 2.1 configuration (``signoff/xtc_tile_2_1.toml``,
``signoff/xtc_top_2_1.toml``) includes the locked limits, and its
``[frozen]`` table starts from the routed 2.0 DEF and keeps
``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline``. The top also holds M8 and M9. M1 is not
held, because a via onto a spare's M1 pin has an M1 enclosure. The goals
were committed before the first sign-off run of 2.1, from the ECO scripts'
own count of changed nets and from the leaf estimate.

.. list-table:: Goals against results (runs ``tile_2_1_release_1`` and ``top_2_1_release_1``)
   :header-rows: 1

   * - Figure
     - Goal
     - Tile
     - Top
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 24
     - 16
     - 17
   * - ``clock_slew_ps`` at TT
     - at most 59.4 at the top
     - 32.3
     - 59.374

Timing on the touched paths
---------------------------

``make tile-2.1 top-2.1`` writes the worst slack through every changed net
in the 2.0 base and in 2.1, on the open extraction that equals sign-off's
(``eco_paths_before.tsv``, ``eco_paths_after.tsv``). The new paths have
200 ps of setup margin or more and 49 ps of hold. The two port paths that
the fix loads lost the most.

.. list-table:: Worst slack through the changed nets (ps, run ``r5``)
   :header-rows: 1

   * - Net
     - Setup SS, 2.0
     - Setup SS, 2.1
     - Hold FF, 2.0
     - Hold FF, 2.1
   * - tile ``net7207`` (``eq_valid`` to its port)
     - 53.2
     - 30.1
     - 31.5
     - 40.8
   * - tile ``u_ctrl._04_`` (``grp_en_q``)
     - 478.2
     - 443.9
     - 18.9
     - 28.6
   * - tile address and read strobe nets
     - 198.9 to 528.6
     - 177.8 to 391.1
     - 28.6 to 82.3
     - 34.9 to 85.5
   * - tile read data bits 0 and 1, next state
     - 294.5, 254.9
     - 211.7, 197.9
     - 65.1, 70.1
     - 84.8, 85.1
   * - tile new nets
     -
     - 197.9 to 644.6
     -
     - 49.5 to 83.9
   * - top ``cfg_in_ready`` and ``port_net173417``
     - 254.1
     - 237.7
     - 53.9
     - 58.9
   * - top address and read select nets
     - 265.0 to 379.2
     - 224.3 to 369.1
     - 35.1 to 89.1
     - 39.0 to 91.3
   * - top read data bits 0 and 5, next state
     - 239.5, 315.0
     - 213.4, 253.8
     - 67.1, 69.8
     - 82.9, 84.0
   * - top new nets
     -
     - 213.4 to 438.2
     -
     - 81.7 to 97.1

No endpoint of either level moved its worst slack: the tile's setup WNS is
+11.8 ps (2.0: +11.6) and the top's +30.05 ps (+30.2), hold +8.1 and
+10.0 ps as in 2.0.

Cost
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 2.0
     - Tile 2.1
     - Top 2.0
     - Top 2.1
   * - spares used
     - 0 of 152
     - 7 of 152
     - 0 of 171
     - 6 of 171
   * - wire length
     - 143,275 um
     - 143,396 um
     - 720,349 um
     - 720,465 um
   * - power, bench workload
     - 14.507 mW
     - 14.508 mW
     - 261.44 mW
     - 261.46 mW
   * - cell area
     - 3,284.4 um2
     - 3,284.4 um2
     - 3,454.3 um2
     - 3,454.3 um2

The top's power counts each tile at its own run's figure. The top's wire
length counts its own wires only.

Not checked
-----------

* The fix was proved equal to the patched RTL in functional mode only. In
  shift mode the scan shift simulation passes through all 71 chains, and
  the spare gates sit on no chain.
* DRC ran on a sample of windows, as for 2.0, and the mask check compares
  layers, not the cells' own layouts, which the base layers hold.
* ``STATUS`` never reads 1 (``eq_valid`` high with ``grp_en`` low), since
  that state lasts one edge after a disable and no read can sample it
  (``runs/status_2_1_bench.rst``).
