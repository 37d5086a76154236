Maratea-XTC physical plan
=========================

``xtc_tile`` is hardened once and placed 16 times in ``xtc_top``, in four
rows of four. Its data flows from south to north: ADC samples and transmit
symbols enter at the south edge, the aligned samples are exchanged with the
neighbouring tiles at the east and west edges, and the equalized outputs
leave at the north edge with the register bus, the clock and scan. This
note gives the tile's floorplan and clock tree and how each size follows
from the netlist. The top level has a note of its own.

Figures below name the run that produced them. Run records are in
``runs/``.

Outline
-------

The die is 44 um wide, so that four tiles and five 10 um channels give the
top its 226 um width. The height follows from the cell area at 58%
utilization. We count the cells of the synthesized netlist as they stand
after the scan swap, because every flop becomes a scan flop of larger area
at the floorplan.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after the scan swap
     - 3,018.5 um2 (``tile_place_2`` netlist, 22,611 cells)
   * - Target utilization at the floorplan
     - 58%
   * - Core width
     - 42.876 um (794 sites of 0.054 um), 0.54 um from the west edge
   * - Rows
     - 450 of 0.27 um, so the core is 121.5 um tall
   * - Core offset at the bottom and top
     - 1.08 um
   * - Die
     - 44.000 x 123.660 um
   * - Utilization at the floorplan
     - 57.94%

Of the 42% left free, the port buffers, the clock tree and timing repair
take about four points, and the cells without taps fill 62.4% of the core
after routing (``tile_final_1``). The rest is room for the router.

Bands
-----

The core is cut into three bands, each as many rows as its own cells need
at 58%. A band holds its registers, found by name, and the logic that feeds
only them. Buffers that later steps add join the band in which they are
placed.

.. list-table:: Bands (``tile_final_1`` floorplan)
   :header-rows: 1

   * - Band
     - Holds
     - Rows
     - y (um)
     - Cells
     - Density
   * - South
     - history and interpolator, stages 2 and 3
     - 53
     - 1.08 to 15.39
     - 354.6 um2
     - 57.8%
   * - Middle
     - ``y`` registers, exchange copies and inputs, stages 4 and 5
     - 32
     - 15.39 to 24.03
     - 209.9 um2
     - 56.7%
   * - North
     - FIR, regressor delay line, LMS, registers, control
     - 365
     - 24.03 to 122.58
     - the rest
     - 58.1%

Pins
----

The core is split into five columns of 8.575 um. Lanes 0 and 1 use the two
western columns and lanes 2 and 3 the two eastern ones, and each lane's pins
sit over its own column. The middle column takes the control pins at the
north edge. Exchange pins face the neighbouring tiles and sit beside the
middle band, where their registers are.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place on the edge
   * - ``adc_sample``, ``tx_symbol``
     - south
     - M5
     - over the lane's column
   * - ``eq_data``, ``err_sign``
     - north
     - M5
     - over the lane's column
   * - ``rx_clk``, ``rx_rst_n``, ``grp_en``, ``eq_valid``, ``err_valid``,
       ``reg_*``, ``scan_*``
     - north
     - M5
     - middle column
   * - ``xchg_e_o``, ``xchg_i[47:0]``
     - east
     - M4
     - 15.39 to 24.03 um
   * - ``xchg_w_o``, ``xchg_i[95:48]``
     - west
     - M4
     - 15.39 to 24.03 um

Slot 1 of ``xchg_i`` comes from the east neighbour and slot 3 from the west
one. Slot 2 is split, lanes 0 and 1 from the east and lanes 2 and 3 from
the west. Every switching port meets one buffer inside the tile, so that
the top sees a known load and drive at each pin.

Grid and layers
---------------

Signals route on M2 to M5 and the clock on M4 and M5, so the tile uses
nothing above M5 and the top routes over it from M6 up. The supply grid has
rails on M1 and M2 along the rows and M5 straps 0.12 um wide. A VDD and a
VSS strap stand 0.072 um apart, and the pairs repeat every 4.32 um, ten
pairs over the tile. The straps are the tile's supply pins, and the top
reaches them from its own grid through M6 and M7. Tap cells stand at both
ends of every row and every 25 um along it.

