Maratea-XTC integration notes
=============================

Maratea-XTC is one receive port of the line card's switch ASIC, which has 32
such ports. It is delivered as a hardened block, ``xtc_top``, with 16
hardened tiles (``xtc_tile``) inside it in four rows of four. The chip reads
the block as its abstract (``xtc_top.lef``), its timing models at SS, TT and
FF (``xtc_top_ss.lib``, ``xtc_top_tt.lib``, ``xtc_top_ff.lib``), its GDS
and its routed netlist. These notes are for the chip integration team.

Every figure below names the run or make target that produced it. The
layouts are those of run ``r2``, which ``make signoff`` built from an empty
build folder at commit ``d6e8e7c`` (*Sign-off from an empty build 1*). On
them the sign-off command gave SIGNOFF PASS for the tile in
``tile_signoff_3``. In ``top_signoff_2`` every check of the top passed but
``record``, which held the new figures against those recorded for the
earlier layouts. The release sign-off runs were made on the same build
(*Maratea-XTC sign-off record*).

Release 2.0 changed the scan ports, the chains and the spare cells, and
left the outline, bands, supply grid and clock plan as they were. The pin
table, the port budgets and the sections Scan and Spare cells give the 2.0
layouts of run ``r4`` (*Sign-off from an empty build 3*). The other figures
below were measured on release 1.0's layouts and were not measured again
on 2.0, except that 2.0's sign-off gave a port register skew of 5.0 ps in
the tile and 16.1 ps at the top, a clock slew of 59.4 ps at the top and an
IR drop of 1.57% at the top (*Maratea-XTC sign-off record*, Release 2.0).

Release 2.1 is a metal-only fix on the 2.0 layouts (*Release 2.1 ECO*). It
adds the registers ``STATUS`` and ``REVISION`` and moves one gate of the
configuration decoder off ``cfg_in_ready``'s port net. The outline, pins,
cells, clock trees, chains and supply grid are 2.0's, and a 2.1 part needs
new masks only for the layers listed under Spare cells. The 2.1 views
replace 2.0's, and their figures are those of run ``r5`` (*Sign-off from an
empty build 4*).

Release 3.0 is a new base of both levels with the 2.1 function in its RTL
(*Release 3.0*). Its package replaces 2.1's. For the chip the changes are:

* ``REVISION`` (target 16, address 8) reads ``0x30``. Software tells a 3.0
  part from a 2.1 part (``0x21``) and a 2.0 part (0) by it, and reads it
  before ``STATUS`` as before.
* The top's abstract is unchanged. ``lef_pins_same.py`` found its 1,317
  pins and 1,369 port shapes, and the macro's size, equal to those of the
  2.1 package's abstract. The outline, supply straps, port budgets and SDC
  of both modes are unchanged.
* Every other view is new, because every cell, clock tree and wire below
  the straps was placed and routed anew: GDS, netlist, SPEF and the timing
  models at SS, TT and FF, and the shift views. A 3.0 part takes new masks
  for the cell and wiring layers; the mask compare against 2.1 was not
  run.
* The tile's abstract, which the package holds only for checks across the
  hierarchy, differs from 2.1's in 142 pins: the exchange pins
  (``xchg_i``, ``xchg_e_o``, ``xchg_w_o``) on its west and east edges stand
  0.048 to 0.288 um lower. The 3.0 trial's abstract has them where 3.0 has
  them. The cause was not traced; the top's routing reaches them where
  they stand.
* The figures of run ``r7`` (*Maratea-XTC sign-off record*, Release 3.0):
  clock slew at TT 24.5 ps (2.1: 59.4 ps), port register skew 11.5 ps
  (16.1 ps), power 256.37 mW on the bench workload (261.46 mW), static IR
  drop 1.53% (1.57%), SLVT 10.7% of the top's cells (24.4%).

Release 3.0-1250 is release 3.0's function at 800 ps (1.25 GHz), a new
base of both levels (*Release 3.0-1250, second release run*). Its package
stands beside 3.0's, and the chip takes one of the two parts. Its figures
below are those of its release build ``rc``. For the chip the changes from
3.0 are:

* ``rx_clk`` runs at 1.25 GHz (800 ps) in ``func`` mode; ``fab_clk``
  (1.0 GHz), the pass-through and scan shift at 100 MHz are unchanged. A
  3.0-1250 part also runs at 1.125 GHz, since setup only gains at the
  longer period and hold does not depend on it. Its views and SDC give
  800 ps; a chip that clocks the part at 889 ps times it with 3.0's SDC
  period.
* The function, the register map and ``REVISION`` (``0x30``) are 3.0's;
  the chip tells the grades apart by part number. The receive latency is
  still 11 cycles plus ``SKEW``, now 8.8 ns plus 0.2 ns a ``SKEW`` step
  (9.78 ns plus 0.222 ns at 1.125 GHz), and the pass-through's two
  ``fab_clk`` cycles are unchanged.
