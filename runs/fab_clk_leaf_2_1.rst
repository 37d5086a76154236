fab_clk east leaf for 2.1
=========================

The top's worst clock slew at TT in 2.0 is 59.374 ps against sign-off's
60 ps limit. Every figure below comes from the 2.0 release run on build
``r4`` (``top_2_0_release_1``, *Sign-off from an empty build 3*) unless a
row says otherwise. The sign-off report gives::

  slew/func/TT  59.374 ps (at most 60), u_passthrough.data_out[117]$_SDFF_PP0_/CLK; 0 of 2049 pins over

The leaf
--------

``clkbuf_leaf_6_fab_clk_east`` (``BUFx12f``, LVT) stands at (171.234,
277.830) um, against the west edge of ``u_tile_g2_w3`` and outside every
band. Its net ``clknet_leaf_6_fab_clk_east`` drives 25 sinks (26 pins with
the driver): 23 ``u_passthrough.data_out`` flops and the spare flops
``spare_g8_16`` and ``spare_g8_17``. Their centre is (218.3, 273.7) um in
the east band, 47 um east and 4 um south of the buffer.

.. list-table::
   :header-rows: 1

   * - Part of the route
     - Layer
     - From, to (um)
     - Length
   * - Riser at the buffer
     - M1 to M5
     - x 172.188, y 278.028 to 278.352
     - 0.3 um
   * - Trunk over ``u_tile_g2_w3``
     - M6
     - y 278.352, x 172.188 to 185.744
     - 13.556 um
   * - Jog
     - M7
     - x 185.744, y 278.352 to 276.496
     - 1.856 um
   * - Trunk in group 1's channel
     - M6
     - y 276.496, x 185.744 to 216.636
     - 30.892 um
   * - Local tree at the sinks
     - M2 to M7
     - x 216.4 to 220.8, y 269.1 to 278.4
     -

Every wire has the default width (M6 and M7 32 nm) and the net has no
non-default rule. The extracted trunk is 161.4 + 367.4 ohm, and the net
carries 14.46 fF of wire (7.83 fF to ground, 6.63 fF coupled) and 12.5 to
16.1 fF of pins. At TT the buffer sees 47.0 ps at its input and gives
28.8 ps, so the trunk's RC makes up most of the 59.4 ps at the far sinks.

Estimate
--------

``make top-leaf-estimate LEAF_BUILD=/var/cache/xtc-build-r4`` rewrites the
net's route in a copy of the 2.0 DEF, extracts each copy with the flow's
open extraction (the rules and via resistances that sign-off uses), and
times the leaf at TT against the rest of the layout's parasitics. Its
baseline reproduces the sign-off SPEF byte for byte and the sign-off slew
to 0.01 ps, so the estimate is calibrated.

Sign-off's extraction rules hold M6 at 32 nm only, and the extractor orders
a net's wires as a tree. A wider trunk therefore keeps its resistance and
only gains capacitance, and a second path hangs from one end as a stub. We
give each change twice: extracted, which is what sign-off would read, and
scaled, where the trunk's resistance goes inversely with width (halved for
two joined paths) and its capacitance grows as the 160 nm and the doubled
extractions showed, taken linearly in width.

.. list-table::
   :header-rows: 1

   * - Trunk
     - Wire
     - Worst sink, extracted
     - Worst sink, scaled
     - Against 59.374 ps
   * - 2.0 route, 32 nm
     - 14.46 fF
     - 59.37 ps
     -
     - 0.00 ps
   * - 32 nm, whole run on y 278.352 over the tile
     - 14.43 fF
     - 59.63 ps
     -
     - +0.26 ps
   * - 32 nm, rerouted on y 280.016 over the tile
     - 12.94 fF
     - 60.55 ps
     -
     - +1.18 ps
   * - 2 x 32 nm, y 279.952 and 280.080
     - 18.43 fF
     - 65.63 ps
     - 50.65 ps
     - +6.26 ps, -8.72 ps
   * - 2.0 route and a second path on y 280.016
     - 20.79 fF
     - 62.69 ps
     -
     - +3.32 ps
   * - 64 nm (2x) on the 2.0 tracks
     - 15.40 fF
     -
     - 45.72 ps
     - -13.65 ps
   * - 96 nm (3x) on the 2.0 tracks
     - 16.35 fF
     -
     - 42.10 ps
     - -17.27 ps
   * - 160 nm on the 2.0 tracks
     - 18.25 fF
     - 66.32 ps
     - 40.35 ps
     - +6.95 ps, -19.02 ps
   * - M7 in place of the M6 trunk
     - 13.15 fF
     -
     - 59.08 ps
     - -0.29 ps

