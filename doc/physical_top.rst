Maratea-XTC physical plan, top level
====================================

``xtc_top`` places the 16 hardened tiles in four rows of four, one row a
wire group with group 0 to the south and wire 0 to the west, and fills the
channels between them and the bands along its edges with its own 14,000
cells: the input registers, the group logic, the decision registers, the
configuration decoder and the pass-through. Data enters at the south edge,
climbs to the tile rows, and leaves as decisions at the north edge. The
pass-through crosses from west to east in the middle of the die. The tile
itself is described in *Maratea-XTC physical plan*.

Figures below name the run that produced them. Run records are in
``runs/``.

Outline
-------

The outline follows from the tile's abstract (44.000 x 123.660 um) and the
10 um channels and bands. Tile corners are put on a grid of 0.432 um across
(the site and the M3 and M5 track pitches) and 0.048 um up (the M4 and M5
track pitches), so that every tile pin lies on a track of the top. The tile
pitch is the largest step on that grid that leaves a channel of 10 um at
most.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Tile pitch across, channel between columns
     - 54.000 um, 10.000 um
   * - Tile pitch up, channel between rows
     - 133.632 um, 9.972 um
   * - West band, from the edge to the first column
     - 10.368 um
   * - South band, from the edge to the first row
     - 10.032 um
   * - East and north bands
     - 10 um and the rest of the row grid
   * - Die
     - 226.368 x 544.590 um
   * - Core
     - 0.54 um inside the die across and 1.08 um up, 2,009 rows
   * - Rows left beside the tiles
     - 34,150 um2
   * - Top cells at the floorplan, after the scan swap
     - 1,764.5 um2, 13,654 cells (5% of the rows)

Rows stop one site and at least 0.33 um short of every tile, so that
neither a cell nor a supply rail touches a tile's edge, and so that the
last rail beside a tile reaches the channels' M5 straps (see Power grid). Taps stand every 25 um along each
row and at both ends of every row piece.

Bands and channels
------------------

Each band is a region that holds its registers, found by name, and the
logic that feeds only them. Other cells are kept out. Buffers that later
steps add join the band in which they are placed. The three columns between
the tiles and the ends of the west and east edges belong to no band. They
take repeaters and the little logic that feeds several bands.

.. list-table:: Bands (``top_place_4`` floorplan)
   :header-rows: 1

   * - Band
     - Place (um)
     - Holds
     - Cells
     - Fill
   * - South
     - along the south edge, y up to 10.032
     - input registers of the ADC samples and transmit symbols (stage 1)
     - 186.6 um2
     - 9.3%
   * - Group 0, 1, 2
     - the channel north of row g, between the west and east bands
     - group g's logic (stages 9 and 9b), its ``TARGET`` register and
       that register's clock gate
     - 301 to 306 um2
     - 14.7 to 14.9%
   * - North
     - along the north edge, y from 534.588
     - group 3's logic and ``TARGET``, decision registers, configuration
       decoder, register bus, reset retiming
     - 389.7 um2
     - 19.4%
   * - West
     - x up to 10.368, the middle 280 um of the edge
     - pass-through stage 1
     - 105.0 um2
     - 3.8%
   * - East
     - x from 216.368, the middle 280 um of the edge
     - pass-through stage 2 and the registered ``fab_rst_n``
     - 122.3 um2
     - 4.6%

A group's ``TARGET`` register belongs to the configuration decoder in the
RTL, but it starts the stage 9b error path, so it is placed with its group.
Left in the north band it put 130 to 400 um of wire in front of the error
adders, and a stage 9b path missed by 622 ps before repair. With the
registers moved the worst miss before repair was 164 ps (``top_place_1``).

The group logic needs the four tiles' outputs of its row, which leave from
the tiles' north edges over 206 um. We place the bands at a target density
of 0.35 with routability-driven spreading. At 0.6 the logic of group 1
packed into the middle of its channel and its own nets overflowed global
routing there (``top_grt_1``).

Pins
----

