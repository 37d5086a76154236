ECO 1
=====

Each level now has an ECO stage between detailed routing and the final
stage (``flow/xtc_tile/eco.tcl``, ``flow/xtc_top/eco.tcl``, with the shared
procedures in ``flow/lib/eco.tcl``). It reads the routed database and the
routed stage's parasitics as sign-off extracts them (``route_open.spef``,
the open extractor with the platform's via resistances) at the slow and
the fast corner. It repairs slew and capacitance only where a Liberty limit
is missed, then setup and hold, legalizes the new and resized cells with
every other cell locked, removes the wires of each net on a changed cell,
and routes those nets again. ``eco_changes.tsv`` lists every cell added,
resized, moved or removed, and ``eco.rpt`` holds the worst paths at both
corners before and after. A stage with nothing to repair passes the
database on unchanged and says so in its report. The final stage reads
``eco.odb``.

The figures below are from ``r2`` (*Sign-off from an empty build 1*).

First trials
------------

The first version extracted with the router's own engine and called the
router's design repair unconditionally. On the top, with no slew or
capacitance miss against the Liberty limits, that repair still buffered
2,514 nets for long wires and block inputs and left setup TNS at
-2,077 ps. The design repair now runs only when
``report_check_types`` shows a miss. The router's extraction also held
about 9% more capacitance than sign-off's, which made hold look about 5 ps
better in the flow than at sign-off (*Timing views 1*), so the stage reads
the open extraction.

Tile
----

The tile keeps the hold margin of its earlier stages, 6 ps. On the open
extraction its worst hold at FF was 5.8 ps (``u_front.hist_s2[20][4]``), so
the stage padded the ends under 6 ps and those that the router's repair
finds too close for coupling: 84 hold buffers and 14 resized cells,
194 nets routed again, no router violation. Sign-off then read setup
+24.4 ps at SS and hold +7.6 ps at FF.

Top
---

Before the ECO the top's worst hold at FF on the open extraction was
3.0 ps, on the pass-through's first stage, and 10.5 ps on ``rx_clk``::

  min_delay/hold group fab_clk
  u_passthrough.west_stage[129]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)  152.3  155.3    3.0 (MET)
  min_delay/hold group rx_clk
  u_cfg_decoder.group_ctrl1$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  276.4  286.9   10.5 (MET)

The pass-through inputs come straight from ``pt_in_data`` with a minimum
input delay of 0, and the port buffer and the first stage's hold check meet
at the edge of the die. The earlier stages repair hold to 5 ps on estimated
or the router's wires, which left these ends just above zero at sign-off
(+3.3 ps in ``top_signoff_1``).

We raised the margin to 10 ps in the ECO stage. The reasons are the
figures, not a tighter rule: the tiles' views and flat timing still differ
by up to 3 ps on a class (*Timing views 1*), and an end 3 ps from zero
leaves the chip no room for the clock skew it adds at the block's ports. No margin, derate or
uncertainty was eased. The stage added 171 hold buffers and resized
233 cells, 229 of them port and repair buffers swapped for the kit's delay
cells (``HB1xp67``, ``HB2xp67``). 798 nets were routed again with no
router violation, and setup at SS moved from 21.5 to 20.3 ps in the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_1``
     - ``r2``, before the ECO
     - ``r2``, sign-off
   * - Hold at FF, top
     - +3.3 ps
     - +3.0 ps
     - +10.5 ps
   * - Setup at SS, top
     - +43.5 ps
     - +21.5 ps
     - +21.7 ps
   * - Hold at FF, flat
     - +6.7 ps
     - 
     - +7.6 ps (inside the tiles)

After the ECO the top's worst hold is no longer a top path: flat timing
puts the worst hold inside the tiles (7.6 ps at FF, the tile's own figure),
and the top's own ends start at 10.5 ps.
