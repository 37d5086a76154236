Release 3.0
===========

Release 3.0 is a new base layout of both levels with the 2.1 function in
its RTL (``REVISION`` reads ``0x30``). The trial (*3.0 trial layout*)
proposed goals, which now stand in each level's sign-off configuration,
and the flow was closed against them in the working build ``x31``
(``/var/cache/xtc-build-31``). The release was then made by one
uninterrupted ``make signoff`` with the release bars on a fresh clone of
commit ``1476b5d``, with ``build/`` linked to the empty folder
``/var/cache/xtc-build-r7``.

What was run
------------

::

    git clone /work/main /work/release30b
    cd /work/release30b && ln -s /var/cache/xtc-build-r7 build
    make signoff SIGNOFF_FLAGS=--release

The sign-off command refuses ``--record`` in a release run (``CI and
releases compare figures with the record; write it in a run of your
own``). The record rows of ``xtc_tile`` and ``xtc_top`` were therefore
written first, by ``--record`` runs on build ``r6``, which ``make`` had
made from an empty folder at commit ``1d16f03``, whose flow is the
release's: the tile's whole run (SIGNOFF PASS) and the top's bench, size,
placement, routing, power, slack, constrained and exceptions checks. The
release run then compared its figures with those rows. ``r6``'s and
``r7``'s final DEF, GDS, netlist and timing views are equal by SHA-256.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``tile-layout``: synthesis and the tile to GDS and views
     - 100 s
     - done
   * - ``tile-signoff``: ``signoff run signoff/xtc_tile.toml --release -j 6``
       (run ``tile_3_0_release_1``), beside the steps below
     - 980 s
     - SIGNOFF PASS, 29 checks passed, 5 not applicable
   * - ``top-layout``: synthesis and the top to GDS and views, on 8 cores
     - 184 s
     - done
   * - ``own-checks``: the design checks
     - 2,032 s
     - every check passed
   * - ``top-signoff``: ``signoff run signoff/xtc_top.toml --release -j 12``
       (run ``top_3_0_release_1``)
     - 2,675 s
     - SIGNOFF PASS, 31 checks passed, 3 not applicable
   * - the whole call
     - 4,992 s
     - exit 0

The call's output ends::

    SIGNOFF PASS xtc_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS xtc_top: 31 passed; not applicable: frozen, antenna, rebuilt
    make signoff exit 0 after 4992 s

Goals
-----

The goals are set in ``signoff/xtc_tile.toml`` and ``signoff/xtc_top.toml``
(clock slew as a tighter limit, the rest as goals), and the SLVT goal in the
Vt check's ``VTMIX_LIMIT``.

.. list-table::
   :header-rows: 1

   * - Goal
     - Set from the trial
     - Tile 3.0
     - Top 3.0
   * - clock slew at TT, at most 28 ps (tile) and 32 ps (top)
     - 24.6, 29.2 ps
     - 24.1 ps
     - 24.5 ps
   * - power on the bench workload, at most 14.5 and 258 mW
     - 14.27, 254.39 mW
     - 14.23 mW
     - 256.37 mW
   * - setup WNS at SS, at least +10 ps
     - +29.4, +23.9 ps
     - +28.2 ps
     - +26.0 ps
   * - hold WNS at FF, at least +5 ps
     - +6.2, +9.0 ps
     - +6.1 ps
     - +9.3 ps
   * - SLVT share, at most 15% (``make check-vtmix-*``)
     - 12.7%, 13.8%
     - 10.5%
     - 10.7%
   * - farthest clock leaf, at most 10 um (``make *-check-leaves``)
     - 2.0, 6.2 um
     - 2.0 um
     - 6.4 um
   * - flat hold at FF across the hierarchy, at least +5 ps
       (``make flat-timing``)
     - +6.2 ps
     -
     - +6.2 ps

Every goal is met. The top's power goal is met by 1.6 mW, with the top's
own logic 2.6 mW above the trial (below).

Against the trial and 2.1
-------------------------