Slice plan
----------

Every interpolator, FIR and coefficient register is placed bit by bit, so
that the logic of one bit lies beside its flops. The core is cut into five
slice columns of 8.532 um (158 sites), from west to east lane 0, lane 1, the
coefficients, lane 2 and lane 3. Bit b of each register sits in slice b of
its column, with the LSB to the south, inside the band of its stage. Within
a slice the flops are taken in name order and spread evenly over its rows,
so that the logic of the same bit can sit between them. The flops are placed
after the floorplan, fixed, and kept from repair.

Most registers carry their lane and bit as indices of their name
(``fir_prod_s6[lane][q][bit]``). ``y_s4``, ``y_west_s4``, ``y_prev_s5``
and ``coef_s14`` reach the netlist flattened, with element 0 in the top
bits, so a flat index f of a register of W 8-bit words is bit f mod 8 of
word W - 1 - floor(f / 8), and the word's lane is its number mod 4. The 17
coefficients of ``coef_s14`` all stand in the coefficient column, bit b of
each in slice b.

Synthesis renames two FIR registers as the sign-off reading of the RTL
names them (*Register pairing 1*). The stage 7 carry, declared from bit 2
in the RTL, is numbered from 0 (``fir_carry_s7[lane][0]`` to ``[16]``).
The plan adds 2 to its bit, so carry bit k stays in slice k + 2 beside the
sum bit it is added to. The stage 8 register takes the name of the
``eq_data`` bit it drives, and ``eq_data[k]`` is bit k mod 10 of lane
floor(k / 10).

A slice is as many rows tall as its flops need at its band's slice density.
In the south and middle bands that is the utilization, 58%. In the north
band the FIR's multipliers and adder trees lie between its slices. Packed
at 58%, the slices filled only rows 24.03 to 47.25 um, the FIR logic spilled
over into the LMS, and the tile could not be routed (``tile_route_1``). The
north slices are therefore spread over the height that the FIR and the
coefficient flops need at 58%, which is 192 rows in run ``r2``, and their
slice density is 0.221. The LMS sits above the FIR stack. When the plan was
changed, 408 nets crossed the line between the two, against 1,960 across
the top of the packed stack (``tile_route_1``).

Slices by unit
~~~~~~~~~~~~~~

The tables are made by ``make doc-tables`` (``flow/reports/doc_tables.py``)
from the plan in ``flow/xtc_tile/slice_plan.tcl`` and the sites that the
floorplan of run ``r2`` (commit ``d6e8e7c``) wrote
(``build/xtc_tile/slice_sites.tsv``).
One row stands for every lane column, and consecutive bits that hold the
same flops share a row. "Rows a bit" is the height of one slice, with the
rows that its flops take in brackets. The middle band's slices hold
registers of both the interpolator and the FIR.

.. list-table:: Slice columns, west to east
   :header-rows: 1

   * - Column
     - Flops at x (um)
     - Flops
   * - ``lane0``
     - 0.918 to 7.290
     - 392
   * - ``lane1``
     - 9.450 to 15.822
     - 392
   * - ``coef``
     - 19.062 to 23.328
     - 136
   * - ``lane2``
     - 26.514 to 32.886
     - 392
   * - ``lane3``
     - 34.992 to 41.418
     - 392

.. list-table:: Interpolator (``u_front``), columns lane0, lane1, lane2, lane3
   :header-rows: 1

   * - Band
     - Bits
     - Flops a bit
     - Rows a bit
     - y (um)
   * - south
     - 0 to 8
     - ``interp_inner_s3`` 2, ``interp_outer_s3`` 2
     - 2 (2 with flops)
     - 1.08 to 5.94
   * - south
     - 9 to 11
     - ``interp_inner_s3`` 2
     - 1 (1 with flops)
     - 5.94 to 6.75
   * - middle
     - 0 to 7
     - ``y_s4`` 1, ``y_west_s4`` 1 (and 8 of other units)
     - 3 (3 with flops)
     - 15.39 to 21.87