* The port budgets in ps are 3.0's (ADC 320 ps, transmit, decisions and
  configuration 400 ps, pass-through 500 ps), so the budgets inside the
  block are tighter: 453 ps from an ADC pin to its register and 373 ps
  from a decision register to its pin.
* Power on the bench workload is 288.69 mW at 800 ps (3.0: 256.37 mW at
  889 ps), of which the 16 tiles draw 258.24 mW; static IR drop is 1.74%
  (3.0: 1.53%).
* The top's abstract is unchanged: ``lef_pins_same.py`` found its 1,317
  pins and 1,369 port shapes equal to those of 3.0's abstract, and the
  tile's 318 pins and 336 port shapes equal to 3.0's tile abstract. The
  shift SDC is 3.0's, and the functional SDC differs in the period alone.
  Every other view is new (GDS, netlist, SPEF, timing models at three
  corners, shift views), because every cell, clock tree and wire below the
  straps was placed and routed anew.
* The timing models have 3.0's pins and arcs (1,315 pins and 2,630 arcs at
  the top), but their values moved. Read from the SS view at 20 ps and
  2.88 fF, ``dec_data`` comes 649.4 ps after ``rx_clk`` at the latest
  (3.0: 715.1 ps) and ``cfg_out_data`` 635.2 ps after it
  (601.5 ps). ``cfg_in_data`` needs a setup of -136.2 ps (-74.5 ps) and a
  hold of 353.0 ps (323.4 ps), and the ``fab_clk`` scan input
  (``scan_in[66]``) a hold of 97.5 ps (40.0 ps). The chip must check its
  hold at these pins against the new views.
* The figures of run ``rc`` (*Maratea-XTC sign-off record*, Release
  3.0-1250): clock slew at TT 25.5 ps, port register skew 14.8 ps, clock
  latency 434 ps at SS, SLVT 4.2% of the top's cells.

Release 3.0.1-1250 is release 3.0-1250 with a fault of the tile's LMS
mended, a new base of both levels (*Release 3.0.1-1250, the LMS gate*).
Its package replaces 3.0-1250's, and its figures below are those of its
release build ``re``. For the chip the changes from 3.0-1250 are:

* A ``GROUP_CTRL`` disable whose re-enabling data word is accepted three
  edges after the disabling one now adds the update of the last valid
  word, as the specification gives. Releases 3.0 and 3.0-1250 add the
  update of the word before it, so their integrators, coefficients and
  decisions then drift from the model. Software that leaves a group off
  for four edges or more, or re-enables it within two, sees no difference.
* ``REVISION`` still reads ``0x30``. The chip tells 3.0.1-1250 from
  3.0-1250 by part number.
* Clocks, modes, port budgets and the SDC of both modes are 3.0-1250's. The
  top's pins are placed by the same script, with 513, 224, 290 and 288 on
  the south, north, west and east edges as before; its abstract was not
  compared shape by shape with 3.0-1250's, whose build no longer stands.
  Every other view is new, because both levels were placed and routed
  anew.
