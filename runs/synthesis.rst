First synthesis
===============

We synthesized ``xtc_tile`` from the first complete RTL at the SS corner,
with LVT and SLVT cells, every register kept under its RTL name and
polarity, and the functional constraints. The unit modules (alignment and
interpolator, FIR, LMS, configuration registers, control) were kept apart so
that every cell of the netlist carries its unit's instance name. The same
build was repeated with ``CROSS_TAPS`` set to 1 and 3 in a separate folder,
to size the tile before the parameter is frozen. The design keeps
``CROSS_TAPS`` at 2.

Cells by unit
-------------

Registers of the middle band are counted by name: the stage 4 ``y``
registers and their west copies with the aligned transmit symbols, and the
stage 5 exchange input registers. Every other cell goes with its module.

.. list-table:: Tile cells by unit and cross-tap count
   :header-rows: 1

   * - Unit
     - ``CROSS_TAPS`` = 1
     - 2
     - 3
   * - History and interpolator
     - 3,089
     - 3,074
     - 3,072
   * - ``y`` and exchange registers
     - 256
     - 256
     - 256
   * - FIR
     - 7,113
     - 9,181
     - 11,173
   * - LMS
     - 7,828
     - 9,665
     - 11,323
   * - Configuration registers and control
     - 400
     - 435
     - 486
   * - Total cells
     - 18,686
     - 22,611
     - 26,310
   * - Registers
     - 3,181
     - 3,484
     - 3,787
   * - Cell area (um2)
     - 2,323.3
     - 2,764.5
     - 3,188.1
   * - SLVT cells
     - 9.4%
     - 10.1%
     - 10.9%

Each cross tap per wire pair costs about 3,800 cells and 430 um2, nearly
all of it in the FIR products and adder tree and in the LMS regressor
delay line and update logic. At 2 taps the synthesized tile is 22,611
cells. Scan flops, the clock tree and repair buffers come on top, which
brings the tile to the planned 24,000 cells (the first placement gave
23,423 without taps). At 3 taps it would be about 27,200 after layout,
well inside the sign-off ceiling of 48,000 but 13% over the plan.

Band areas
----------

The three bands of the tile are sized from these areas at 58% utilization.
With the plan's 44 um width:

.. list-table:: Band sizes at ``CROSS_TAPS`` = 2
   :header-rows: 1

   * - Band
     - Units
     - Cell area (um2)
     - Area at 58% (um2)
     - Height at 44 um (um)
   * - South
     - history and interpolator
     - 369.9
     - 637.8
     - 14.5
   * - Middle
     - ``y`` and exchange registers
     - 74.7
     - 128.8
     - 2.9
   * - North
     - FIR, LMS, registers and control
     - 2,319.9
     - 3,999.8
     - 90.9
   * - Tile
     -
     - 2,764.5
     - 4,766.4
     - 108.3

The north band splits into FIR (1,226.8 um2), LMS (1,045.5 um2) and
registers and control (47.6 um2). The middle band holds only 256 flops, so
its height is set by the exchange pins and the slice rows rather than by
its area. These are synthesized areas without scan flops, clock tree or
repair.

Synthesis settings
------------------

The first build put 24.4% of the tile's cells in SLVT, against the plan's
20% and the limit of 25%, and missed the clock by 24 ps by the synthesis
estimate. Its worst paths ran from the ``y`` registers to ``xchg_e_o``,
where the estimate charged the whole clock tree delay to the port. Port
budgets count from the mean clock arrival at the registers, so we turned
that charge off, and we put a price on leakage so that SLVT is taken only
where a path needs it.

.. list-table:: Tile synthesis before and after
   :header-rows: 1

   * - Build
     - Cells
     - Area (um2)
     - SLVT
     - Estimated slack (ps)
   * - First build
     - 22,310
     - 2,749.4
     - 24.4%
     - -24
   * - Tree delay off port paths
     - 22,641
     - 2,765.8
     - 25.2%
     - +1
   * - Same, with leakage priced
     - 22,536
     - 2,764.1
     - 11.0%
     - 0

The worst estimated paths now run from ``u_lms.err_sign_s11`` through the
four-lane sign-error sums to ``u_lms.upd_s12``. A plain timing of the
netlist with its wires and no repair shows more: -121 ps on the interpolator
products behind the ``SKEW`` register and -106 ps on the integrator adders.
The first placement met the clock with 12 ps to spare, so these are left to
layout.

Top level
---------

``xtc_top`` was synthesized with the tile as a black box, timed by the
tile's slow Liberty view once the tile's layout had written it. Its own
logic is 13,670 cells (6.2% SLVT) and meets the clock by the estimate. The
plain timing of the netlist shows -175 ps on the stage 9b error path of each
group, from ``sub_sum`` to ``err_sign``, about 1,020 ps of logic. This is
the path that the design review moved to its own stage, and it is the first
one to watch in the top's placement.

Equivalence
-----------

The tile's synthesized netlist was proved equal to its RTL, with
``scan_en`` held at 0 and 16 cycles of ``rx_rst_n`` low at the start. The
first attempt named no reset and ended with no answer: eight low bits of
the stage 7 carry registers (``fir_carry_s7[lane][1:0]``, bits 2 and 3 of
the adder tree's carry) are always zero, synthesis keeps them as registers
loaded with a constant, and without a reset the check found no partner for
them. The top's netlist, with its 16 tiles compared at their pins, was
proved equal with both clocks listed and with no reset assumed.

A netlist with one NAND2 of the FIR changed to a NOR2 was reported as
different at ``eq_data[8]``, with the changed gate named first among the
suspects.

Early sign-off
--------------

Both levels give SIGNOFF PARTIAL on their synthesized netlists, with the
checks that an early run makes all passing::

  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  SIGNOFF PARTIAL xtc_tile (not signed off)

  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          21 of 21 items passed
  SIGNOFF PARTIAL xtc_top (not signed off)

With the tile's port delays cut from 75% to 60% of the period, the early
run failed as it should::

  fail input_delay/func: adc_sample[0], adc_sample[10], adc_sample[11] and 181 more:
       [0, 0.5334] ns as written at SS (min at most 0, max at least 0.66675)

Not checked
-----------

* The testbench did not pass on this RTL (every run ended in BENCH FAIL),
  so no gate-level run was made.
* Scan flops and chains are not in these netlists. The equivalence of the
  routed, stitched netlists is still to be run.
* Placement and hold are not judged by an early run.
