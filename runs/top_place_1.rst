Top placement 1
===============

First placement of ``xtc_top`` from the synthesized netlist (14,303
cells), with the floorplan as the flow now builds it. The tiles were read
through stand-in views written from the placed tile (no clock tree inside),
since the routed tile's views did not exist yet. Timing is at the SS corner
with ideal clocks and the functional constraints.

Timing met (+8.3 ps), but the top came out with 30,931 cells without taps,
over the sign-off ceiling of 30,000 before any clock or hold cell.
``repair_design`` had put in 12,405 buffers and setup repair 4,445 more::

  [INFO RSZ-0037] Found 3728 long wires.
  [INFO RSZ-0038] Inserted 12405 buffers in 3615 nets.
  [INFO RSZ-0040] Inserted 4445 buffers.

Cause
-----

Two things, which a count of the buffers by the register that drives them
separated.

* The long wires (ADC buses, pass-through, exchange, register bus) carried
  a repeater every 30 to 40 um, for example 13 ``BUFx2`` on the 400 um
  from ``u_input_band.adc_sample_q[288]`` to tile ``u_tile_g3_w0``. The
  placement estimate prices every wire at the platform's average signal
  layer, 32 ohm/um, while over the tiles only M6 and M7 (12 ohm/um) are
  open.
* Before setup repair the stage 9b paths missed by 735 ps. The worst one
  started at ``u_cfg_decoder.target1[0]``, whose register sat in the north
  band, and spent 170 ps in five repeaters on its way down to group 1's
  channel. Setup repair then rebuffered the group logic.

Fix
---

* Placement estimates price signal wires as M6 and M7
  (``set_wire_rc -signal -layers {M6 M7}``). Local wires are priced again
  on the global routes.
* Each group's ``TARGET`` register is placed in its group's band. The
  worst miss before repair fell from 622 ps, on a stage 9b path, to 164 ps
  (both with the M6 and M7 estimate).
* Setup repair sizes and restructures but adds no buffers
  (``-skip_buffering``).

The comparison below was made on the stand-in views, one setting at a
time. ``TARGET`` is moved in the last three rows.

.. list-table::
   :header-rows: 1

   * - Wire estimate
     - Setup repair
     - WNS before repair
     - WNS placed
     - Cells
     - SLVT
   * - platform
     - with buffers
     - -735.1 ps
     - +8.3 ps
     - 30,931
     - 20.3%
   * - M6 and M7
     - with buffers
     - -163.6 ps
     - +38.7 ps
     - 27,019
     - 3.4%
   * - platform
     - without buffers
     - -398.1 ps
     - +45.2 ps
     - 27,437
     - 17.8%
   * - M6 and M7
     - without buffers
     - -163.6 ps
     - +61.5 ps
     - 21,424
     - 12.7%

The routed tile's views arrived during this work and replaced the stand-in
views. With them, the last setting gave ``top_place_2``: ``rx_clk`` +57.0
ps, ``fab_clk`` +268.5 ps, TNS 0, 23,389 cells, 21.3% SLVT. Hold at ideal
clocks was +5.2 ps.

A first try to set the tiles' clock pins ahead by their insertion delay
(``set_clock_latency`` on ``u_tile_*/rx_clk``) doubled it: the router
already credits a block's clock tree delay to its pin while clocks are
ideal, and the report showed -346 ps at the tile pins for -173 ps in the
view. The setting was taken out.

Not checked in this run: global routing (``top_grt_1``), clock trees,
hold, the fast corner.
