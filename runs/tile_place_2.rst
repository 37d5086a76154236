Tile placement 2
================

The tile was placed again from a new netlist. The RTL now registers
``grp_en`` inside the tile before the datapath clock gate and limits ``MU``
to 0 to 4, so the netlist from synthesis was older than the RTL. We ran
synthesis and the floorplan and placement stages as they stood. The new
netlist has 22,611 cells and 3,484 registers, with 2,764.5 um2 of cells.

The sign-off electrical check wants a buffer at every switching port, and
the ports met their flops and gates directly. The placement stage now runs
``buffer_ports`` after the scan chain is stitched, and the new buffers join
the band in which they were placed. It put 89 buffers on inputs and 122 on
outputs (``BUFx3``, SLVT), and every port of the tile now meets a buffer
alone.

The enable path of the datapath clock gate now starts at a register, so the
miss that the first placement foresaw for the built tree does not come. With
the tree built and the tile routed, the gate's enable has 412.5 ps of setup
slack (``tile_final_1``).

The worst setup path is in the LMS, from the regressor delay line to the
update register::

  Startpoint: u_lms.y_line_old[1][2][2]$_DFF_P_
  Endpoint: u_lms.upd_s12[3][4]$_DFF_P_
   36.5   slack (MET)

Timing is at the SS corner on estimated wires with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile_place_1``
     - ``tile_place_2``
   * - Netlist cells / registers
     - 22,658 / 3,491
     - 22,611 / 3,484
   * - Port buffers
     - none
     - 211
   * - Cells (no taps)
     - 23,423
     - 24,165
   * - SLVT share
     - 12.5%
     - 16.3%
   * - Utilization after legalization
     - 60.3%
     - 61.0%
   * - Setup WNS / TNS
     - +12.0 ps / 0
     - +36.5 ps / 0
   * - Hold WNS (ideal clocks)
     - +4.2 ps
     - +5.6 ps

This placement kept the slice plan of the first run. It could not be
routed (``tile_route_1``), so it was not carried on.