2.1's figures are those of its release build ``r5``. Power is sign-off's,
at TT on the bench workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 2.1
     - Tile trial
     - Tile 3.0
     - Top 2.1
     - Top trial
     - Top 3.0
   * - setup WNS, SS
     - +11.8 ps
     - +29.4 ps
     - +28.2 ps
     - +30.05 ps
     - +23.9 ps
     - +26.0 ps
   * - hold WNS, FF
     - +8.1 ps
     - +6.2 ps
     - +6.1 ps
     - +10.0 ps
     - +9.0 ps
     - +9.3 ps
   * - port register skew (limit 44.5 ps)
     - 5.0 ps
     - 5.1 ps
     - 5.0 ps
     - 16.1 ps
     - 13.9 ps
     - 11.5 ps
   * - clock skew
     - 9.5 ps
     - 9.4 ps
     - 10.8 ps
     - 31.3 ps
     - 29.3 ps
     - 28.6 ps
   * - clock slew at TT
     - 32.3 ps
     - 24.6 ps
     - 24.1 ps
     - 59.4 ps
     - 29.2 ps
     - 24.5 ps
   * - farthest clock leaf
     - 22.2 um
     - 2.0 um
     - 2.0 um
     - 53.8 um
     - 6.2 um
     - 6.4 um
   * - SLVT share after placement
     - 15.2%
     - 14.5%
     - 14.5%
     - 12.8%
     - 16.2%
     - 8.5%
   * - after the clock tree
     - 14.8%
     - 13.8%
     - 13.8%
     - 12.4%
     - 14.7%
     - 11.1%
   * - after global route
     - 16.1%
     - 12.7%
     - 10.5%
     - 24.5%
     - 13.9%
     - 10.8%
   * - final
     - 16.0%
     - 12.7%
     - 10.5%
     - 24.4%
     - 13.8%
     - 10.7%
   * - power, total
     - 14.51 mW
     - 14.27 mW
     - 14.23 mW
     - 261.46 mW
     - 254.39 mW
     - 256.37 mW
   * - leakage
     - 0.050 mW
     - 0.043 mW
     - 0.037 mW
     - 0.117 mW
     - 0.072 mW
     - 0.076 mW
   * - internal, switching
     - 8.89, 5.57 mW
     - 8.77, 5.46 mW
     - 8.74, 5.45 mW
     - 13.20, 16.01 mW
     - 11.64, 14.38 mW
     - 12.84, 15.78 mW
   * - clock, registers, logic
     - 2.15, 7.21, 5.15 mW
     - 2.12, 7.18, 4.97 mW
     - 2.12, 7.17, 4.94 mW
     - 2.95, 7.54, 18.84 mW
     - 2.58, 7.04, 16.47 mW
     - 2.83, 7.56, 18.30 mW
   * - tiles (16), in the top's total
     -
     -
     -
     - 232.13 mW
     - 228.30 mW
     - 227.68 mW
   * - cells placed, taps and fill aside
     - 25,095
     - 24,810
     - 24,810
     - 27,703
     - 24,709
     - 27,226
   * - hold cells
     - 
     - 468
     - 468
     -
     - 3,045
     - 2,469
   * - cell area
     - 3,284.4 um2
     - 3,274.0 um2
     - 3,273.2 um2
     - 3,454.3 um2
     - 3,119.1 um2
     - 3,470.7 um2
   * - utilization
     - 63.7%
     - 63.5%
     - 63.5%
     - 74.5%
     - 74.3%
     - 74.5%
   * - wire length
     - 143,396 um
     - 142,537 um
     - 142,493 um
     - 720,465 um
     - 674,948 um
     - 708,710 um
   * - static IR drop
     - 0.47%
     - 0.21%
     - 0.21%
     - 1.57%
     - 1.54%
     - 1.53%
   * - router and DRC violations (DRC sampled)
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The SLVT shares of 2.1 are those of its 2.0 base (build ``r4``). The tile's
layout differs from the trial's only from global route on, where power is
now recovered; its cells and leaves are the trial's. The top grew by 2,517
cells over the trial: placement repair rebuilt 1,360 cones of logic where
the trial's rebuilt 171, after the scan repeaters were fixed in the
channels (22,522 cells after placement against 20,161), and the 320 scan
repeaters are BUFx12f. Those cells cost the top's own logic 1.8 mW of the
2.0 mW rise in its total.

Design checks
-------------