.. list-table:: FIR (``u_fir``), columns lane0, lane1, lane2, lane3
   :header-rows: 1

   * - Band
     - Bits
     - Flops a bit
     - Rows a bit
     - y (um)
   * - middle
     - 0 to 7
     - ``y_prev_s5`` 4, ``y_s5`` 4 (and 2 of other units)
     - 3 (3 with flops)
     - 15.39 to 21.87
   * - north
     - 0 to 1
     - ``eq_data`` 1, ``fir_prod_s6`` 9, ``fir_sum_s7`` 1, ``fir_tx_prod_s6`` 8
     - 14 (10 with flops)
     - 24.03 to 31.59
   * - north
     - 2 to 9
     - ``eq_data`` 1, ``fir_carry_s7`` 1, ``fir_prod_s6`` 9, ``fir_sum_s7`` 1, ``fir_tx_prod_s6`` 8
     - 15 (10 with flops)
     - 31.59 to 63.99
   * - north
     - 10 to 15
     - ``fir_carry_s7`` 1, ``fir_prod_s6`` 9, ``fir_sum_s7`` 1
     - 8 (6 with flops)
     - 63.99 to 76.95
   * - north
     - 16 to 18
     - ``fir_carry_s7`` 1, ``fir_sum_s7`` 1
     - 2 (2 with flops)
     - 76.95 to 78.57

.. list-table:: Coefficients (``u_lms``), columns coef
   :header-rows: 1

   * - Band
     - Bits
     - Flops a bit
     - Rows a bit
     - y (um)
   * - north
     - 0 to 7
     - ``coef_s14`` 17
     - 13 (9 with flops)
     - 24.03 to 52.11

Placing the slices
~~~~~~~~~~~~~~~~~~

``flow/xtc_tile/slice_plan.tcl`` holds the column order
(``slice_columns``), the register patterns with the band and the name
fields that give lane and bit (``slice_registers``), and the procedures
``slice_of`` and ``plan_slices``. The floorplan stage
(``flow/xtc_tile/floorplan.tcl``, ``make tile-floorplan``) sources it. After
the pins, taps and supply grid are in, the stage sizes the north slices
from the FIR's rows and calls ``plan_slices`` with the band boxes and the
slice densities. Make lists the plan as an input of the floorplan, so a
change of the plan reruns the tile from there.

``plan_slices`` stacks the slices of each column upward from the bottom of
its band and stops with an error if they overflow the band. A flop that
would overlap a tap or a flop already placed moves east to the next free
site. Each flop is set FIRM, which DEF writes as FIXED, and do-not-touch,
because repair would otherwise size a fixed flop up in place and overlap its
neighbour. Every site is written to ``slice_sites.tsv`` (instance, band,
column, bit, x and y), and the floorplan log gives the totals, here of run
``r2``::

  slices: north FIR 192 rows, slice density 0.221
  slices: 1704 flops fixed at their sites

A new register family is added to ``slice_registers`` and also to the
list of sliced families in ``flow/checks/slice_check.py``. The check keeps
its own list, so that a pattern missing from the plan shows as a flop left
out.

Slice check
~~~~~~~~~~~

``flow/checks/slice_check.py`` reads a DEF and the sites file. It fails on
a planned flop that is missing, not FIXED, off its planned site, or outside
its band or column, on bits out of order from the south, and on any flop
of a sliced family that the plan leaves out. CI runs it on the placed tile
(``make tile-check-slices``, part of ``make ci``), and ``make signoff`` runs
it again on the routed DEF (``make tile-check-routed``). On the routed tile
of run ``r2`` every one of the 1,704 slice flops is FIXED at its planned
site and none is off::

  $ python3 flow/checks/slice_check.py --def build/xtc_tile/final.def --sites build/xtc_tile/slice_sites.tsv
  slice check: 1704 flops in 164 slices of 13 band columns, build/xtc_tile/final.def
  PASS 0 faults

Scan
----

Every flop is a scan flop (``SDFH``). The 3,485 function flops and the 16
spare flops form four chains, three of 875 and chain 3 of 876, from ``scan_in[k]`` to
``scan_out[k]``, stitched by location after the first global placement and
the spare cells. The flops are dealt west to east into four strips of equal
count, one a chain. Each chain runs down the west half of its strip in rows
2.7 um tall, snaking across each row, and back up the east half, so both
ends lie at the north edge beside the scan pins, which stand in pairs in
the middle column, chain 0 to the west. ``SDFH`` has only an inverted
output, so a chain inverts at every flop.

