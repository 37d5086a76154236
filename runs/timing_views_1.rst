Timing views 1
==============

The top's sign-off times the 16 tiles by the tile's Liberty, and
the flat timing check times them by their own cells and wires. On the
layouts signed off as ``top_signoff_1`` (top run ``top_ir_1``, tile
``tile_final_1``) the two disagreed: sign-off read +43.5 ps of setup at SS
and the flat check +5.0 ps, the latter on the input path from
``cfg_in_data[7]`` to ``u_cfg_decoder.req_wdata[7]``. This run finds the
causes, mends them, and adds ``make timing-correlation``, which compares
the two class by class. The figures on the layouts that the flow now
makes, with the views written from sign-off's extraction, are in the last
section.

Reproducing sign-off
--------------------

A new OpenROAD session (``tests/flat_timing/view_timing.tcl``) times the
top as sign-off's own timing script does: the top's netlist, the tiles as
macros from their LEF and Liberty, one corner a session, the func SDC with
``clock_tree_built`` set and propagated clocks. On sign-off's SPEF
(``build/signoff/xtc_top/parasitics/SS.spef``) it read setup +43.49 ps and
hold +19.82 ps at SS, with the same reference pins as sign-off, and hold
+3.3 ps at FF. These equal sign-off's figures. On the flat check's SPEF of the
top it read +48.3 ps and +20.8 ps at SS, which led to the first cause.

Causes
------

**The flat check's extraction had no via resistance.** The technology LEF
gives the cut layers none, and the check extracted with the LEF as read.
Sign-off sets each cut layer to the platform's value first (17.2 ohm for
V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7). Over the tile's nets
the flat SPEF held 3.66 Mohm against sign-off's 7.37 Mohm, with the same
capacitance, and flat timing read most classes better than sign-off's
parasitics allow, by up to 12.7 ps (``tile_to_top`` setup at FF). The
extraction now sets the cut layers from the platform's ``setRC.tcl``, and
both levels' SPEFs equal sign-off's byte for byte, but for the date line.

**The flat check counted its port budgets from another reference pin.** The
SDC places every input and output delay at the register nearest the mean
clock arrival (``at_mean_arrival``). With the tiles as macros the SDC helper
leaves their registers out of the mean, but flat their 16 copies outnumber
the top's registers and the helper picked a tile register. Its late
arrival lay 51.4 ps after that of sign-off's pin at SS and 36.1 ps at FF::

  flat   506.0 ^ u_tile_g0_w3/u_lms.ua_line[1][0][0][1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         906.0 v input external delay
  views  454.6 ^ u_group_g0.sub_sum[2][2][0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
         854.6 v input external delay

This moved every port path, so ``top`` read 52.2 ps with the Liberty and
0.7 ps flat once the extraction was mended. Each flat scene now first runs
the session with the tile's Liberty, and the flat session answers every
``at_mean_arrival`` of the SDC with that session's pin. No budget, margin,
derate or uncertainty was changed.

**The views are timed on the router's extraction.** ``views.tcl`` reads
the tile's ``final.spef``, which the router extracts with an engine of its
own. Over the tile's nets it holds 9.1% more capacitance than sign-off's
extraction, and the exchange paths, which cross two tiles, read up to
6.7 ps pessimistic. Views written by the same script from sign-off's
extraction of the tile (``VIEW_SPEF``, in ``build/corr/`` only) brought
every class within 3.0 ps.

Fix for the layout flow
-----------------------

The views rule in ``flow/flow.mk`` should name an extraction made as
sign-off makes it, for example the flat check's::

  $(TILE)/views/xtc_tile_%.lib: ... build/flat_timing/routed/xtc_tile.spef
  	VIEW_CORNER=$* VIEW_SDC=... VIEW_SPEF=build/flat_timing/routed/xtc_tile.spef $(PNR) flow/xtc_tile/views.tcl ...

Without it the views are written as before, from ``final.spef``.

Examined and not a cause
------------------------

* Derates are applied once. The view's delay arcs carry no derate: written
  without the SDC's ``set_timing_derate`` lines, the clock-to-output arcs
  came out the same. Its setup and hold checks carry the tile's own OCV,
  which the top does not apply to checks again. Those tables changed, and
  such a view read ``top_to_tile`` setup at SS 11.9 ps optimistic.
* Uncertainty enters only the view's minimum period (866.4 ps, 839.4 ps
  without the 27 ps), not its arcs.
* The clock-to-output arcs hold the tile's propagated clock latency. On
  the worst ``tile_to_top`` path at SS, from the tile's clock driver to the
  first buffer after ``reg_rdata[8]``, the view read 1.2 ps more than the
  flat path through the tile's tree (0.8 ps from sign-off's extraction).
