Maratea-XTC integration notes
=============================

Maratea-XTC is one receive port of the line card's switch ASIC, which has 32
such ports. It is delivered as a hardened block, ``xtc_top``, with 16
hardened tiles inside it. These notes are for the chip integration team.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Entry
     - Use
   * - ``rx_clk``
     - 0.889 ns
     - middle of the south edge
     - everything but the pass-through
   * - ``fab_clk``
     - 1.0 ns
     - mid-height of the west edge
     - the pass-through's two stages only

The two clocks are asynchronous and no path crosses between them, so the
block needs no clock groups. In scan shift both clocks run at 10 ns and
``scan_en`` is held high.

Port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin. The block's clock insertion delay is
therefore not taken from the neighbours' budgets, but the chip's clock must
reach ``rx_clk`` with the latency that the block's Liberty gives, so that the
ADC front end and the PCS see the mean arrival they were budgeted against.

Resets
------

Both resets are synchronous and active low, and each is registered inside
the block before it fans out. ``rx_rst_n`` must be held low for at least 16
``rx_clk`` cycles and ``fab_rst_n`` for at least 4 ``fab_clk`` cycles. Either
can be applied alone. The configuration port holds ``cfg_in_ready`` low while
the decoder is in reset, so the management engine can start sending as soon
as it sees ready high.

Pins and neighbours
-------------------

* The ADC front end abuts the south edge and drives ``adc_sample`` with 320
  ps of input delay. The transmit symbols also enter from the south.
* Decisions, configuration, the receive reset and scan leave and enter on
  the north edge, towards the PCS and the management engine.
* The switch core's transmit bus enters on the west edge and leaves on the
  east edge, in the middle 280 um of those edges, with 500 ps of budget on
  each side. Its latency is exactly two ``fab_clk`` cycles.

Power
-----

The block's grid has straps on M8 and M9, which the chip's bumps feed. The
static IR-drop budget of 3% per rail is shared as 1.0% inside the tile and
2.0% at the top.

Configuration
-------------

Bring-up after ``rx_rst_n``:

#. Write each tile's ``SKEW`` and ``PHASE`` from the link training result,
   then ``MU``, and ``ADAPT`` with the wanted tap classes and ``LEAK``.
#. Write each group's ``TARGET``.
#. Set ``GROUP_CTRL.enable`` of each group. Decisions become valid 15 cycles
   after ``grp_en`` rises.

Coefficients can be read at any time; a read of an adapting integrator
returns its value at a defined edge, as the interface document states.