The south edge is cut into the four tile columns. Each column takes the
ADC samples and transmit symbols of its wire in all four groups, so that a
sample's input register stands below its tile. Decisions of group g leave
above column g.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place on the edge
   * - ``adc_sample``, ``tx_symbol`` of wire i in every group
     - south
     - M5
     - over tile column i
   * - ``rx_clk``
     - south
     - M5
     - middle of the edge, in the channel between columns 1 and 2
   * - ``dec_data``, ``dec_valid`` of group g
     - north
     - M5
     - over tile column g
   * - ``rx_rst_n``, ``cfg_*``, ``scan_*``
     - north
     - M5
     - from the middle of column 1 to the middle of column 2
   * - ``pt_in_data``, with ``fab_clk`` and ``fab_rst_n`` between its
       halves
     - west
     - M4
     - middle 280 um (132.3 to 412.3 um), ``fab_clk`` at 271.8 um
   * - ``pt_out_data``
     - east
     - M4
     - middle 280 um

Layers
------

Signals route on M2 to M7 and clocks on M4 to M7. Over a tile only M6 and
M7 are open, because the tile's abstract closes M1 to M5 over its whole
outline. The exchange therefore runs along each row on M6 and the ADC buses
climb to rows 1 to 3 on M7, with their repeaters in the channels and bands.

Placement estimates price signal wires as M6 and M7, the layers of the
long wires. The platform's average signal layer has 2.6 times their
resistance and put a repeater every 30 to 40 um on them (``top_place_1``).
Local wires of the group logic, which route on M2 to M4, are priced again
at global routing, and setup is repaired there on the routes.

Power grid
----------

The bumps feed M9 straps, which are the block's supply pins. The grid steps
down to the tiles' M5 straps and to the rails of the rows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Joins
   * - M9, upright
     - 1.8, six straps 4 um apart under each bump column
     - 50 a net, VDD bundles centred at x = 13.184 + 50k, VSS 25 um east
     - bumps above, M8
   * - M8, across
     - 1.8
     - 10 a pair, VDD at y = 22.295 + 10k, VSS 5 um above
     - M9, M7
   * - M7, upright
     - 0.544
     - 5.4 a pair
     - M8, M6
   * - M6, across
     - 0.288
     - 5.568 a pair, 1/24 of the tile pitch
     - M7, the tiles' M5 supply pins, the M5 straps of the rows
   * - M5, upright, outside the tiles
     - 0.12
     - 5.4 a pair
     - M6, the rails
   * - M1 and M2 rails
     - 0.018
     - every row
     -

The die draws about 258 mW at 0.7 V, 369 mA a rail, which is 16 tiles at
14.4 mW each and 28 mW of the top's own cells. The static drop budget of
the top is 2.0% of the supply (14 mV), after the tile's 1.0%.

Bump map
~~~~~~~~

VDD and VSS bumps each stand on a 50 um grid, VSS offset from VDD by 25 um
in both directions. The map is centred on the die (226.368 x 544.590 um).

.. list-table::
   :header-rows: 1

   * - Net
     - Columns (x, um)
     - Rows (y, um)
     - Bumps
   * - VDD
     - 13.184 + 50i, i = 0 to 4
     - 22.295 + 50j, j = 0 to 10
     - 55
   * - VSS
     - 38.184 + 50i, i = 0 to 3
     - 47.295 + 50j, j = 0 to 9
     - 40

The outermost pads (16 um) end 5.2 um inside the west and east edges and
14.3 um inside the south and north edges. The earlier map put its east
column at x = 225 um, where half of each pad lay beyond the die.

The sign-off configuration feeds each bump at 12 points: on the four
inner M9 straps of its bundle (x offsets of -6, -2, 2 and 6 um), each at
the bump's y and 6 um above and below it. Every point lies on a strap and
inside the pad. The two outer straps of a bundle (offsets of 10 um) lie
outside the pad and are fed through M8.

Sizing
~~~~~~

M8 and M9 carry no signals, but the kit allows at most 2 um of width on
either, so M9 is built as a bundle. Six 1.8 um straps make 10.8 um of
metal a column, 0.037 ohm/um at the 0.4 ohm a square used in sign-off,
against 0.25 ohm/um for the single 1.6 um strap. The grid generator drops
M9 straps that stand less than about 2 um apart, which sets the bundle
pitch of 4 um.

An M8 pair every 10 um puts a strap of each net under every bump row, so
a bump's current enters M8 where it lands. With the former 20 um M8 pitch
the feed points lay between M8 straps, and up to 20 um of a 1.6 um M9
strap lay between a bump and the M8 it fed. That cost 17.5 mV.