* The tile's abstract, which the package holds only for checks across the
  hierarchy, differs from that of 3.0-1250's tile in its 160 exchange pins on the west and east
  edges, which stand 0.240 to 0.288 um higher (``lef_pins_same.py``
  against the tile rebuilt from ``b0d30fb`` in build ``rcref``, whose power
  and slacks equal ``rc``'s). The top's routing reaches them where they
  stand.
* Chain 3 of each tile holds 876 flops, one more than before, so the top's
  chains 16g + 4w + 3 are 876 long and a full scan load takes 876 cycles
  (see Scan). Those chains no longer invert end to end.
* Power on the bench workload is 286.74 mW at 800 ps (3.0-1250:
  288.69 mW), of which the 16 tiles draw 256.84 mW. Static IR drop is
  1.73% (1.74%).
* The figures of run ``re`` (*Maratea-XTC sign-off record*, Release
  3.0.1-1250): clock slew at TT 24.1 ps, port register skew 12.4 ps,
  clock latency 447 ps at SS, SLVT 7.5% of the top's cells.

The other figures below were measured on earlier releases, as each says,
and were not measured again on 3.0, 3.0-1250 or 3.0.1-1250 unless the lists
above give them.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 226.368 x 544.590 um
   * - Tiles
     - 16 of 44.000 x 123.660 um, pitch 54.000 um across and 133.632 um up
   * - Tile columns (x)
     - column i from 10.368 + 54i to 54.368 + 54i um
   * - Routing inside the block
     - signals on M2 to M7, clocks on M4 to M7
   * - Supply
     - M8 and M9, with the M9 straps as the block's supply pins
   * - Abstract
     - M1 to M9 blocked over the whole outline

The chip can route nothing over the block, so every signal must reach the
block at its pins. Signal pins sit on M5 on the south and north edges and
on M4 on the west and east edges. The table is made by ``make doc-tables``
(``flow/reports/doc_tables.py``) from the routed DEF of release 2.0, run
``r4`` (commit ``6698696``).

.. list-table:: Signal pins of the routed top (die 226.368 x 544.590 um)
   :header-rows: 1

   * - Port
     - Pins
     - Edge
     - Layer
     - Along the edge (um)
   * - ``adc_sample``
     - 384
     - south
     - M5
     - 10.524 to 213.468
   * - ``rx_clk``
     - 1
     - south
     - M5
     - 113.196
   * - ``tx_symbol``
     - 128
     - south
     - M5
     - 18.780 to 216.204
   * - ``cfg_in_data``
     - 16
     - north
     - M5
     - 111.228 to 114.636
   * - ``cfg_in_ready``
     - 1
     - north
     - M5
     - 108.924
   * - ``cfg_in_valid``
     - 1
     - north
     - M5
     - 108.732
   * - ``cfg_out_data``
     - 16
     - north
     - M5
     - 114.828 to 118.236
   * - ``cfg_out_ready``
     - 1
     - north
     - M5
     - 109.404
   * - ``cfg_out_valid``
     - 1
     - north
     - M5
     - 109.164
   * - ``dec_data``
     - 48
     - north
     - M5
     - 11.388 to 212.940
   * - ``dec_valid``
     - 4
     - north
     - M5
     - 53.244 to 215.244
   * - ``rx_rst_n``
     - 1
     - north
     - M5
     - 108.492
   * - ``scan_en``
     - 1
     - north
     - M5
     - 109.596
   * - ``scan_in``
     - 67
     - north
     - M5
     - 22.620 to 199.596
   * - ``scan_out``
     - 67
     - north
     - M5
     - 23.100 to 200.124
   * - ``fab_clk``
     - 1
     - west
     - M4
     - 271.836
   * - ``fab_rst_n``
     - 1
     - west
     - M4
     - 272.796
   * - ``pt_in_data``
     - 288
     - west
     - M4
     - 132.780 to 411.804
   * - ``pt_out_data``
     - 288
     - east
     - M4
     - 132.780 to 411.804

Each tile column takes on the south edge the ADC samples and transmit
symbols of its wire in all four groups, 128 pins over the column's 44 um,
so that a sample's input register stands below its tile. The decisions and
``dec_valid`` bit of group g leave on the north edge above column g, on
its western 12 um and its eastern 16 um. Between them, 12 to 28 um into the
column, stand the 32 scan ports of the column's four tiles, over the tiles'
own scan pins. The reset, configuration and ``scan_en`` pins and the scan
ports of chains 64 to 66 lie on the north edge over the channel between
columns 1 and 2. The pass-through uses the middle
280 um of the west and east edges, with ``fab_clk`` and ``fab_rst_n``
between the two halves of ``pt_in_data``.

Power
-----

The block's supply pins are its M9 straps, which run the full height of the
die (y from 1.071 to 543.519 um). Each bump column has a bundle of six
straps 1.8 um wide and 4 um apart, centred under the bumps. The grid steps
down through M8 to M5 and to the tiles' own M5 supply pins.

.. list-table:: Bumps
   :header-rows: 1

   * - Net
     - Bumps
     - Columns (x, um)
     - Rows (y, um)
     - M9 straps
   * - VDD
     - 55, 5 x 11
     - 13.184 + 50i, i = 0 to 4
     - 22.295 + 50j, j = 0 to 10
     - 30
   * - VSS
     - 40, 4 x 10
     - 38.184 + 50i, i = 0 to 3
     - 47.295 + 50j, j = 0 to 9
     - 24

The pads are 16 um. The sign-off configuration feeds each bump at 12 points
on M9: on the four inner straps of its bundle (x offsets of -6, -2, 2 and
6 um), each at the bump's y and 6 um above and below it. That gives 660
feed points on VDD and 480 on VSS. The two outer straps of a bundle are fed
through M8.

.. list-table:: Static drop (``top_signoff_2``)
   :header-rows: 1

   * - Net
     - Drop
     - Worst place
     - Limit at the top
   * - VDD
     - 1.39% (9.8 mV)
     - ``u_tile_g1_w2``, at its pins' mid-height
     - 2.0%
   * - VSS
     - 1.54% (10.7 mV)
     - ``u_tile_g0_w3``, at its pins' mid-height
     - 2.0%

The drop figures assume the following:

* Every feed point is an ideal source at the supply. The package, the bumps
  and the chip's grid above M9 are not in the figures, and their drop must
  be budgeted at chip level.
* The power is that of the sign-off workload in functional mode at the
  typical corner, 255.2 mW in all (``top_signoff_2``). Each tile counts at
  its own sign-off run's power (14.22 mW in ``tile_signoff_3``).
* A tile is modelled by its supply pins only, with its whole current on
  its M5 pins at their mid-height. The tile's own drop (0.55% in
  ``tile_signoff_3``) is not included. The static budget of 3% a rail is
  shared as 1.0% inside the tile and 2.0% at the top.