The metal would help a real wafer, but none of it helps the figure that
sign-off judges:

* M6's width table allows 32 nm and then 160 nm, so 64 and 96 nm are not
  legal widths. A 160 nm wire needs five free tracks at 72 nm spacing. On
  y 276.496 every neighbouring track carries other nets along most of the
  run, and y 278.288 lies within 72 nm of the VDD strap at y 278.070.
  Between y 272.6 and 283.1 no five adjacent tracks are free from x 172 to
  217 um. The widest free corridor, over the tile, is the three tracks from
  y 279.952 to 280.080.
* Widened or doubled, the trunk reads 65.6 to 66.3 ps at sign-off and
  fails the 60 ps limit.
* M7 runs vertically and is 5% more resistive than M6. A horizontal M7
  trunk would cross 62 M7 wires in the channel and 86 over the tile.
* The two single-width reroutes lose 0.3 and 1.2 ps. The band has no other
  leaf that could take sinks without moving the same load to its own long
  trunk.

Goal
----

Metal cannot win margin on this leaf as sign-off extracts it, so 59.4 ps
stands as the 2.1 figure. We propose no change to
``clknet_leaf_6_fab_clk_east``. The 2.1 ECO should keep clear of its trunk
tracks (y 278.352 from x 172.188 to 185.744, and y 276.496 from x 185.744
to 216.636), because any new neighbour adds coupling to a leaf with 0.6 ps
left. The slew check of the 2.1 sign-off must read no more than 59.4 ps at
``u_passthrough.data_out[117]``.

Why the leaf sits 45 um away
----------------------------

The bands are placement regions that keep every cell that is not a member
out. In 2.0 the spare flops joined ``rx_clk`` and ``fab_clk`` (18 flops in
9 groups), and they are placed FIRM without a band. With them, none of the
153 leaf buffers of either clock was taken into a band, and the tree
builder's own legalization put each at the nearest free site outside the
bands. For the east band that is the column channel west of the w3 tiles,
45 um away, and at the ends of the bands the rows just beyond them (y 131.76
and 412.56 um). The adoption of new cells after the tree finds none, because
it goes by position.

1.1, rebuilt from its release commit in a separate clone (4.5 minutes,
same tools), had no spares and every leaf in its band. The 2.0 tree stage,
run again on the 2.0 placement with the spare flops taken into their bands
first, puts every leaf into its band, so the spare flops outside the bands
are what keeps the tree builder from using them:

.. list-table::
   :header-rows: 1

   * - Tree on the placement
     - Leaves in a band
     - ``clkbuf_leaf_6_fab_clk_east``
     - fab_clk wire
     - Largest fab_clk slew, tree builder's estimate
   * - 1.1 rebuilt
     - 144 of 144
     - in the east band
     - 2,087 um
     - 32.2 ps
   * - 2.0 as built (``r4``)
     - 0 of 153
     - (171.234, 277.830)
     - 3,100 um
     - 62.5 ps
   * - 2.0, spare flops in their bands
     - 153 of 153
     - (217.674, 275.670), east band
     - 2,021 um
     - 32.4 ps

Moving the spare group 30 um north, as tried for 2.0, could not help,
because the spare flops stayed outside the band wherever they stood.