``make own-checks`` in the same call printed, among its other lines::

  TOP FLOORPLAN PASS: 8 targets met in build/xtc_top/final.def
  SPARE PASS: 8 groups of 19 cells, FIXED and unmoved, flops on rx_clk and on scan chains in build/xtc_tile/final.def
  SPARE PASS: 9 groups of 19 cells, FIXED and unmoved, flops on fab_clk and rx_clk and on scan chains in build/xtc_top/final.def
  RESET4 PASS: control outputs known from rx edge 2 to 217, cfg_in_ready high at edge 19, pt_out_data known from fab edge 2 to 193
  SCAN PASS: 67 chains, 58049 flops, longest 875 (8.75 us load at 100 MHz), every pattern arrived after exactly its chain length
  VTMIX PASS: SLVT 10.5% of 24810 cells, limit 15%
  VTMIX PASS: SLVT 10.7% of 27226 cells, limit 15%
  FLAT PASS: func/ss setup 26.9 hold 19.6, func/ff setup 189.3 hold 6.2, shift/ss setup 7564.8 hold 19.6, shift/ff setup 7700.3 hold 6.2 ps, every driver annotated
  CORRELATION PASS: every class within 5 ps or pessimistic with the tile's Liberty
  TOP VIEWS PASS: 72 of 72 rows within 5 ps, no input to output path in either
  LEAF PASS: 153 leaf buffers within 10.0 um of the centre of their sinks, the worst clkbuf_leaf_4__003_ at 2.0 um, in build/xtc_tile/final.def
  LEAF PASS: 147 leaf buffers within 10.0 um of the centre of their sinks, the worst clkbuf_leaf_12_rx_clk_south_east at 6.4 um, in build/xtc_top/final.def
  PORT BUFFERS PASS: 125 output ports, 0 faults, build/xtc_tile/final.def
  PORT BUFFERS PASS: 425 output ports, 0 faults, build/xtc_top/final.def
  Verdict: EQUIVALENT (exit 0)   (equiv-tile-routed, equiv-top-routed)

with the tile's floorplan and slice checks, the tile scan check and the
feed point check. Sign-off planted every fault of both configurations,
among them ``tile_slvt_over_limit`` and ``top_slvt_over_limit``, which now
swap cells to 17% SLVT and fail the 15% goal.

Base of a later metal-only release
----------------------------------

The 3.0 layouts' digests are committed as ``eco/base_3_0.sha256``,
written by ``flow/checks/base_digests.py`` from ``r7``. In the release
clone (commit ``0f42218``, build ``r7``)::

    make metal-release-faults METAL_BASE_DIGESTS=eco/base_3_0.sha256 METAL_BASE_NAME=3.0

exited 0 after 140 s. The digest check read the committed list and printed
``PASS base equals 3.0``, the tile's mask check passed clean, and a changed
digest, a moved cell in the tile's GDS, an M8 shape in the top's GDS and a
stale used-spare list at each level failed as planted::

    clean base: passed
    fault base_changed: failed as planted (exit 1)
    clean masks_tile: passed
    fault masks_tile_moved: failed as planted (exit 2)
    fault masks_top_m8: failed as planted (exit 2)
    fault spares_tile_stale: failed as planted (exit 2)
    fault spares_top_stale: failed as planted (exit 2)
    METAL FAULTS PASS: base digests, tile and top masks and both used-spare lists fail on their faults

Hand-off package
----------------

In the release clone at commit ``0f42218`` (records only after
``1476b5d``), on build ``r7``::

    make handoff-as-built HANDOFF_RUN_xtc_tile=tile_3_0_release_1 HANDOFF_RUN_xtc_top=top_3_0_release_1 \
      HANDOFF_CPUS=8-14 HANDOFF_THREADS=4

exited 0 after 267 s. Each level's package holds 13 files (GDS, LEF,
Liberty at SS, TT and FF and the shift views at SS and FF, netlist, SPEF,
the source and resolved SDC of both modes) with its manifest, which names
release 3.0, the clean tree and the sign-off run. Every package check
passed, among them::

    resolved sdc xtc_top func: PASS (setup WNS 25.9647, setup TNS 0.0000, hold WNS 19.6111, propagated fab_clk/1000.000000 rx_clk/889.000000)
    gds check xtc_top: PASS (xtc_top 226.368 x 544.59 um, 294 cells, none empty, 16 xtc_tile merged)
    port check xtc_top: PASS (19 ports, 1315 bits, clocks fab_clk rx_clk with USE CLOCK, the LEF and 5 Liberty views)
    view smoke xtc_top ff: PASS (1 instances, 1315 pins, 2 listed as unclocked)

Against the 2.1 package (build ``r5``), ``lef_pins_same.py`` printed::

    LEF PINS PASS: xtc_top, 1317 pins and 1369 port shapes equal the released abstract's

and found 142 of the tile's 318 pins moved: its exchange pins on the west
and east edges stand 0.048 to 0.288 um lower, as in the trial's abstract.
The integration notes list what the chip sees change.


Closure items from the trial
----------------------------

Scan output detour
~~~~~~~~~~~~~~~~~~

