ECO 1.1
=======

Release 1.1 changes the tile so that a ``SKEW`` or ``PHASE`` write of the
present value no longer restarts it (*Release 1.1 ECO*). The change is made
on the routed and filled 1.0 tile by ``flow/xtc_tile/eco_1_1.tcl``, which
adds 13 cells and cuts the align strobe at the restart gate. This record
keeps the three runs that decided how the cells are placed and routed. All
ran in the working build of the release 1.0 layout (run ``r2``), whose
tile sign-off read setup +24.4 ps at SS.

Run 1: incremental route of the whole tile
------------------------------------------

The first run placed each comparator beside the next-state gate of its
register, removed the wires of the 27 nets with a changed pin, and routed
the tile incrementally, as the 1.0 ECO stage does. The router ended with no
violation, but the sign-off command's ``frozen`` check counted 182 nets
rerouted against the ceiling of 60. The router had moved the wires of 155
untouched nets to make way, two clock nets among them
(``clknet_0__002_``, ``clknet_leaf_120__002_``). On the router's
extraction the tile's worst setup fell from +23.2 to +14.7 ps:

::

    u_regs.skew[3]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_SL)   cap 8.5 fF   52.2 ps
    ...
    u_front.interp_inner_s3[2][0][11]$_DFF_P_/D               slack 14.7 ps

``skew[3]`` stands at y = 10.8 um and its next-state gate near y = 25 um,
so the comparator put 14 um of new wire on the flop's output, which starts
the interpolator's critical paths.

Run 2: held wires
-----------------

The routing moved to a scratch session (``eco_1_1_route.tcl``), read from
the edited DEF, in which every net but the 27 becomes special and its wires
special wires. The router then neither routes nor moves them. The
comparators moved next to their registers. The route stopped at once:

::

    [ERROR DRT-0073] No access point for u_regs.eco_align_phase_changes/A (OR4x2_ASAP7_75t_L).

The run of fill that the OR gate took lay under M2 wires of held nets,
which shut in its pin.

Run 3: fill runs clear of low wires
-----------------------------------

A run of fill is now taken only where no signal wire or via of M1 or M2
crosses it. The scratch route ended with no violation after three passes,
the routed nets were spliced back into the edited DEF
(``flow/lib/def_splice.py``), and a check-only pass of the router over the
whole tile found no violation either. ``frozen`` counted 13 cells added,
none removed or moved and 27 nets rerouted. The worst setup on the router's
extraction is +20.0 ps, and the path from ``skew[3]`` lost 3.0 ps on the
open extraction (+31.9 to +28.9 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Nets rerouted
     - Clock nets moved
     - Worst setup, router's extraction
     - Router violations
   * - 1.0 tile
     -
     -
     - +23.2 ps
     - 0
   * - 1, incremental route
     - 182
     - 2
     - +14.7 ps
     - 0
   * - 2, held wires
     - route stopped (DRT-0073)
     -
     -
     -
   * - 3, held wires, clear fill runs
     - 27
     - 0
     - +20.0 ps
     - 0

The sign-off figures of the 1.1 tile are in *Release 1.1 ECO*. The fill
cells that gave way are listed in ``build/xtc_tile_1_1/eco_fill_removed.tsv``;
the sign-off command does not count fill as start cells.