* The drop is static. Dynamic drop and electromigration were not judged.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, shift
     - Entry
     - Uncertainty, setup and hold
     - Drives
   * - ``rx_clk``
     - 889 ps
     - 10 ns
     - south edge, M5, x = 113.196 um
     - 27 ps, 8 ps
     - everything but the pass-through
   * - ``fab_clk``
     - 1.0 ns
     - 10 ns
     - west edge, M4, y = 271.836 um
     - 30 ps, 8 ps
     - the pass-through's two stages and its reset flop

The two clocks are asynchronous and no path crosses between them, so the
block needs no clock groups. Each clock pin is timed with a ``BUFx8``
driver and no source latency, so the delays below count from the edge at
the pin.

The figures come from ``make clock-report``, which reads the routed top of
run ``r2`` with its open extraction (``final_open.spef``, equal to
sign-off's) and the tile's views, one corner a session, with propagated
clocks and the tree counted as built. Latency is taken midway between the
early and late arrival, as the port budgets take it. The registers are the
top's own rising-edge registers, without the tiles and the clock gates.
Port registers are those that capture an input or drive an output.

.. list-table:: Insertion delay and skew (ps), ``make clock-report`` on run ``r2``
   :header-rows: 1

   * - Figure
     - ``rx_clk`` SS
     - ``rx_clk`` FF
     - ``fab_clk`` SS
     - ``fab_clk`` FF
   * - Registers
     - 1,454
     - 1,454
     - 577
     - 577
   * - Latency at the registers, min / mean / max
     - 418.5 / 434.3 / 467.2
     - 264.6 / 272.6 / 307.4
     - 202.7 / 209.0 / 213.8
     - 120.1 / 129.9 / 136.5
   * - Skew over all registers
     - 48.7
     - 42.8
     - 11.2
     - 16.4
   * - Port registers
     - 614
     - 614
     - 577
     - 577
   * - Skew over the port registers
     - 47.9
     - 42.6
     - 11.2
     - 16.4
   * - Worst port register from the mean
     - 32.8
     - 34.7
     - 6.3
     - 9.9
   * - Latency at the 16 tile clock pins
     - 296.3 to 306.0
     - 193.8 to 201.6
     -
     -
   * - Reference pin of the port budgets
     - 434.3
     - 272.6
     - 209.0
     - 129.9

The worst port register is ``u_decision_band.dec_data[11]`` for
``rx_clk`` at both corners. Sign-off holds every port register within 5% of
the period from the mean (44.5 ps for ``rx_clk``, 50 ps for ``fab_clk``),
and ``top_signoff_2`` read the worst at 34.7 ps. Sign-off's mean clock
arrivals in that run equal the means above to within 0.01 ps, because both
read the same parasitics. At TT sign-off puts the means
at 330.7 ps for ``rx_clk`` and 158.0 ps for ``fab_clk``.

The reference pin is the register that the constraints choose as nearest
the mean. The choice is made at every reading of the constraints, over the
corners of that session, so it can differ from session to session. In the
clock report it lies within 0.01 ps of the mean. The flat timing check
chose the same four pins on these layouts.

.. list-table:: Reference pins chosen in the clock report, run ``r2``
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``rx_clk``
     - ``u_group_g2.sub_sum[2][1][11]$_DFF_P_/CLK``
     - ``u_group_g0.sub_sum[2][2][0]$_DFF_P_/CLK``
   * - ``fab_clk``
     - ``u_passthrough.data_out[261]$_SDFF_PP0_/CLK``
     - ``u_passthrough.west_stage[79]$_DFF_P_/CLK``

The tiles' clock pins lead the mean of the top's registers by 128.3 to
138.1 ps at SS and 70.9 to 78.8 ps at FF. Behind each pin the tile's own
tree adds the insertion delay that the tile's Liberty carries.

Port budgets count from the mean register arrival, not from the clock pin
(see Port budgets). The chip's registers at each interface should therefore
be clocked at the block's mean register arrival, as given above for each
corner. The block's Liberty carries its insertion delay as clock-tree arcs
of ``rx_clk`` and ``fab_clk``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Kind
     - Minimum length
     - Registered in the block
   * - ``rx_rst_n``
     - ``rx_clk``
     - synchronous, active low
     - 16 ``rx_clk`` cycles
     - two retiming flops at the top, then one flop in each tile
   * - ``fab_rst_n``
     - ``fab_clk``
     - synchronous, active low
     - 4 ``fab_clk`` cycles
     - one flop at the top

The 16 cycles of ``rx_rst_n`` cover the retiming, the tiles' restart
counters and the longest valid pipeline. Both resets are timed as data
inputs of their clock (see Port budgets), on both edges, so each must come
from a register or synchronizer of its own clock domain. The clock must run
throughout the reset, because the resets act only at clock edges.

Either reset can be applied alone, and neither disturbs the other domain.
While ``rx_rst_n`` is low, from the third edge after it is first sampled
low until two cycles after it rises, ``cfg_in_ready``, ``cfg_out_valid``
and ``dec_valid`` are low. After ``rx_rst_n`` rises, ``cfg_in_ready`` rises
within three cycles, and a header offered in the first cycle after reset is
accepted. After ``fab_rst_n`` rises, the word presented in the first cycle
with ``fab_rst_n`` high leaves ``pt_out_data`` exactly two cycles later,
and zeros leave before it.

Port budgets
------------

.. list-table:: Functional mode (``constraints/xtc_top_func.sdc``)
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay max / min (ps)
     - Output delay max / min (ps)
   * - ADC samples
     - ``adc_sample``
     - ``rx_clk``
     - 320 / 0
     -
   * - Transmit symbols
     - ``tx_symbol``
     - ``rx_clk``
     - 400 / 0
     -
   * - Decisions
     - ``dec_data``, ``dec_valid``
     - ``rx_clk``
     -
     - 400 / 0
   * - Configuration
     - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready`` in,
       ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_valid`` out
     - ``rx_clk``
     - 400 / 0
     - 400 / 0
   * - Receive reset
     - ``rx_rst_n``
     - ``rx_clk``
     - 400 / 0
     -
   * - Pass-through and its reset
     - ``pt_in_data``, ``fab_rst_n`` in, ``pt_out_data`` out
     - ``fab_clk``
     - 500 / 0
     - 500 / 0
   * - Scan, chains 0 to 65
     - ``scan_en``, ``scan_in[65:0]`` in, ``scan_out[65:0]`` out
     - ``rx_clk``
     - 400 / 0
     - 400 / 0
   * - Scan, chain 66
     - ``scan_in[66]`` in, ``scan_out[66]`` out
     - ``fab_clk``
     - 400 / 0
     - 400 / 0

In shift mode (``constraints/xtc_top_shift.sdc``) every port has 2,000 ps
of input or output delay at most and 0 at least, both clocks run at 10 ns,
and ``scan_en`` is held high. Functional mode holds ``scan_en`` low.

Every budget counts from the clock's reference pin, the register nearest
the mean register arrival (see Clocks). An input must arrive at its pin no
later than the reference edge plus its maximum delay, and must not change
before the reference edge. An output does not change before the
reference edge, and is valid at its pin by the next reference edge less its
maximum delay. For ``adc_sample`` at SS this means data at the pins by
754.3 ps after the ``rx_clk`` edge enters the block (434.3 + 320 ps, clock
report). Both corners are timed with 5% on-chip variation on cells and
wires, early and late, and with the uncertainties under Clocks.

.. list-table:: Drivers and loads assumed at the pins
   :header-rows: 1

   * - Ports
     - Driver
     - Load
   * - ``rx_clk``, ``fab_clk``
     - ``BUFx8_ASAP7_75t_L``
     - 8 fF
   * - every other input
     - ``BUFx4_ASAP7_75t_L``
     - 8 fF
   * - every output
     -
     - 8 fF

Scan
----

Every flop of the block is a scan flop, and the block has 67 chains, none
over 1,000 flops. Each tile has four chains, three of 875 flops and chain 3
of 876, and each of the
64 tile chains runs whole between its own pair of top ports, so one set of
tile patterns loads all 16 tiles at once. Each chain was shifted end to end
in a gate-level simulation of the routed layouts by ``make check-scan-top``
and ``make check-scan-tile``, two of the own checks of ``make signoff``,
which write the chain tables to ``build/checks/scan_top/chains.tsv`` and
``build/checks/scan_tile/chains.tsv``::

  SCAN PASS: 67 chains, 58065 flops, longest 876 (8.76 us load at 100 MHz), every pattern arrived after exactly its chain length

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Contents, from ``scan_in`` to ``scan_out``
     - Inverts end to end
     - Shift at 100 MHz
   * - 16g + 4w + k (0 to 63)
     - ``scan_in[16g+4w+k]``, ``scan_out[16g+4w+k]``
     - ``rx_clk``
     - 875 each, 876 for k = 3
     - chain k of ``u_tile_g<g>_w<w>``, with 4 - g repeaters on each side
     - yes, no for k = 3
     - 8.75 us, 8.76 us for k = 3
   * - 64, 65
     - ``scan_in[64]``, ``scan_out[64]``, and 65
     - ``rx_clk``
     - 734 each, 7 spare flops each
     - the top's own ``rx_clk`` flops, the western half in 64 and the
       eastern half in 65, each down and back up its half
     - no
     - 7.34 us
   * - 66
     - ``scan_in[66]``, ``scan_out[66]``
     - ``fab_clk``
     - 581, 4 spare flops
     - down the west pass-through band, then up the east band
     - yes
     - 5.81 us

Within a tile, chain k takes the k-th quarter of the tile's flops counted
from the west, 16 spare flops among them, and runs down the west half of its
strip and back up the east half, so both ends stand at the north edge beside
the tile's scan pins. The top's ports of a column's 32 tile chains stand on
the north edge over that column's scan pins, and each scan net runs north
over its column on M7 with a repeater in every channel and in the north
band.

The scan flops (``SDFH``) have only an inverted output, so the pattern
inverts at every flop and at every inverter pair that repair left on a
chain. The inversion column gives the net result for the chain as routed.
All 67 chains shift together, so a full load or unload takes 876 cycles,
8.76 us at 100 MHz, against 141.27 us in release 1.1. ``scan_en`` is also
the test enable of every clock gate, so shift opens all of them. A capture
cycle has ``scan_en`` low and is timed by functional mode.

Spare cells
-----------

The block holds spare cells so that a later fix can be made in metal only.
A spare group has 19 LVT cells: two each of ``INVx1``, ``BUFx2``,
``NAND2x1`` and ``NOR2x1``, one each of ``AND2x2``, ``OR2x2``, ``XOR2x1``,
``XNOR2x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1`` and ``OA22x2``, two
``SDFHx1`` flops and one ``TIELOx1``. The tie cell's net
(``spare_g<N>_low``) ties every gate input and both flops' D. Gate outputs
are open. Spares carry no function until a fix uses them, and they are the
block's only cells that do not. The function's cell counts and the tile's
58% utilization leave them out.

Each tile has 8 groups (152 cells, 19.6 um2, 0.6% of the function's cell
area). One stands beside the register block and the restart logic, and
seven were placed so that every register lies within 20 um of a group
(18.3 um at placement). The top has 9 groups (171 cells, 22.0 um2): one in
each group's logic in its channel (group 3's in the north band), one by the
decision registers and one by the configuration decoder in the north band,
one in the south band by the input registers, and one in each pass-through
band. The block therefore holds 16 x 152 + 171 = 2,603 spare cells.

