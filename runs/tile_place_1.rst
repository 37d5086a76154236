Tile placement 1
================

First placement of ``xtc_tile`` from the synthesized netlist (22,658 cells,
3,491 registers, 2,771.6 um2), with the floorplan, bands, slices and scan
chain as the flow now builds them. Timing is at the SS corner on estimated
wires with ideal clocks and the functional constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 44.000 x 123.660 um
   * - Cells after scan swap, at floorplan
     - 3,018.6 um2 (58% of the core)
   * - Utilization after repair and legalization
     - 60.3% (3,143 um2)
   * - Cells (no taps)
     - 23,423, of which 12.5% SLVT
   * - Scan chain
     - 3,491 flops, ``scan_in`` to ``scan_out``
   * - Slice flops fixed
     - 1,712
   * - Setup WNS / TNS (``rx_clk``)
     - +12.0 ps / 0 ps
   * - Hold WNS (ideal clocks)
     - +4.2 ps

The worst setup paths run from ``u_lms.err_sign_s11`` through the
four-lane sign-error sums to ``u_lms.upd_s12`` and ``u_lms.upd_tx_s12``, at
about 13 ps of slack::

  Startpoint: u_lms.err_sign_s11[1]$_DFF_P_
  Endpoint: u_lms.upd_tx_s12[7][3]$_DFF_P_
  824.7   data arrival time
   13.0   slack (MET)

The repair step's own estimate, which allows for the clock tree still to be
built, ends at -33.4 ps on one endpoint, the enable of the datapath clock
gate ``u_gate_data.u_icg/ENA``. That path starts at the ``grp_en`` port,
which has 75% of the period outside the tile, and reaches the gate through
an inverter and a four-input NAND with no register between. With ideal
clocks it meets by 111.7 ps. Once the tree is built the gate's clock pin
arrives ahead of the flops, and the 44 ps setup of the gate's latch comes
on top, so the miss is expected to show after clock tree synthesis.

Not checked in this run: global routing congestion, hold with a built
clock tree, and the fast corner.