* Each pin's capacitance holds the tile's wire on that pin
  (``reg_rdata[8]`` 0.3645 fF, its whole internal net), so the top's driver
  sees the tile's load, but lumped, without the wire's resistance. On the
  same path the driver of the tile's clock pin read 1.3 ps slower than flat,
  and 1.1 ps of that stays with sign-off's extraction.

Before and after
----------------

Worst slack by class in func mode, in ps, as ``Liberty / flat``. Before is
sign-off against the last run of the committed flat check on the same
layouts (its results kept in ``build/corr/before/``). After is the same
views against the mended check, and the last column has views written from
sign-off's extraction. For ``inside_tiles`` the first figure is the tile
alone with its own SDC.

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Before
     - After
     - After, views from sign-off's extraction
   * - ``top_to_tile``
     - SS setup
     - 146.4 / 106.1
     - 146.4 / 146.3
     - 147.0 / 146.3
   * -
     - SS hold
     - 30.4 / 35.3
     - 30.4 / 32.2
     - 31.2 / 32.2
   * -
     - FF setup
     - 254.6 / 230.6
     - 254.6 / 255.1
     - 255.5 / 255.1
   * -
     - FF hold
     - 3.3 / 6.7
     - 3.3 / 3.5
     - 3.2 / 3.5
   * - ``tile_to_top``
     - SS setup
     - 43.5 / 52.6
     - 43.5 / 46.0
     - 44.1 / 46.0
   * -
     - SS hold
     - 113.2 / 111.6
     - 113.2 / 112.2
     - 112.7 / 112.2
   * -
     - FF setup
     - 382.4 / 392.3
     - 382.4 / 379.6
     - 381.0 / 379.6
   * -
     - FF hold
     - 64.6 / 64.7
     - 64.6 / 65.1
     - 65.2 / 65.1
   * - ``exchange``
     - SS setup
     - 387.2 / 401.1
     - 387.2 / 393.9
     - 390.9 / 393.9
   * -
     - SS hold
     - 91.5 / 90.7
     - 91.5 / 90.7
     - 90.5 / 90.7
   * -
     - FF setup
     - 595.0 / 608.4
     - 595.0 / 600.0
     - 597.0 / 600.0
   * -
     - FF hold
     - 42.0 / 42.1
     - 42.0 / 41.5
     - 41.5 / 41.5
   * - ``inside_tiles``
     - SS setup
     - 32.8 / 35.5
     - 32.8 / 32.8
     - 32.8 / 32.8
   * -
     - SS hold
     - 19.9 / 20.3
     - 19.9 / 19.9
     - 19.9 / 19.9
   * -
     - FF setup
     - 394.3 / 397.7
     - 394.3 / 394.3
     - 394.3 / 394.3
   * -
     - FF hold
     - 7.4 / 7.7
     - 7.4 / 7.4
     - 7.4 / 7.4
   * - ``top``
     - SS setup
     - 52.2 / 5.0
     - 52.2 / 52.2
     - 52.2 / 52.2
   * -
     - SS hold
     - 19.8 / 20.8
     - 19.8 / 19.8
     - 19.8 / 19.8
   * -
     - FF setup
     - 264.8 / 233.8
     - 264.8 / 264.8
     - 264.8 / 264.8
   * -
     - FF hold
     - 7.8 / 7.3
     - 7.8 / 7.8
     - 7.8 / 7.8

