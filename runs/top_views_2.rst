Top views 2
===========

Chip integration times ``xtc_top`` by its Liberty views, in func mode at
SS, TT and FF and in shift mode at SS and FF. *Top views 1* compared the
func views with the top's own timing and left one row unexplained: the
setup requirement of ``cfg_in_valid`` read 15.5 ps pessimistic at SS.
This run finds its cause, adds shift mode to the comparison at both
levels, and settles how the views account for sign-off's 5% OCV on their
delay arcs.

All figures are from release 1.1, built in an empty build folder at
commit ``5285a9f`` with ``make layout-1.1-tile`` and
``make layout-1.1-top``. The tile's shift views for its correlation were
written by the hand-off rules from the 1.1 folders
(``HANDOFF_SOURCE_xtc_tile`` and ``HANDOFF_SOURCE_xtc_top`` set to
``build/xtc_tile_1_1`` and ``build/xtc_top_1_1``).

Cause of the ``cfg_in_valid`` figure
------------------------------------

``make top-view-correlation-1.1`` with the scripts of ``5285a9f``
gave the figure of the first record again, row for row::

   cfg_in_valid       SS     setup requirement              -90.9     -75.4     +15.5  +15.5 cfg_in_valid       pessimistic
   TOP VIEWS PASS: 35 of 36 rows within 5 ps, 1 pessimistic (most 15.5 ps, cfg_in_valid setup requirement at SS), no input to output path in either

The worst path runs from the port through ``port_buffer197743`` and
``_17617_`` (``NAND2x1``) to ``u_cfg_decoder.cfg_in_ready$_SDFF_PP0_/D``.
The other input of ``_17617_`` is the net at the ``cfg_in_ready`` output
pin, behind the port buffer (``port_buffer197742``, ``BUFx2``), so
the block reads its own output pin for the ready and valid handshake.
That net is long (a 597 ohm segment, 4.7 fF of wire) and carries the
chip's load. The timer keeps one slew for each pin, the worst of its
input arcs, so the slow ready edge at ``_17617_/B`` sets the slew at
``_17617_/Y`` and every delay after it on the ``cfg_in_valid`` paths.
This is the only output pin whose net has a load inside the top.

The view cannot make an input check depend on an output's load, and the
router's model writes it at the end of the view's load axis, 92.16 fF on
the ``cfg_in_ready`` net. We timed the top in the router's own session
with the layout, extraction and model SDC of the views and a load on
``cfg_in_ready``, and wrote the model in the same session. The figures
are the setup arc as the model writes it, at zero slew:

.. list-table:: Setup arc of ``cfg_in_valid`` at SS (ps)
   :header-rows: 1

   * - Load on the ``cfg_in_ready`` pin
     - Top, rising
     - Top, falling
     - View, rising
     - View, falling
   * - 8 fF (the SDC)
     - -134.00
     - -118.01
     - -115.88
     - -102.39
   * - 86.48 fF (92.16 fF on the net)
     - -116.18
     - -102.39
     - -115.88
     - -102.39

Without derates the top read the falling arc at -151.42, -149.13, -145.47,
-139.78 and -133.39 ps for 0, 8, 20, 50 and 92.16 fF on the pin, and the
view -134.25 ps whatever the load. The load on the input port, a
``set_false_path`` to the other endpoints, and the coupling of 1.5 fF
between the ``_17619_`` net and the ``cfg_in_ready`` net (grounded in a
copy of the SPEF) left the view's arc unchanged. The arcs of *Top views 1*
followed each new endpoint with the same excess for the same reason: every
path of ``cfg_in_valid`` passes ``_17617_``.

The view is therefore right, and pessimistic only against a chip that
loads ``cfg_in_ready`` with less than its maximum. It was not changed.
The pessimism could only be removed in the layout, by moving
``_17617_/B`` ahead of the port buffer, onto the register's side, so that
no gate inside the block reads the output pin. The hand-off notes
(``flow/handoff/README.rst``, Limits) now state the dependency.

Shift mode
----------

``make top-view-correlation`` now times each mode of ``TOP_VIEWS_MODES``
(``func shift``). For shift mode it first writes the shift views of the
tile and then of the top with the hand-off flow's script, from the layouts
it checks, so that it needs no package. On release 1.1 all four equal the
hand-off flow's byte for byte. The view session reads them with the shift
SDC without its driving cells. The top's session reads the flat check's
copies of the sequential libraries, in which the kit's clock gates pass
the clock with ``scan_en`` high. With the kit's own libraries the top
session left ``scan_out[0]`` to ``scan_out[3]`` and ``cfg_out_data``
without a clocked path, and the check failed, while the views time them.
The router's shift views therefore keep the gated registers. The scan
classes are now found from the clock that times each bit, so the check
follows the number of chains.

``make timing-correlation`` now compares func and shift mode
(``CORR_MODES``). In shift mode the top is timed with the tile's shift
views (``CORR_SHIFT_TILE_LIB``) and the tile alone with
``constraints/xtc_tile_shift.sdc``.

Derates
-------

The views' setup and hold checks hold the level's 5% OCV, and their delay
arcs none. We timed the view four ways at both corners, with the top as
before:

