Top views 1
===========

Chip integration receives the top's LEF and its Liberty views at SS, TT and
FF, which the layout flow writes with ``write_timing_model`` from the routed
top, its open extraction, the tile's views and the functional SDC without
its driving cells. Until now nothing compared them with the top's own
timing. This run adds ``make top-view-correlation``
(``tests/top_views/``), which times the top's ports in func mode once
through the top's cells and wires and once through the view in a one-cell
wrapper, with the same SDC, and compares them port by port, setup at SS
and hold at FF (*Top views against the top's own timing*).

All figures are from the release 1.0 build, the layout of commit
``5024d3f`` signed off as ``tile_release_1`` and ``top_release_1``.

What was compared
-----------------

For each input we compare the setup requirement at SS and the hold
requirement at FF, and for each output the latest clock-to-output at SS and
the earliest at FF. Every figure counts from the clock edge at the block's
clock port. A view errs on the safe side where it reads a setup or hold
requirement larger, or a latest output later, or an earliest output
earlier than the top does. The ports fall into 18 classes, one for each bus
or single port of the SDC and its clock. ``scan_en`` (case analysis) and
``cfg_out_data[15]`` (tied low) must have no path in either session.

The target passed in three runs of 2 min 16 s to 2 min 50 s, the last
after the last change to its scripts::

   TOP VIEWS PASS: 35 of 36 rows within 5 ps, 1 pessimistic (most 15.5 ps, cfg_in_valid setup requirement at SS), no input to output path in either

   Class              Corner Check                            Top      View Difference  Worst bit                Verdict
   adc_sample         SS     setup requirement             -153.0    -153.2      -0.2  -0.2 adc_sample[53]      agree
   tx_symbol          SS     setup requirement             -149.7    -149.8      -0.2  -0.2 tx_symbol[121]      agree
   cfg_in_data        SS     setup requirement              -17.2     -17.3      -0.1  -0.2 cfg_in_data[6]      agree
   cfg_in_valid       SS     setup requirement              -90.9     -75.4     +15.5  +15.5 cfg_in_valid       pessimistic
   cfg_out_ready      SS     setup requirement             -175.5    -175.6      -0.1  -0.1 cfg_out_ready       agree
   rx_rst_n           SS     setup requirement             -217.3    -217.4      -0.1  -0.1 rx_rst_n            agree
   scan_in[0:4]       SS     setup requirement             -118.2    -118.3      -0.1  -0.1 scan_in[0]          agree
   pt_in_data         SS     setup requirement               31.5      31.6      +0.0  -0.2 pt_in_data[88]      agree
   fab_rst_n          SS     setup requirement                8.7       8.6      -0.2  -0.2 fab_rst_n           agree
   scan_in[5]         SS     setup requirement                9.3       9.2      -0.2  -0.1 scan_in[5]          agree
   dec_data           SS     clock-to-output max            708.3     709.0      +0.7  +0.2 dec_data[10]        agree
   dec_valid          SS     clock-to-output max            622.9     623.4      +0.5  +0.3 dec_valid[1]        agree
   cfg_in_ready       SS     clock-to-output max            582.1     582.3      +0.2  +0.2 cfg_in_ready        agree
   cfg_out_data       SS     clock-to-output max            622.6     622.8      +0.2  -0.1 cfg_out_data[11]    agree
   cfg_out_valid      SS     clock-to-output max            605.2     605.5      +0.2  +0.2 cfg_out_valid       agree
   scan_out[0:4]      SS     clock-to-output max            821.5     822.6      +1.1  +0.1 scan_out[3]         agree
   pt_out_data        SS     clock-to-output max            414.7     415.4      +0.7  +0.1 pt_out_data[220]    agree
   scan_out[5]        SS     clock-to-output max            405.1     405.4      +0.3  +0.3 scan_out[5]         agree
   adc_sample         FF     hold requirement               241.5     241.6      +0.1  +0.0 adc_sample[36]      agree
   tx_symbol          FF     hold requirement               240.2     240.3      +0.1  +0.0 tx_symbol[92]       agree
   cfg_in_data        FF     hold requirement               242.2     242.3      +0.0  +0.0 cfg_in_data[12]     agree
   cfg_in_valid       FF     hold requirement               232.6     233.2      +0.6  +0.6 cfg_in_valid        agree
   cfg_out_ready      FF     hold requirement               225.4     225.4      +0.0  +0.0 cfg_out_ready       agree
   rx_rst_n           FF     hold requirement               238.2     238.3      +0.1  +0.1 rx_rst_n            agree
   scan_in[0:4]       FF     hold requirement               246.8     246.8      +0.1  +0.1 scan_in[4]          agree
   pt_in_data         FF     hold requirement               116.2     116.2      -0.0  -0.1 pt_in_data[174]     agree
   fab_rst_n          FF     hold requirement                62.0      62.0      +0.0  +0.0 fab_rst_n           agree
   scan_in[5]         FF     hold requirement                73.0      73.0      -0.0  -0.0 scan_in[5]          agree
   dec_data           FF     clock-to-output min            305.5     305.4      -0.1  +0.1 dec_data[40]        agree
   dec_valid          FF     clock-to-output min            317.4     317.2      -0.1  -0.1 dec_valid[1]        agree
   cfg_in_ready       FF     clock-to-output min            307.9     307.1      -0.8  -0.8 cfg_in_ready        agree
   cfg_out_data       FF     clock-to-output min            319.2     319.1      -0.1  -0.1 cfg_out_data[0]     agree
   cfg_out_valid      FF     clock-to-output min            316.0     315.8      -0.2  -0.2 cfg_out_valid       agree
   scan_out[0:4]      FF     clock-to-output min            329.2     329.2      +0.0  +0.0 scan_out[3]         agree
   pt_out_data        FF     clock-to-output min            165.6     165.6      +0.0  +0.1 pt_out_data[259]    agree
   scan_out[5]        FF     clock-to-output min            215.2     215.2      -0.0  -0.0 scan_out[5]         agree
   through            SS     input to output (setup)            0         0         -  -                        none in either
   through            FF     input to output (hold)             0         0         -  -                        none in either
   scan_en            SS     no path expected                none      none         -  -                        none in either
   cfg_out_data[15]   SS     no path expected                none      none         -  -                        none in either
   scan_en            FF     no path expected                none      none         -  -                        none in either
   cfg_out_data[15]   FF     no path expected                none      none         -  -                        none in either

Each row is the worst bit of its class in each session. The difference is
the view's figure less the top's, and ``Worst bit`` is the most optimistic
difference of any single bit. The budgets of the top counted from
``u_group_g2.sub_sum[2][1][11]$_DFF_P_/CLK`` (``rx_clk``, 447.2 ps late) and
``u_passthrough.data_out[261]$_SDFF_PP0_/CLK`` (``fab_clk``, 202.3 ps) at SS,
and the wrapper's from the view's own clock pins at 0 ps. The figures do
not depend on that choice.

What agreed
-----------

Every class but one agrees within 1.1 ps at both corners, bit by bit as
well as by its worst bit. No bit of any class reads more than 0.2 ps on the
unsafe side (``adc_sample[383]`` setup at SS). Neither session has a path from a data input to an output, as
expected of a pass-through registered in two stages, and ``scan_en`` and
``cfg_out_data[15]`` have no path in either.

The clock-to-output arcs agree only with the SDC's 5% cell derates applied
to the view instance. The view's delay arcs carry no derate, as the tile's
do (*Timing views 1*, Examined and not a cause), and without the derates
the wrapper read ``cfg_in_ready`` at 554.6 ps at SS against 582.1 ps in
the top. The chip must therefore time the view with the same 5% on the
view's cells.

``cfg_in_valid`` reads pessimistic
----------------------------------

The view reads the setup requirement of ``cfg_in_valid`` 15.5 ps above
the top's at SS (and 5.7 ps at FF, outside the compared rows). In the top,
the worst path falls at the port and runs through the port buffer and five
gates of the configuration decoder to ``u_cfg_decoder.cfg_in_ready``::

   top    847.18 v input external delay
          847.18 v cfg_in_valid (in)
          870.72 v port_buffer197743/Y (HB1xp67_ASAP7_75t_L)
         1083.39 ^ u_cfg_decoder.cfg_in_ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
         1216.09   data required time
          132.71   slack (MET)
   view   400.00 v u_view/cfg_in_valid (xtc_top)
          102.39  964.39   library setup time
          564.39   slack (MET)

That gives -90.9 ps in the top (889 less 847.18 and 132.71) and -75.4 ps
through the view's falling setup arc (-102.39 ps at zero slews, with the
27 ps uncertainty). We then timed the same path in the place-and-route
tool that writes the views, on the same database, SDC and extraction. Its
timer reads 133.8 ps, within 1.1 ps of the top session, and
``write_timing_model`` there gives the delivered SS view again byte for
byte. In a scratch copy we cut the worst endpoint and then the clock
gate's enable path with ``set_disable_timing`` and wrote the model again.
The arcs followed the new worst endpoint each time but kept the same
excess over the timed requirement: 18.1, 18.3 and 18.2 ps on the rising
arc and 15.6, 15.8 and 15.8 ps on the falling one. With an input slew of
20, 40 and 80 ps the timed slack moved by 6.1, 11.8 and 19.7 ps on the
falling edge, as the view's table does. The excess therefore lies at the
port and not at an endpoint, and no other input shows it. We did not
find its cause. It errs on the safe side, so no change to the flow's
views is proposed.

