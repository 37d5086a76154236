Tile routing 1 and the north slice density
==========================================

The first detailed route of ``tile_place_2`` ended with 2,174 violations
after six rounds, and the router gave up::

  [WARNING] 2174 violations are left after 6 rounds; this call does not close the route.
  Why: the count falls too slowly to reach 0 (3154 to 2290 in 16 passes).

Global routing had already shown it. It ended with 5,180 gcell edges over
the capacity that is left after the 25% layer adjustment, by 9,441 tracks,
though none over the full capacity. An earlier netlist had routed clean with
the same flow and 909 tracks over, so the tile was on the edge.

Cause
-----

The markers lie across the whole width of the tile between y = 42 and
54 um, and the congestion report of the first pass puts 8,479 of its 9,241 tracks between
y = 36 and 54 um. Cell density by 6 um strip after placement shows a dense
stack below that line and a valley in it:

.. list-table::
   :header-rows: 1

   * - y (um)
     - 24
     - 30
     - 36
     - 42
     - 48
     - 54
     - 60
     - 72
   * - Cell density
     - 71%
     - 75%
     - 64%
     - 55%
     - 36%
     - 42%
     - 50%
     - 72%

The north slices were packed at the band's utilization, so their flops
alone filled 58% of rows 24.03 to 47.25 um. The FIR has 1,252 um2 of cells
in the north band, of which 394 um2 are slice flops, and its multipliers
and adder trees could not sit between its flops. They spilled over the top
of the slices, among the LMS, and every FIR stage crossed the top of the
stack twice. 1,960 nets had pins both below and above y = 48 um, most of
them on the product registers (700) and the coefficient registers (170).

Fix
---

The north slices are now spread over the height that the FIR and the
coefficient flops need at 58%, 194 rows. The slice density of the north
band follows from that, at 0.219 for the lane columns, and the FIR stack
runs from 24.03 to 78.30 um. The south and middle bands keep their slices
at 58%. The LMS sits above the stack, and 408 nets cross the line between
the two at y = 78 um. The placement on the new plan is ``tile_place_3``.

We also tried routability-driven global placement on the old slice plan. It
halved the markers to 1,153 and left the congestion where it was, so it was
not taken.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slices at 58%
     - Same, routability-driven placement
     - North slices spread
   * - Edges over adjusted capacity (tracks)
     - 5,180 (9,441)
     - 4,635 (8,249)
     - 117 (118)
   * - Router violations
     - 2,174
     - 1,153
     - 0
   * - Setup WNS after global route
     - +5.4 ps
     - +11.9 ps
     - +15.0 ps
   * - Hold WNS after global route
     - +8.5 ps
     - +6.6 ps
     - +7.5 ps
   * - Cell area after global route
     - 3,336 um2
     - 3,344 um2
     - 3,281 um2

The spread slices also gained 10 ps of setup and took 55 um2 less repair.
The overflow column of ``runs.csv`` counts the tracks over the adjusted
capacity, since no run here went over the full one. All three runs are of
the same netlist and start from the same floorplan
apart from the slice sites. The floorplan check and the slice check pass on
the new plan (``tile_final_1``).