Sign-off places each tile's whole current on its M5 supply pins at their
mid-height (the centre of the pins' bounding box), 2 mA a pin. The M6
pitch is therefore 1/24 of the tile pitch (133.632 um), and on every tile
row a VSS and a VDD strap straddle that line, 0.192 um below and above
it. With the 5.4 um pitch the line fell up to 2.7 um from the nearest M6
strap, and the pins (0.12 um, 3.9 ohm/um) cost 7 to 11 mV there. M7
straps every 5.4 um a pair then take the current of that line to M8.

The channels' M5 straps end 0.27 um short of the tiles. Ended 0.16 um
below row 2, a VSS strap ran beside the tile's ``tx_symbol[27]`` pin above
it, and the router left four spacing faults there. Rows stop at least
0.33 um short of a tile, so that the last rail below or above a tile lies
inside those straps and gets its vias. With rows 0.276 to 0.294 um from a
tile, the rail lay at the strap's end, had no via, and was fed along 22 um
of M1 and M2 from the column channels (23 mV).

The via arrays between M6 and M7 and between M8 and M9 are given cut
pitches of 0.078 um and 0.114 um, because the default arrays break the
kit's via spacing rules.

.. list-table:: Static drop at sign-off (``top_ir_1``)
   :header-rows: 1

   * - Net
     - Drop
     - Worst place
   * - VDD
     - 1.41% (9.9 mV)
     - ``u_tile_g1_w2``, at its pins' mid-height
   * - VSS
     - 1.56% (10.9 mV)
     - ``u_tile_g0_w3``, at its pins' mid-height

On that layout sign-off gave setup +43.5 ps at SS and hold +3.3 ps at FF,
and the router left no violation. The release layout (run ``r2``, commit
``d6e8e7c``) reads setup +21.7 ps and hold +10.5 ps in ``top_release_1``,
with the tiles' views now timed on sign-off's extraction and the ECO
stage's hold repair (*Timing views 1*, *ECO 1*), and drops 1.39% on VDD and
1.54% on VSS.

Clocks
------

Each clock has a planned upper tree of ``BUFx12f`` buffers, placed where
the channels cross or in the bands on those lines, and the tree builder's
trees below it (``top_cts_1``). The builder is run once from the ports. It
looks through the planned buffers, builds below each tap and balances the
taps of one clock against each other, the branches behind the clock gates
included. Its skew bound is 40 ps, because below that it spends skew on
purpose and the registers spread over 100 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - ``rx_clk``
     - ``fab_clk``
   * - Port
     - middle of the south edge
     - middle of the west edge
   * - Trunk
     - up the channel between columns 1 and 2, with repeaters in the south
       band and at the crossing above row 0, to the centre of the die
     - along the channel between rows 1 and 2 to the centre
   * - Registers
     - one buffer behind the centre (two from 3.0-1250), then along the
       channel between rows 1 and 2 to the column channels west and east,
       and up and down those to a tap at each crossing above rows 0 and 2
     - from the centre the same length west and east to a tap in each
       pass-through band
   * - Below the taps
     - the tree builder, 185 buffers for 1,454 registers and 14 clock gates
     - the tree builder, 52 buffers for 577 registers
   * - Tiles
     - an H-tree of its own from the centre
     -

A quadrant tap of ``rx_clk`` takes the registers of its quadrant. Rows 0
and 1, the south band and the channels above both rows form the south
quadrants. Without the taps the builder ran a 260 um wire from the centre
back to the south band, and on the global routes that half of the die was
clocked 55 ps late.

The tiles' H-tree is centred on their clock pins, which sit on the tiles'
north edges, so its centre is 63 um north of the die's. From the die's
centre it runs up the column channel and along row 2 to the column
channels west and east, up and down each to a tap midway between two pin
rows, from each tap to a buffer just above each pin row, and from there to
two pins. Every pin sees the same four buffers and, but for 8 um at the
centre, the same wire. The 16 pins are reached within 7 ps of each other,
at a slew of 37 ps.

The tiles' registers should see the clock when the top's registers do, so
the tile pins must lead the top's registers by the tile's insertion delay.
The tile's Liberty gives 155 to 185 ps at SS and 95 to 115 ps at FF at the
pins' slew. On the extracted routes the pins lead the mean of the top's
registers by 163 to 169 ps at SS and 90 to 94 ps at FF.

From release 3.0 the tree is built with the bands lifted, and the bands
are put back with their members once it stands, new buffers joining the
band that holds them. With the bands in place the builder keeps each new
buffer in a band of the registers below it, so a buffer whose best site
lies between two bands is pushed into one of them and its branch runs
across the tiles and back. A 3.0 trial of the spare fix alone put the target
registers of group 0 and the north band's port registers over 30 ps late.
A leaf that still stands more than 8 um from the registers it drives is
moved to their centre, joining the band that holds it, and
``make top-check-leaves`` fails any leaf more than 10 um from the centre of
its sinks. No cluster of sinks spans more than 40 um, since one leaf of
the decoder's ``target3`` registers, spread over 86 um of the north band,
gave 34 ps of slew at its farthest register. Spare cells that stand in a band
are members of its region. In 2.0 the spare flops stood outside every
band, and the builder then put no leaf of their clock into a band, up to
45 um from its registers.

The clock gates of the ``TARGET`` registers are placed in their group
bands with the registers. In the north band they drove up to 400 um of
clock wire at slews of 700 ps.

Sign-off holds every register on a port path within 5% of the period of
the mean arrival at each corner, 44.5 ps for ``rx_clk`` and 50 ps for
``fab_clk``.

The plan put the registers of the bands and channels on the H-tree
itself. They hang on the builder's trees below the four quadrant taps
instead, because with the taps given to the builder as separate clock nets
the gated branches were not balanced against the rest.

At 800 ps (release 3.0-1250) the registers' side starts two buffers behind
the centre. The tile's own insertion, about 177 ps at SS, left the tiles'
registers after the top's mean with the H-tree's lead of about 165 ps, and
the paths from the tiles' stage 8 outputs into the group logic kept only
+1.6 ps against the 5 ps goal. The second buffer (``rx_clk_registers_lag``)
moves the top's registers by one stage; those paths then met with room,
and the top's worst setup became +8.2 ps on a scan input. The paths into
the tiles, which had 144 ps or more of flat slack, gave up the same.

Scan chains
-----------

The top's flops are swapped for scan flops at the floorplan and stitched by
location after the first global placement. ``SDFH`` has only an inverted
output, so every chain inverts at each flop.

.. list-table:: Chains (release 2.0, working build ``w20``)
   :header-rows: 1

   * - Chain
     - Path
     - Top flops
   * - 16g + 4w + k, 0 to 63
     - ``scan_in[16g+4w+k]``, down the column over the tiles to
       ``u_tile_g<g>_w<w>``'s ``scan_in[k]``, its chain k, and from its
       ``scan_out[k]`` back up to ``scan_out[16g+4w+k]``, with a BUFx12f
       repeater in each channel crossed and one in the north band, on the
       pin's column, fixed and kept from repair
     - none (875, or 876 for k = 3, in the tile)
   * - 64, 65
     - the top's ``rx_clk`` flops dealt west to east into two strips of
       equal count, each a U from and back to the north edge
     - 734 each
   * - 66
     - ``scan_in[66]``, down the west pass-through band, up the east band,
       ``scan_out[66]``
     - 581

The place stage traces every chain back from its scan output and stops if
a chain is open, passes a tile other than its own or any tile at all (64 to
66), mixes clocks, holds over 1,000 flops, or leaves a scan flop out.

Flow
----

The stages are ``make top`` with the targets below. Each stage reads the
database of the one before it and writes its own, with a DEF beside it.
From the clock tree on, every stage times SS (setup) and FF (hold) in one
session, the tiles by their slow and fast views.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
   * - ``top-floorplan``
     - outline, tiles, scan swap, bands, pins, taps, grid
   * - ``top-place``
     - placement, scan stitching, repair at ideal clocks
   * - ``top-cts``
     - planned clock buffers, the tree builder, port buffers, the SDC read
       again with the trees built, setup and hold repair
   * - ``top-global-route``
     - global route, setup and hold repair on the routes
   * - ``top-route``
     - detailed route on M2 to M7
   * - ``top-final``
     - fillers, extraction, timing at both corners
   * - ``top-gds``
     - ``final.gds`` with the tiles' and the kit's layouts as instances,
       and ``final.png``
   * - ``top-views``
     - ``xtc_top.lef`` and Liberty at SS, TT and FF, one corner a session,
       from the SDC without its driving cells

Most hold repair is on the inputs. Their minimum delay of 0 counts from the
mean register arrival, and the late derate puts the capturing registers
some 35 ps after it at FF, so each input needs about 80 ps. Every port that
meets logic gets a buffer before repair, and hold repair may use the kit's
LVT delay cells, which gave the delay with a third of the cells that plain
buffers took.

From the 3.0-1250 speed grade (800 ps) three steps changed
(``runs/release_3_0_1250_closure_1.rst``):

- After the setup repair on global routes, each SLVT cell goes back to its
  LVT twin where the worst setup slack through it stays at least 20 ps
  (``flow/lib/vt.tcl``). The power-priced recovery gives nothing back while
  an end misses on the stage's own wires, and the top's share had stayed
  at 22.6%; it is now 4.2%.
- The hold repair on global routes and in the ECO pads only the ends that
  miss its margin (5 ps, and 8 ps in the ECO). Padding every end had put
  1,392 cells on 145 missing ends; the top now holds 1,661 hold cells.
- The ECO repairs setup to 12 ps on sign-off's extraction, the goal of
  5 ps and the 7 ps that routing the changed nets again cost.

The registers' side of ``rx_clk`` also starts one buffer later (Clocks).

Results
-------

Timing is on the extracted routes with 5% OCV, the tiles by their views
(``top_route_1``). TNS is 0 at both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``rx_clk`` setup WNS
     - +20.6 ps
     - +234.8 ps
   * - ``rx_clk`` hold WNS
     - +26.5 ps
     - +9.1 ps
   * - ``fab_clk`` setup WNS
     - +215.7 ps
     - +321.8 ps
   * - ``fab_clk`` hold WNS
     - +15.5 ps
     - +9.1 ps
   * - ``rx_clk`` registers
     - 436.1 to 465.5 ps
     - 271.2 to 290.8 ps
   * - Tile clock pins
     - 277.6 to 284.5 ps
     - 183.1 to 187.8 ps
   * - ``fab_clk`` registers
     - 207.5 to 212.0 ps
     - 121.2 to 131.4 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup path
     - stage 9, ``u_tile_g3_w3`` to ``u_group_g3.sub_sum``
   * - Global routing overflow
     - 0 (0.3% of the die above what detailed routing can fill, in the
       north band)
   * - Router violations
     - 0
   * - Wire
     - 667,776 um, 285,432 vias
   * - Cells without taps and fill, SLVT
     - 25,523, 4.7%
   * - Sign-off of timing and layout
     - 14 checks pass, antenna not applicable. Setup +21.9 ps at SS, hold
       +5.5 ps at FF, port registers at most 17.1 ps off the mean, clock
       slew 29.7 ps at TT, static drop 1.11% on VSS, before each tile was
       counted at its own run's power.

Not done yet: drc and lvs of the top's GDS, the bench and the equivalence
check on the routed netlist, and flat timing across the tile boundary.

Floorplan check
---------------

``make top-check-floorplan`` holds the floorplan and the placed top to the
outline, tile grid, channels, bands, pin edges, supply straps, scan chains
and SLVT share given above, and ``make top-check-routed`` adds the signal
layers of the routed top, where all three layouts pass (SLVT at 6.2%, 10.7%
and 4.7% of the top cells). The check fails on a copy of the floorplan with
``u_tile_g1_w3`` moved 2 um east, which leaves a 12.000 um channel, an
8.000 um east band and a tile off the grid, and on a copy with
``pt_out_data[0]`` moved to the north edge.

On the placed and routed top the scan part traces all 67 chains from
``scan_in`` to ``scan_out``. Chain 16g + 4w + k must pass the pins
``scan_in[k]`` and ``scan_out[k]`` of ``u_tile_g<g>_w<w>`` with repeaters
alone between them and its ports, and counts 875 flops, or 876 for k = 3,
the length that the tile's own check holds each tile chain to. Chains 64 and 65 must hold only
``rx_clk`` flops and chain 66 only ``fab_clk`` flops, where each flop's clock
is traced through buffers, inverters and clock gates to its port. No chain
may hold over 1,000 flops.

Spare check
-----------

``make top-check-spares`` holds the nine spare groups of the routed top to
their plan and to ``place.def``, where they were fixed. Groups ``spare_g7``
and ``spare_g8`` stand in the pass-through bands, so their flops must be
clocked from ``fab_clk``, and the other groups' from ``rx_clk``. The check
lists every spare with its site, status, clock, chain position and nets in
``build/xtc_top/final_spares.tsv``.