Failure on a bad input
----------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - setup arc of ``rx_rst_n`` 20 ps lower in a copy of the SS view,
       both tables, every entry
     - fail, 20.1 ps optimistic
   * - the FF view renamed ``xtc_top_ss``, in place of the SS view
     - fail, every output 158.5 to 301.0 ps optimistic, ``cfg_in_data``
       and ``pt_in_data`` setup 46.8 and 22.1 ps
   * - the FF view as it is, in place of the SS view
     - fail, wrong library
   * - ``TOP_VIEWS_TOP`` naming a folder without a layout
     - fail, missing input in 1 s

The first of these::

   make top-view-correlation TOP_VIEWS_VIEW_ss=build/scratch/bad/xtc_top_ss_rx_rst_n.lib TOP_VIEWS_DIR=build/scratch/bad/arc

   rx_rst_n           SS     setup requirement             -217.3    -237.4     -20.1  -20.1 rx_rst_n           optimistic
   TOP VIEWS FAIL: rx_rst_n setup requirement at SS reads 20.1 ps optimistic (worst bit rx_rst_n, 20.1 ps)

The renamed FF view read the other input classes pessimistic by up to
70.3 ps (``scan_in[5]`` within 2.9 ps), because the shorter clock tree at
FF raises their setup requirement. The outputs and two input classes made
it fail.

Not checked
-----------

* TT and shift mode, and setup at FF and hold at SS as rows of the check.
* The view's minimum period, minimum pulse width and clock tree path arcs.
* The tables away from zero input slew and an 8 fF load, the only point
  that the SDC exercises.
* Whether a view is older than the layout. In this build the layout files
  were written again, byte for byte, after the views, so dates can't tell.
  The SS view written again from the release build equals the delivered
  one.
* The cause of the extra 15.5 ps on ``cfg_in_valid``.