Every spare is fixed at the site that placement found for it. The gates and
tie cells are also kept from repair. The spare flops are ordinary sinks of
the clock tree on the free-running branch of the clock around them
(``fab_clk`` in the pass-through bands, ``rx_clk`` elsewhere), take
``scan_en`` and are stitched into the nearest chain, so the block stays full
scan. The spare check (``make tile-check-spares``, ``make
top-check-spares``) lists every spare with its master, site and connections
in ``build/xtc_tile/final_spares.tsv`` and ``build/xtc_top/final_spares.tsv``,
and the tables below are made from those lists by ``make doc-tables``.

.. include:: spares_tables.rst

A fix that uses the spares changes only metal and via layers:

* A gate is used by cutting its inputs from the tie net and wiring them to
  the fix's nets, and by wiring its output to its load.
* A spare flop is used by moving D from the tie net to the fix's logic and
  taking QN to its load. The flop stays on its clock branch and in its
  chain, so the clock tree and the scan patterns of the other flops are
  unchanged, though the chain then captures the new register's state.
* The sign-off configuration of such a release keeps ``base_layers`` in
  its ``[frozen]`` table, which fails on any cell added, moved or resized.

Two project checks hold such a release to its base. The mask check
(``make check-masks-tile``, ``make check-masks-top``) merges each GDS layer
of both releases and XORs them. It lists the layers that changed, which are
the masks the new part needs, with the pieces and area of each difference,
in ``build/release_2_1/checks/masks_tile.rpt`` and ``masks_top.rpt``. The
layers are judged as follows:

.. list-table::
   :header-rows: 1

   * - Layers (GDS numbers)
     - May change
   * - M2 to M9 (20 to 90), V1 to V8 (21, 25 to 85)
     - yes, but M8 and M9 at the top, which its ``MASK_TOP_HELD`` holds
   * - M1 (19/0)
     - only by via enclosures: every piece of difference must touch the
       M1 of a 2.0 cell and lie within the M1 overhang of VIA12 (0.002 um,
       taken from the technology LEF) around a V1 cut, of the fix where M1
       is added and of 2.0 where it is taken away
   * - every other drawn layer (wells, fins, gate, gate cut, active,
       implants, threshold layers, LIG, LISD, V0, V9, cell boundaries, die
       area), and any layer the table does not name
     - no
   * - pin shapes (datatype 251)
     - no, because the pins are frozen
   * - texts on any layer
     - no: the count of each layer under the top, and each cell's own
       labels, must match

A layer that only one file holds, a top cell or database unit that
differs, or a file that can't be read fails the check. In ASAP7 a cell's
pins are M1 shapes, so a new connection to a spare pin can stand its via's
M1 past the pin's end and the M1 mask changes even though no M1 wire is
drawn. The report counts those pieces.

The spare check takes the release's list of used spares (``--used``, set
by ``SPARE_TILE_USED`` and ``SPARE_TOP_USED``). The list is a TSV whose
header is ``instance`` and ``use``. A listed spare must still stand on its
site, fixed and with its master, but it must have an input off the tie net
and a load on its output (a flop a load besides its chain). A listed spare
that is still tied with an open output means the list is stale, and fails.
Inputs of a used spare that the fix does not need stay on the tie net. Every
unlisted spare is held as in 2.0, and its TIELO may tie spares alone. A
listed name that is no spare fails.