The tile chains' repeaters were placed at their channel crossings but left
``PLACED``, so the incremental global placement after stitching moved them,
and repair removed some and buffered the nets anew. Measured against the
repeaters' places in the release layout, which stand where the script puts
them, the trial's layout had lost 42 of its 320 repeaters, and 277 of the
278 left stood more than 10 um from their place, 183 more than 50 um, the
worst (``scan_out_11_repeater_3``) 424 um. 120 of the 278 had become SLVT.

Each repeater is now put at its own pin's column (the input pin's for the
input net, the output pin's for the output net) where the net crosses a
channel, legalized, set ``FIRM`` and kept from repair. The place log reads::

    scan: 320 repeaters fixed, the farthest scan_in_21_repeater_0 at 3.2 um from its place

Kept from repair, the BUFx4 repeaters first took 87 ps a 130 um stage at
SS: ``scan_out[3]`` missed by 32 ps before repair and ``scan_in[14]`` by
10 ps in sign-off's slack check (build ``x31``, ``top_quick_31``), because
a scan port keeps 400 ps of the period outside in functional mode. Both
kinds are BUFx12f now, and no scan port path is among the worst 10 of the
release's setup report.

Top hold cells
~~~~~~~~~~~~~~

The trial's top held 3,045 hold cells (HB1 to HB4 and 12 BUFx2): 1,459
from the tree stage's repair, 1,411 on global routes and 175 at the ECO
stage. Traced forward to the cell that each chain of them feeds:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold cells
     - Registers
   * - ``u_input_band.adc_sample_q`` (from ``adc_sample``)
     - 1,198
     - 384
   * - ``u_input_band.tx_symbol_q`` (from ``tx_symbol``)
     - 436
     - 128
   * - ``u_passthrough.west_stage`` (from ``pt_in_data``)
     - 381
     - 288
   * - the tiles' pins (``adc_sample`` 229, ``err_sign`` 158,
       ``tx_symbol`` 53, ``scan_in`` 49, others 26)
     - 515
     -
   * - other top registers and ports
     - 515
     -

So two thirds are on the input ports. The port budget's earliest input is
0 ps after the mean register arrival, which sign-off refers to the register
nearest the mean (``-reference_pin``). Sign-off's timing of the trial gave
these arrivals (late edge, derates included):

.. list-table::
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - all ``rx_clk`` registers, mean (the port budget's reference)
     - 436.3 ps
     - 276.1 ps
   * - input band, west half (254 registers)
     - 460.8 ps
     - 289.0 ps
   * - input band, east half (258 registers)
     - 474.5 ps
     - 301.1 ps
   * - all ``fab_clk`` registers, mean
     - 210.5 ps
     - 132.7 ps
   * - pass-through west stage (288 registers)
     - 224.2 ps
     - 140.3 ps

At FF, ``adc_sample[299]`` leaves the reference pin's early arrival of
257.8 ps and reaches its register's D at 278.7 ps through the port and its
buffer, while the register's late clock of 287.0 ps, 8 ps of uncertainty
and the hold time require 294.7 ps: 16 ps short before its one HB4 cell,
19.4 ps over after it. The registers lie within sign-off's port register
window (port skew 13.9 ps against 44.5 ps). What the inputs pay is the
5% early and late derates on the branches between the reference register
and the south band, some 30 ps at FF, on top of 13 to 25 ps of late arrival.

We tried to mend it in the tree: the input band's clock pins were given a
latency of -30 ps and the west stage's -20 ps, which the tree builder built
as skew. The band then arrived 19 ps (SS) and 14 ps (FF) ahead of the mean
and the hold cells fell to 2,423 (input band 930, west stage 369), but the
tree's skew rose from 18 to 35 ps and the top's setup before repair on
global routes fell to -40 ps on the group logic's ``err_sign`` paths, which
the repair could not mend (build ``x31``, ``make_x31_4``). The lead was
withdrawn. In the release, with sink clusters held to 40 um (Clock slew at the top),
the flow's estimate on global routes put the input band 7.4 ps (SS) and
8.9 ps (FF) ahead of the mean, where the trial's came 13 ps after it at
SS, and the hold cells fell to 2,469: 960 on the input band, 270 on the
west stage, 595 on the tiles' pins and 644 elsewhere. Sign-off's port
register skew read 11.5 ps. The rest of the inputs' need is the budget's
and the derates', not a fault of the tree.

Tile IR drop
~~~~~~~~~~~~

Both tile runs' IR reports (2.1: ``tile_2_1_release_1`` on build ``r5``;
trial: ``tile_3_0_trial_1``) read the same grid, source points, die and
layer resistances: the grid's special nets are the same line for line, the
10 M5 straps of each net stand at a 4.32 um pitch fed at their ends, and
the floorplan script did not change. Total current was 20.73 against
20.38 mA, and the mean drop 0.246 against 0.242 mV. Only the peak moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 3.0 trial
   * - worst VSS instance
     - ``clkbuf_leaf_34__002_`` (BUFx8) at (25.92, 24.30) um
     - ``load_slew8039`` (BUFx2) at (43.12, 19.98) um
   * - its drop
     - 3.26 mV (0.47%)
     - 1.45 mV (0.21%)
   * - clock buffers in the two rows above the middle band's top edge
     - 45 of 216
     - 0 of 182
   * - current in the worst 4.32 um rail segment between two straps
     - 105.7 uA (71.2 uW of it from 6 clock buffers)
     - 45.4 uA
   * - largest VSS wire current in the solver's report
     - 96.6 uA
     - 43.1 uA