Fix for the next base: ``place_spare_group`` should take each spare cell
into the band that contains it, and a check should fail any leaf buffer
more than about 10 um from the centre of its sinks. In the trial run the
``rx_clk`` tree came out with 103.5 ps of skew against 24.6 ps, so the
fix must be taken through the whole flow and the port-skew checks before
it is relied on.

Why SLVT rose from 17.0% to 24.4%
---------------------------------

The Vt check counts cells without taps and fill. The 1.1 rebuild gives
exactly the recorded 17.0% of 26,557 cells, so the two builds can be
compared stage by stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.1 rebuilt
     - 2.0 (``r4``)
   * - Placement
     - 2,453 of 22,069 (11.1%)
     - 2,960 of 23,072 (12.8%)
   * - Clock tree
     - 1,766 of 24,827 (7.1%)
     - 3,258 of 26,262 (12.4%)
   * - Global route
     - 4,513 of 26,386 (17.1%)
     - 6,753 of 27,522 (24.5%)
   * - Final
     - 4,513 of 26,557 (17.0%)
     - 6,753 of 27,703 (24.4%)

.. list-table::
   :header-rows: 1

   * - SLVT cells in the final DEF, by origin
     - 1.1 rebuilt
     - 2.0
   * - Synthesized logic
     - 2,283
     - 2,895
   * - Synthesized registers and named cells
     - 115
     - 284
   * - Logic rebuilt by repair (``remap``)
     - 1,513
     - 2,263
   * - Slew buffers (``load_slew``)
     - 299
     - 479
   * - Wire-length buffers (``max_length``)
     - 195
     - 381
   * - Setup buffers (``rebuffer``)
     - 108
     - 243
   * - Scan repeaters
     - none
     - 202
   * - Port buffers
     - 0
     - 6
   * - Hold buffers, clock buffers, spares
     - 0
     - 0

Hold buffers, clock buffers and spares are all LVT. The rise comes from
setup repair on the global routes, which sizes the whole design together
at that stage, most of it on paths that already met. In the 1.1 rebuild it
started from -23.0 ps on 16 endpoints and resized 3,916 cells, 2,562 of them to a lower
Vt. In 2.0 it started from -53.9 ps on 108 endpoints, resized 4,864 cells,
2,862 of them to a lower Vt, and ended at +12.8 ps. The placement
holds some 500 SLVT cells more than 1.1's, 170 of them scan repeaters, and
the clock-tree repair, which took 690 SLVT cells back in 1.1, added 300
in 2.0.

The Vt check's limit is 25%, not the plan's 20% (*Maratea-XTC physical
plan*, Budgets), which is why 24.4% passed.

Fix for the next base:

* Recover power after the repair on global routes (``repair_timing
  -recover_power``) so that cells on paths with slack return to LVT, or
  run that repair without Vt swaps first and allow them only for the
  endpoints still failing. The router's own setting that limits its sizing
  to failing paths belongs in the tool hooks (``tools/``).
* Mend the paths that fail at -53.9 ps before that repair, so that it
  starts nearer 1.1's -23.0 ps.
* Hold the Vt check to the plan's 20% and report the share after each
  stage, so that a jump at global route fails where it happens.

What was not checked
--------------------

* The estimate is at TT only. The scaled rows are a model (resistance by
  width, capacitance as extracted for 160 nm and for two paths), not a
  field solver, and no route change was checked by the router's DRC.
* The band fix was run through the tree stage alone. Routing, hold, the
  ``rx_clk`` skew and sign-off were not run with it.
* The SLVT fixes were not run. Power recovery was not tried on this design.
* The 1.1 rebuild was taken to its final DEF and not signed off, and its
  clock slew at TT was not timed (1.1's record gives 24.6 ps).
* The 2.0 endpoints failing before the repair on global routes were not
  traced beyond the worst (``u_group_g1.err_sign[9]``, then
  ``scan_out[1]``).