Clock tree
----------

``rx_clk`` enters at the north edge in the middle column. The tree is
built under each of the four clock gates and for the free clock together,
with the gated branches balanced against the free one. The LMS gate's 280
registers lie along the regressor line, from the FIR to the LMS, so their
branch takes 18 buffers of its own.

.. list-table:: Clock branches (release 3.0.1-1250, build ``ra``)
   :header-rows: 1

   * - Branch
     - Registers
     - Buffers
   * - Free ``rx_clk`` (valid bits, control, spare flops)
     - 90
     - 28, with the trunk to the gates
   * - Datapath gate ``u_gate_data``
     - 2,875
     - 87
   * - LMS gate ``u_gate_lms`` (stage 11)
     - 280
     - 18
   * - Integrator gate ``u_gate_integ``
     - 238
     - 13
   * - Configuration gate ``u_gate_cfg``
     - 18
     - 7

The tree is built from LVT buffers (``BUFx4``, ``BUFx6f``, ``BUFx8``,
``BUFx12f``, root ``BUFx12f``) with skew bounded at 20 ps. Clock wires are
estimated as M5, since the platform's clock value of 51 ohm/um is well over
the 19 ohm/um of M5, where the tree is routed. Port registers must stay near
the mean clock arrival, because port budgets count from it.

From release 3.0 the tree is built with the bands lifted and the bands put
back after it, as at the top (*Maratea-XTC physical plan, top level*,
Clocks). The tile's north part is no band, so while any register of a clock
stood outside every band the builder put none of that clock's leaves into
one. Spare cells in a band are members of its region, a leaf more than
8 um from its registers is moved to their centre, and ``make
tile-check-leaves`` fails any leaf more than 10 um from the centre of its
sinks.

.. list-table:: Tree (``tile_cts_1``)
   :header-rows: 1

   * - Figure
     - Value
   * - Latency at the registers
     - 179.5 to 188.1 ps
   * - Skew, tree builder
     - 8.6 ps
   * - Largest clock slew at a register (SS)
     - 45.5 ps
   * - Clock buffers
     - 214
   * - Clock wire
     - 4,081 um

The clock gates' pins are reached about 145 ps before the last register.
Their enables still keep 201 ps or more of setup slack (``tile_final_1``).

Timing closure
--------------

From the clock tree on, each stage times the SS and FF corners in one
session. After the tree is built the SDC is read again, so that port delays
count from the mean register arrival. Hold is repaired to a margin of 6 ps
at both corners, because flat timing of the top reads the tile's hold 4 to
6 ps worse than the tile alone. Timing models are written one corner a
session, from the SDC without its driving cells.

.. list-table:: Routed tile (``tile_final_1``)
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
   * - SS
     - +19.1 ps
     - +19.3 ps
   * - FF
     - +97.5 ps
     - +7.1 ps

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Tile
     - Routed tile (``tile_final_1``)
   * - Port paths, from the pin to the first register or from the last
       register to the pin
     - 25% of the period (222 ps), counted from the mean clock arrival
     - met, worst setup slack +19.1 ps on ``adc_sample[0]``
   * - Static IR drop on each rail
     - 1.0% of the supply
     - not judged yet (``tile_signoff_1``)
   * - SLVT cells
     - 20% of the cells
     - 16.6%
   * - Cells
     - 48,000
     - 24,520

Pin budgets of the 3.0-1250 speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the 3.0-1250 speed grade (800 ps) the tile's port budgets are one
constant per pin group, in ps from the mean clock arrival at the tile's
registers, in ``constraints/xtc_tile_func.sdc`` and
``signoff/xtc_tile.toml`` alike. One tile master serves all 16 instances
and is signed off before the top is laid out, so the budgets cannot follow
the top within a run; they were derived once, in the speed grade's trial
(``runs/release_3_0_1250_trial_1.rst``), from two tables of trial 2's
routed layouts, which had 600 ps (75% of the period) on every group:

