Tile routed 1
=============

First routed ``xtc_tile``, with GDS and views for the top. The run follows
the spread north slices (``tile_route_1``) and the first clock tree
(``tile_cts_1``). The stages are ``make tile`` from the floorplan on:
global route with repair at both corners, detailed route, antenna check,
fillers, extraction, and the views.

Routing
-------

Global routing left no edge over its full capacity. 117 gcell edges are over
the capacity left after the 25% layer adjustment, by 118 tracks, against
9,441 before the slices were spread. Detailed routing closed in five rounds::

  Number of violations = 2205.   (first round)
  Number of violations = 69.     (fifth round)
  Number of violations = 0.
  Total wire length = 139665 um.   M2 21620, M3 47093, M4 34446, M5 36504
  Total number of vias = 228256.

The check for antennas finds nothing, as the technology LEF has no antenna
rules. 69,387 fillers fill every row.

Timing
------

Parasitics are extracted from the routed tile with the platform's rules and
read back for both corners. Port budgets count from the mean register
arrival, and hold was repaired against a margin of 6 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - Slow (SS)
     - +19.1 ps
     - 0
     - +19.3 ps
     - 0
   * - Fast (FF)
     - +97.5 ps
     - 0
     - +7.1 ps
     - 0

The worst setup path is a port path, from ``adc_sample[0]`` to
``u_front.hist_s2[18][0]``, whose four hold buffers take 120 ps of it. The
worst hold end at the fast corner is a product register fed by a
coefficient::

  Startpoint: u_lms.coef_s14[122]$_DFF_P_
  Endpoint: u_fir.fir_prod_s6[1][1][14]$_DFF_P_
            7.1   slack (MET)

The clock gates' enables have 201 to 412 ps of setup slack and 135 to
165 ps of hold slack. Between registers alone the tile would run at
866 ps at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile_place_3``
     - ``tile_cts_1``
     - Global route
     - ``tile_final_1``
   * - Setup WNS (slow)
     - +34.7 ps
     - +24.4 ps
     - +15.0 ps
     - +19.1 ps
   * - Hold WNS (fast)
     - ideal clocks
     - +6.1 ps
     - +7.5 ps
     - +7.1 ps
   * - Cell area
     - 3,161 um2
     - 3,234 um2
     - 3,281 um2
     - 3,248 um2 (no taps)
   * - Utilization
     - 61%
     - 62%
     - 63%
     - 62.4% (no taps)

Cells
-----

24,520 cells without taps and fillers, 16.6% of them SLVT: 3,484 scan flops,
3 clock gates, 214 clock buffers, 563 hold buffers, 211 port buffers and
20,045 others. 1,126 tap cells stand at the row ends and every 25 um.

Outputs
-------

.. list-table::
   :header-rows: 1

   * - File
     - Note
   * - ``build/xtc_tile/final.def``, ``final.odb``, ``final.v``
     - written ahead of extraction
   * - ``build/xtc_tile/final.gds``
     - the kit's cells as instances, 239 cells
   * - ``build/xtc_tile/views/xtc_tile.lef``
     - abstract, M1 to M5 blocked, 310 signal pins and the M5 supply straps
   * - ``build/xtc_tile/views/xtc_tile_{ss,tt,ff}.lib``
     - one session a corner, from the SDC without its driving cells
   * - ``build/xtc_tile/final.png``
     - picture of the routed tile

Clock to ``eq_data[0]`` at the smallest load is 277 ps (SS), 207 ps (TT)
and 168 ps (FF) in the models, and the internal minimum period is 866, 623
and 498 ps.

Checks
------

The floorplan check passes on the floorplan (57.94% utilization, bands at
57.8%, 56.7% and 58.1%) and on the placed and routed tile (one chain of all
3,484 flops, pins on their edges and layers, metal up to M5). The slice
check passes on the placed and on the routed tile, 1,704 flops in 164
slices.

Each check was seen to fail on this tile. In a scratch copy of the routed
database, one product flop was moved by two sites and one coefficient flop
was unfixed::

  slice check: 1704 flops in 164 slices of 13 band columns, final_moved.def
    u_fir.fir_prod_s6[0][0][0]$_DFF_P_: at (2.106, 24.030), planned (1.998, 24.030)
    u_lms.coef_s14[5]$_DFF_P_: PLACED, not FIXED
  FAIL 2 faults

The floorplan check failed on a copy of the floorplan DEF with
``adc_sample[0]`` moved to M4, on a copy of the placed DEF with the scan
input of ``u_fir.y_s5[1][1][6]`` cut, and on the real floorplan held to a
utilization of 65%::

  FAULT pin adc_sample[0] on M4, wanted M5
  FAULT chain forks or ends at net u_fir._00216_ after 1438 flops: []
  FAULT 2046 scan flops off the chain, such as u_fir.fir_carry_s7[2][10]$_DFF_P_
  FAULT utilization 57.94%, not within one point below 65%
  FAULT band south has 53 rows, its cells need 48 at 65%

A missing DEF ends either check with an error and a non-zero exit.

Not checked in this run: the KLayout DRC and the LVS of the GDS, which the
sign-off run does (``tile_signoff_1``), and timing at the typical corner.