Release 2.1 used 7 spares of the tile's register group and 6 of the top's
two north band groups (*Release 2.1 ECO*). Every other spare stays as 2.0
left it, and the spare check of 2.1 reads the used ones from
``flow/xtc_tile/spares_2_1.tsv`` and ``flow/xtc_top/spares_2_1.tsv``. The
tables below are made by ``make doc-tables`` from the check's listings of
the 2.1 layouts.

.. include:: spares_use_tables.rst

A 2.1 part takes 2.0's masks but for the layers that the fix changed. The
mask check (run ``r5``) found the base layers, M1, and every layer above M6
(top) or M5 (tile) unchanged:

.. list-table::
   :header-rows: 1

   * - Level
     - New masks for 2.1
   * - ``xtc_tile``
     - M2, M3, M4, M5, V1, V2, V3, V4
   * - ``xtc_top`` with its tiles, which is the part
     - M2, M3, M4, M5, M6, V1, V2, V3, V4, V5

Views and timing
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Timed with
     - Result
   * - ``xtc_tile`` alone
     - its own cells and wires, SS, TT and FF
     - SIGNOFF PASS, setup +24.4 ps at SS, hold +7.6 ps at FF
       (``tile_signoff_3``)
   * - ``xtc_top``
     - the tile's LEF and Liberty at SS, TT and FF, made from the routed
       tile and its open extraction (``make tile-abstract``)
     - every check passed but ``record``, setup +21.7 ps at SS, hold
       +10.5 ps at FF (``top_signoff_2``)
   * - Both levels flat
     - the tiles' own cells and wires inside the top, functional and
       shift mode at SS and FF (``make flat-timing``)
     - setup +24.2 ps at SS, hold +7.6 ps at FF, on the layouts of
       run ``r2``
   * - The chip
     - ``xtc_top.lef`` and ``xtc_top_ss.lib``, ``xtc_top_tt.lib``,
       ``xtc_top_ff.lib`` (``make top-views``), made from the routed top,
       its open extraction and the functional SDC without its driving cells
     -

The top is signed off with the tile's Liberty in place of the tile. Flat
timing across the hierarchy is the project's own check, not part of
sign-off. It reads the same routed layouts and extracts both levels again,
so it sees the paths inside the tiles and the tiles' real clock trees.

The top's worst setup path at SS runs from a tile's output into the group
sum (``u_tile_g3_w3/eq_data[11]`` to ``u_group_g3.sub_sum[1][0][10]``), and
its worst hold at FF ends at a scan input of the configuration decoder.
The top's layout flow ends with an ECO stage that repairs hold to 10 ps on
the open extraction, against 5 ps in the earlier stages. Before that stage
the worst hold at FF was 3.0 ps, on the first stage of the pass-through
(``pt_in_data`` to ``u_passthrough.west_stage``). Its inputs have a
minimum input delay of 0, and the port buffer and the hold check meet at
the die edge (*ECO 1*, Top).

Correlation of the tile's views with flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make timing-correlation`` times the top twice on the same layouts, once
with the tile's Liberty as sign-off does and once flat, and compares the
worst slack of each class of path. It fails on a class that can't be
measured and on a view more than 5 ps optimistic. It ran among the own
checks of ``make signoff`` on the layouts of run ``r2`` and passed::

  CORRELATION PASS: every class within 5 ps or pessimistic with the tile's Liberty

.. list-table:: Worst slack by class in functional mode, run ``r2`` (ps, Liberty / flat)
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

A class is named by where its paths start and end: a top register or port,
or a register inside a tile. ``exchange`` runs from one tile to another,
and for ``inside_tiles`` the first figure is the tile alone with its own
constraints. Every class agrees within 2.5 ps but ``exchange`` setup at SS,
where the views are 4.7 ps pessimistic. The views are optimistic by at most
1.4 ps (``exchange`` hold at SS). The record of this comparison is *Timing
views 1*, on the layouts of run r2. Shift mode and the TT corner were not
compared with flat timing.

Top views against the top's own timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-view-correlation`` times the top's ports in func mode once
through the top's own cells and wires and once through ``xtc_top_ss.lib``
and ``xtc_top_ff.lib`` in a one-cell wrapper, with the same SDC, and
compares them port by port. On the release 1.0 layout 35 of its 36 rows
agree within 5 ps and one is pessimistic: the view reads the setup
requirement of ``cfg_in_valid`` at SS 15.5 ps larger than the top does
(*Top views 1*). No port has a path straight to an output. The views'
clock-to-output arcs carry no derate, so they match the top only where the
chip applies the SDC's 5% cell derate to the block's instance as well.
Without it ``cfg_in_ready`` reads 554.6 ps against the top's 582.1 ps.

Shift mode
~~~~~~~~~~