- the flat timing of both levels (``make tile-pin-budgets``,
  ``tests/flat_timing/pin_budgets.tcl``): the slack of the worst path
  through every pin of the 16 tiles;
- the routed tile alone (``tests/flat_timing/tile_group_slack.tcl``): the
  worst slack of each group's port paths.

``tests/flat_timing/derive_budgets.py`` keeps 600 ps on a group whose flat
paths keep 10 ps of slack in all 16 tiles. On a group short of that, the
tile takes the shortfall: X = 600 + t + 10 - s, with t the tile's own slack
and s the worst flat slack, rounded up to 5 ps, so that the tile must
shorten the path and the top keeps 10 ps. Where the tile cannot shorten
the path, X is held to 600 + t - 5, so that the tile keeps its own 5 ps
goal: the stage 8 outputs leave a fixed slice register through a kept port
buffer. No budget is loosened, because the tile's power recovery spends
the slack that a budget leaves it: in the trial, budgets loosened by half
of each group's flat slack let the tile's ``reg_rdata`` arcs grow, and the
top then missed ``reg_rdata[0]`` into ``u_reg_bus.read_data[0]`` by 5.9 ps
(trial 6).

.. list-table:: Pin budgets (trial 2 of ``t1250``)
   :header-rows: 1

   * - Group
     - Tile slack at 600 ps
     - Worst flat slack
     - Budget outside
   * - ``adc_sample``, ``tx_symbol``
     - +27.7, +28.4 ps
     - +229.7, +144.1 ps
     - 600 ps
   * - ``xchg_i``, ``xchg_e_o``, ``xchg_w_o``
     - +24.4, +17.5, +22.3 ps
     - +341.3, +341.3, +360.3 ps
     - 600 ps
   * - ``err_sign``, ``err_valid``
     - +27.0 ps
     - +369.1 ps
     - 600 ps
   * - register bus inputs, ``reg_rvalid`` and ``reg_rdata``
     - +42.3, +58.1 ps
     - +155.4, +48.1 ps
     - 600 ps
   * - ``rx_rst_n``, ``grp_en``
     - +44.9, +46.3 ps
     - +149.8, +173.1 ps
     - 600 ps
   * - ``scan_en``, ``scan_in``
     - +38.4 ps
     - +16.9 ps
     - 600 ps
   * - ``eq_data``, ``eq_valid``
     - +12.1 ps
     - +5.4 ps
     - 605 ps, held to the tile's goal
   * - ``scan_out``
     - +40.2 ps
     - -4.3 ps
     - 655 ps

The plan asks for the flat paths at global route. The flat check can only
estimate a placed layout's wires from placement, and on the top's long M7
nets that read up to 180 ps worse than the routed layout of the same trial
(``reg_rdata``: -132.1 ps estimated, +48.1 ps routed), so the routed
layouts were used. Release 3.0's budget of 75% of 889 ps was 667 ps on
every group.

Checks
------

Three checks of our own hold the layout to this plan. Each reads a DEF.

.. list-table::
   :header-rows: 1

   * - Make target
     - Reads
     - Holds
   * - ``tile-check-floorplan``
     - floorplan and placement
     - utilization within one point below 58%, each band the fewest rows
       that hold its cells at 58%, the north band within two points of
       58%, pin edges and layers, metal up to M5, four scan chains of
       exactly 875, 875, 875 and 876 flops from ``scan_in[k]`` to
       ``scan_out[k]`` that take
       every flop once, each chain on one clock port, and every enable
       from ``scan_en``
   * - ``tile-check-slices``
     - placement
     - every slice flop fixed at its planned site, inside its band and
       column, bits in order from the south, and no interpolator, FIR or
       coefficient flop left out of the plan
   * - ``tile-check-routed``
     - routed tile
     - both checks again, without the floorplan sizes
   * - ``tile-check-spares-placed``
     - placement
     - eight spare groups of 19 fixed cells, every gate input and flop
       ``D`` on the group's TIELO net, gate outputs open, spare flops
       clocked from ``rx_clk`` through buffers alone, enabled from
       ``scan_en`` and stitched into a chain, and every register within
       20 um of a group's centre
   * - ``tile-check-spares``
     - routed tile and placement
     - the same, and no spare moved from its place in ``place.def``