With the mended extraction alone, before the reference pins, flat read
``top`` 0.7 ps and ``top_to_tile`` 94.9 ps at SS, and 228.7 ps and 219.0 ps
at FF. The views as signed off are at most 2.8 ps optimistic (``tile_to_top``
FF setup) and 6.7 ps pessimistic (``exchange`` SS setup). From sign-off's
extraction they are at most 1.4 ps optimistic and 3.0 ps pessimistic. Of
that remainder only the ``tile_to_top`` path above was broken down.

The earlier comparison on ``top_route_1`` (20.6 ps with the Liberty,
34.6 ps flat) took the first figure from the layout flow's own report,
which times the router's extraction of the top, not sign-off's. It was not
measured again, since those layouts are gone.

Rerunning
---------

After ``make flat-timing`` has extracted the final layouts::

  make timing-correlation

It writes ``build/flat_timing/correlation/correlation.txt`` and fails on a
class that can't be measured or a view more than 5 ps optimistic. Here it
ran with ``FLAT_DIR=build/corr/flat``, so as to leave the flat check's own
folder as it was, took 4 minutes 46 seconds and printed::

  CORRELATION PASS: every class within 5 ps or pessimistic with the tile's Liberty

On the views written without derates it failed, with seven figures of
``top_to_tile`` and ``exchange`` optimistic. The mended ``make flat-timing``
passed on the same layouts in 9 minutes, at 6.0 GB a session::

  FLAT PASS: func/ss setup 32.8 hold 19.8, func/ff setup 255.1 hold 3.5, shift/ss setup 7563.2 hold 19.8, shift/ff setup 7766.1 hold 3.5 ps, every driver annotated

It still fails with the ``rx_clk`` period cut to 700 ps (setup -156.2 ps at
SS), with a missing top DEF, and with a stale tile layout.

On the layouts of run r2
------------------------

The layout flow now writes both levels' views from ``final_open.spef``,
the open extraction that equals sign-off's, and the ECO stage repairs on
the same parasitics (*ECO 1*). On the layouts of ``r2``
(*Sign-off from an empty build 1*, commit ``d6e8e7c``), ``make signoff``
ran the correlation among its own checks::

  CORRELATION PASS: every class within 5 ps or pessimistic with the tile's Liberty

.. list-table:: Worst slack by class in func mode, ``r2`` (ps, Liberty / flat)
   :header-rows: 1

   * - Class
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``top_to_tile``
     - 126.4 / 125.7
     - 51.4 / 52.4
     - 247.1 / 246.9
     - 14.4 / 14.7
   * - ``tile_to_top``
     - 21.7 / 24.2
     - 135.4 / 134.7
     - 368.7 / 368.4
     - 69.1 / 69.0
   * - ``exchange``
     - 394.2 / 398.9
     - 109.3 / 107.9
     - 598.5 / 599.6
     - 50.4 / 49.2
   * - ``inside_tiles``
     - 32.0 / 31.9
     - 26.9 / 26.9
     - 394.6 / 394.6
     - 7.6 / 7.6
   * - ``top``
     - 35.2 / 35.2
     - 26.9 / 26.9
     - 224.4 / 224.4
     - 10.5 / 10.5

Every class agrees within 2.5 ps but ``exchange`` setup at SS, where the
views are 4.7 ps pessimistic. The views are optimistic by at most 1.4 ps
(``exchange`` hold at SS). The top's sign-off read the same +21.7 ps of
setup and +10.5 ps of hold as the ``tile_to_top`` and ``top`` rows.

Not checked
-----------

* Shift mode and the TT corner were not correlated.
* The top's own views are written from ``final_open.spef`` too, but were
  not compared with flat timing.
* The remaining gap of ``exchange`` setup was not broken down path by path.