From release 1.1 the package also holds views in shift mode at SS and FF
(``xtc_top_shift_ss.lib``, ``xtc_top_shift_ff.lib``), written from the
routed top with the shift SDC, one corner a session. Their scan arcs equal
the func views' to 0.01 ps, because the kit's scan flops check ``D`` and
``SI`` whatever ``SE`` holds. ``scan_en`` has no arc in either mode, since
both SDCs hold it by case analysis, so the switch between shift and
capture at the chip needs an SDC that leaves it free (``flow/handoff``).

Clock pins
~~~~~~~~~~

The package's abstract gives ``rx_clk`` and ``fab_clk`` ``USE CLOCK``, and
the hand-off port check fails on a design clock that is not a clock pin.
The layout flow's own abstracts, which the top's layout reads, still mark
them as signal pins, so that the 1.0 layouts rebuild exactly.

Bring-up
--------

After ``rx_rst_n``:

#. Write each tile's ``SKEW`` and ``PHASE`` from the link training result,
   then ``MU``, and ``ADAPT`` with the wanted tap classes and ``LEAK``.
#. Write each group's ``TARGET``.
#. Set ``GROUP_CTRL.enable`` of each group. Decisions are valid after edge
   ``t + 17`` for a ``GROUP_CTRL`` data word accepted at edge ``t``.

From release 1.1 a write of the present value to ``SKEW`` or ``PHASE``
restarts nothing, so the management engine can refresh every register from
its shadow copy in traffic. Only a write that changes the value restarts
the tile, and its group's decisions then pause for the refill
(*Maratea-XTC interface*, "Request timing").

From release 2.1 software can see each tile's state. It must read
``REVISION`` (target 16, address 8) first: a 3.0 part returns ``0x30``, a
2.1 part ``0x21``, and a 2.0 part returns zero there and also at
``STATUS``, so a zero ``STATUS`` from a 2.0 part says nothing about its
tiles. On 2.1 and 3.0, ``STATUS`` (tile
address 4) reads 3 while a tile runs, 2 while it refills after a restart
or after its group is enabled, and 0 while its group is disabled. After a
change of ``SKEW`` or ``PHASE``, software can poll ``STATUS`` for 3 in place
of waiting out the refill (*Maratea-XTC interface*, "Status and revision").

Coefficients can be read at any time. A read of an adapting integrator
returns its value at a defined edge. The register map and the request
timing are in *Maratea-XTC interface*.

Known limits
------------

None of these fails a check. No setup or hold margin at sign-off is under 5 ps.

.. list-table::
   :header-rows: 1

   * - Limit
     - Figure
     - Source
   * - Far-end coupling is cancelled only at lags 0 and 1 after alignment
       (two cross taps). Coupling that enters near the receiver lands at
       ``SKEW_j - SKEW_i`` and is left uncancelled outside that window.
     - mean error 9.55 (in units of ``s_k``) with far-end coupling at lags
       0 and 1, and 11.69 and 11.87 with coupling of 0.25 at lags 4 and
       -9, against 8.71 without coupling
     - *Maratea-XTC specification*, MIMO FIR row, and *Maratea-XTC
       reference model*, Results (``python3 -m pytest -s tests/model``)
   * - ``fab_clk``'s clock slew at the top is close to the sign-off bar,
       at a leaf buffer 45 um from its sinks in the east pass-through band.
       No metal change won margin, so 2.1 leaves that leaf as 2.0 has it.
     - 59.4 ps at TT against 60 ps
     - ``top_2_1_release_1``, ``runs/fab_clk_leaf_2_1.rst``
   * - In 2.1, ``cfg_in_ready``'s clock-to-output is slower than 2.0's,
       because the register's inverter now drives the decoder's handshake
       gate as well. The 2.1 views carry it.
     - +16.4 ps at SS (655.5 ps from the clock pin's 458 ps on the open
       extraction), slack 237.7 ps against the SDC's output delay
     - *Release 2.1 ECO*, Netlist change
   * - Two control mutants of the top, 101 and 107, and mutant 5 of the
       tile show at no port. On 2.1 the status run catches 107.
     - top 30 of 30 caught (5 proved equivalent) and 18 of 20 in control
       logic, tile 29 of 30 and 20 of 20
     - ``top_signoff_2``, ``tile_signoff_3``, and *Maratea-XTC
       verification*, Mutants that no port shows
   * - DRC ran on a sample of windows, as the sign-off command draws them
       for a die of this size
     - 253 of 1,265 windows at the top, 36 of 65 in the tile
     - ``top_signoff_2``, ``tile_signoff_3``
   * - The smallest margin of the block is hold inside the tiles, on the
       scan input of ``u_fir.y_s5[1][2][1]``
     - +7.6 ps at FF
     - ``tile_signoff_3``, and ``make flat-timing`` on the layouts of run
       ``r2``
   * - The tile's views read ``exchange`` setup pessimistic against flat
       timing
     - 4.7 ps at SS
     - ``make timing-correlation`` on the layouts of run ``r2``
