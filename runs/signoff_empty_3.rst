Sign-off from an empty build 3
==============================

Release 2.0 was signed off from one uninterrupted ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of commit ``6698696``, with
``build/`` linked to a new, empty folder under ``/var/cache`` (run ``r4``).
Nothing was reused, and no stage was fixed or made again during the run.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Tile: synthesis, layout to GDS, views
     - 78 s
     - done
   * - Top: synthesis against the tile's view, layout to GDS, views
     - 156 s
     - done
   * - Tile sign-off (``tile_2_0_release_1``), beside the top's layout and
       the own checks
     - 728 s
     - SIGNOFF PASS, 29 checks passed, 5 not applicable
   * - Own checks (``make own-checks``)
     - 1,855 s
     - all pass
   * - Top sign-off (``top_2_0_release_1``), alone
     - 2,720 s
     - SIGNOFF PASS, 31 checks passed, 3 not applicable

The whole call took 92 minutes and exited 0. Every file of the layouts that
the sign-off runs read (both netlists, DEFs, GDS and the tile's views) is
equal by SHA-256 to the working build ``w20`` on which the record rows had
been written (*Release 2.0, working build 1*), so the ``record`` check
compared the release against figures of the same layouts.

The own checks printed::

  SPARE PASS: 8 groups of 19 cells, FIXED and unmoved, flops on rx_clk and on scan chains in build/xtc_tile/final.def
  SPARE PASS: 9 groups of 19 cells, FIXED and unmoved, flops on fab_clk and rx_clk and on scan chains in build/xtc_top/final.def
  SCAN PASS: 4 chains, 3500 flops, longest 875 (8.75 us load at 100 MHz), every pattern arrived after exactly its chain length
  SCAN PASS: 67 chains, 58049 flops, longest 875 (8.75 us load at 100 MHz), every pattern arrived after exactly its chain length
  VTMIX PASS: SLVT 16.0% of 25095 cells, limit 25%
  VTMIX PASS: SLVT 24.4% of 27703 cells, limit 25%
  FLAT PASS: func/ss setup 31.3 hold 21.5, func/ff setup 178.1 hold 8.1, shift/ss setup 7543.0 hold 21.5, shift/ff setup 7689.1 hold 8.1 ps, every driver annotated
  CORRELATION PASS: every class within 5 ps or pessimistic with the tile's Liberty
  TOP VIEWS PASS: 70 of 72 rows within 5 ps, 2 pessimistic (most 19.7 ps, cfg_in_valid setup requirement at shift SS), no input to output path in either

with the tile's and the top's floorplan checks, the slice check, the bump
feed points and the four-state reset passing as well.