.. list-table:: Clock-to-output classes against the top, func mode (ps)
   :header-rows: 1

   * - View arcs
     - Derate on the view instance
     - SS, latest (8 classes)
     - FF, earliest (8 classes)
     - Verdict
   * - as written
     - the SDC's 5%
     - +0.2 to +1.1
     - -0.8 to +0.0
     - agree
   * - as written
     - none
     - -38.1 to -19.0
     - +8.7 to +17.3
     - fail, optimistic
   * - scaled by 1.05 (late) and 0.95 (early)
     - none
     - +0.2 to +1.1
     - -0.8 to +0.0
     - agree
   * - scaled by 1.05 and 0.95
     - the SDC's 5%
     - +20.6 to +42.2
     - -8.3 to -16.4
     - pessimistic

The arcs stay without derate, and the chip derates the view instance as
its own cells. A chip that applies one OCV to every instance then reads
the top's own figures, and a derate written into the arcs would count
twice, up to 42.2 ps at SS on an 889 ps period. The timer applies no cell
derate to checks, so the checks' own OCV is not counted twice. The
``off`` case is kept as ``TOP_VIEWS_VIEW_DERATE=off`` and fails the
check. The scaled views were made from the 1.1 views by a scratch script
and are not kept. The layout scripts were not changed, because their
content enters the views' stamps.

Results
-------

.. list-table:: ``make top-view-correlation``, release 1.1
   :header-rows: 1

   * - Rows
     - Before (func only)
     - After, func
     - After, shift
   * - within 5 ps
     - 35 of 36
     - 35 of 36
     - 35 of 36
   * - ``cfg_in_valid`` setup at SS
     - +15.5
     - +15.5
     - +15.5
   * - worst other row
     - +1.1 (``scan_out[0:4]``)
     - +1.1 (``scan_out_rx_clk``)
     - +1.1 (``scan_out_rx_clk``)
   * - worst bit on the unsafe side
     - 0.2
     - 0.2
     - 0.2

::

   TOP VIEWS PASS: 70 of 72 rows within 5 ps, 2 pessimistic (most 15.5 ps, cfg_in_valid setup requirement at func SS), no input to output path in either

The shift rows equal the func rows to 0.1 ps, as the hand-off notes expect:
the two modes differ only in the clock gates' test enable.

``make timing-correlation`` with the 1.1 layouts (``FLAT_DIR``,
``FLAT_TILE_DEF``, ``FLAT_TOP_DEF`` and ``FLAT_MACRO_LEF`` as
``timing-correlation-1.1`` sets them) passed in both modes::

   CORRELATION PASS: every class within 5 ps or pessimistic with the tile's Liberty

.. list-table:: Gap with the tile's Liberty less flat timing, release 1.1 (ps)
   :header-rows: 1

   * - Class
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``top_to_tile``
     - +0.6
     - -1.1
     - +0.3
     - -0.3
   * - ``tile_to_top``
     - -2.6
     - +0.7
     - +0.2
     - +0.1
   * - ``exchange``
     - -4.8
     - +1.3
     - -1.1
     - +1.2
   * - ``inside_tiles``
     - +0.1
     - +0.0
     - +0.0
     - +0.0
   * - ``top``
     - +0.0
     - +0.0
     - +0.0
     - +0.0

The gaps are the same in func and shift mode to 0.1 ps, on the same
worst paths. Shift setup slacks lie near 7.5 to 9.7 ns because of the
10 ns period, and hold slacks equal those of func mode. The target of
``5285a9f`` was not run on the 1.1 layouts, so the func rows have no
before figure of their own.

Failure on a bad input
----------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - shift SS view with both tables of the ``rx_rst_n`` setup arc
       20 ps lower
     - fail, ``rx_rst_n setup requirement at shift SS reads 20.1 ps
       optimistic``
   * - ``TOP_VIEWS_VIEW_DERATE=off``
     - fail, every output class optimistic, ``dec_data`` 33.0 ps at SS
   * - shift mode with the kit's own sequential libraries in the top
       session
     - fail, ``scan_out[0]`` to ``scan_out[3]`` and ``cfg_out_data``
       have no clocked path in the top at shift SS and FF, and the view
       times them

For the tile's correlation we copied the tile's shift SS view with every
setup table 20 ps lower and ran shift mode alone on it
(``CORR_MODES=shift CORR_SHIFT_TILE_LIB=build/scratch/bad/xtc_tile_shift_%.lib``)::

   CORRELATION FAIL: top_to_tile setup at shift SS reads +20.6 ps optimistic; exchange setup at shift SS reads +15.2 ps optimistic

Not checked
-----------

* TT, and the shift views at TT, which are not written.
* The top's ``cfg_in_valid`` with a layout that moves ``_17617_/B`` ahead
  of the port buffer. The cause was shown by load, not by an ECO.
* The figures with 67 scan chains. The check was run on the six chains of
  release 1.1 only.
* The sessions of ``make timing-correlation`` ran one after another, by
  the target's own commands, because two flat sessions side by side
  exceed this machine's memory share. The target itself starts the two
  corners of a mode together.