Between two M5 straps a rail segment is fed only by the M1 and M2
followpins, so the peak follows the current that one segment carries. In
2.1 the tree was built with the bands in place and its buffers were pushed
to the band edges, 45 of them into the two rows above the middle band that
share the VSS rail at y = 24.30 um. With the bands lifted (3.0) the tree's
buffers spread out, at most 4 to a row, and the peak moved to a light
buffer 2.4 um past the last strap at the die's east edge. The grid's weak
points are unchanged, so 0.21% reflects the tree, not a better grid. We did
not run the solver on a what-if layout, so the link rests on the segment
currents above.

Power recovery
~~~~~~~~~~~~~~

The recovery after the repair on global routes ran at both levels in the
trial and changed no cell, for two reasons in the script. It aimed 1% of
the period (7.4 ps) past its 10 ps margin, above the tile's repaired slack
of 12.3 ps, and it keeps only changes that save area, so it never moves a
cell from SLVT to LVT. On the tile's global-route database every variant of
the recovery call changed nothing (margins of 10, 0 and none, 20% and 50%
of the paths, with Vt kept or swaps barred). A setup repair that spends the
slack beyond its margin with power priced is what recovers it:

.. list-table::
   :header-rows: 1

   * - Tile, global route stage
     - Before
     - After
   * - setup WNS
     - 11.9 ps
     - 14.8 ps
   * - hold WNS
     - 6.0 ps
     - 6.0 ps
   * - SLVT cells
     - 3,144 (12.7%)
     - 2,489 (10.1%)
   * - leakage at TT
     - 36.9 uW
     - 30.9 uW

At the top a margin of 20 ps made the same repair speed paths up with SLVT
cells (11% to 19%), so the margin is now held to the reached slack less 1%
of the period: 3.4 ps in the tile and 10 ps at the top in the release.

Clock slew at the top
~~~~~~~~~~~~~~~~~~~~~

With the scan repeaters fixed, the decoder's ``target3`` registers were
placed over 86 um of the north band, and one leaf drove them all: the slew
at ``target3[8]`` read 34.0 ps against the 32 ps goal (``top_quick_32``).
Sink clusters are now held to 40 um, and the worst slew read 24.4 ps.

A leaf moved to the centre of its one register in a band was legalized
10.4 um away again, outside the band, and failed the leaf check. It now
joins the band that holds its new place first.

Error-sign cone
~~~~~~~~~~~~~~~

The release layout meets setup with margin (table above), so the RTL is
unchanged.

What failed or was not checked
------------------------------

* The first release call (build ``r6``) was stopped after its tile step,
  which the sign-off command refused with ``--release --record``. Its
  layouts then served the record runs above, and the release was made in
  a new clone with a new empty folder (``r7``).
* Clocking the input registers ahead of the tree cut the hold cells but
  cost setup, and was withdrawn (Top hold cells). The top still carries
  2,469 hold cells, 1,230 of them on the input band and the west stage.
  (This line first said two thirds, which was the trial's share.)
* The top's power is 1.6 mW under its goal. Its own logic grew with the
  placement repair's rebuilt cones, which was not traced further.
* The tile's hold at FF is +6.1 ps and flat hold across the hierarchy
  +6.2 ps, above the +5 ps goal by 1.1 and 1.2 ps.
* The IR explanation rests on rail-segment currents; the solver was not
  run on a what-if layout.
* DRC is sampled, as in every earlier release: 36 of 65 windows in the
  tile, 253 of 1,265 at the top.
* Tile mutant 5 and top mutant 101 survive, as in the trial
  (``runs/mutants_3_0.rst``).
