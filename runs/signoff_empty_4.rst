Sign-off from an empty build 4
==============================

Release 2.1 was signed off from one uninterrupted ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of commit ``369481b``, with
``build/`` linked to a new, empty folder under ``/var/cache`` (run ``r5``).
The call rebuilt both levels of 2.0 from the 2.0 sources, made the 2.1 fix
on each routed 2.0 database, and ran both sign-off runs and the own checks
of 2.1. Nothing was reused, and no stage was fixed or made again during the
run.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Tile: 2.0 synthesis, layout to GDS and views; the 2.1 fix, its GDS,
       views and pictures; the patched copy and its synthesis
     - 137 s
     - done
   * - Top: the same, against the 2.0 tile's views for 2.0 and the 2.1
       tile's for 2.1
     - 254 s
     - done
   * - Tile sign-off (``tile_2_1_release_1``), beside the top's layout and
       the own checks
     - 790 s
     - SIGNOFF PASS, 30 checks passed, 4 not applicable
   * - Own checks (``make own-checks-2.1``)
     - 2,169 s
     - all pass
   * - Top sign-off (``top_2_1_release_1``), alone
     - 2,864 s
     - SIGNOFF PASS, 32 checks passed, 2 not applicable

The whole call took 92 minutes and exited 0. The rebuilt 2.0 base
equals release 2.0's layouts by the digests of ``eco/2.1/base_2_0.sha256``,
and the 2.1 DEFs and GDS of both levels equal those of the working build
``w20``, on which the record rows had been written (*Release 2.1, working
build 1*).

The own checks printed::

  PASS base equals release 2.0
  SPARE PASS: 8 groups of 19 cells, FIXED and unmoved, flops on rx_clk and on scan chains, 7 used as listed in build/xtc_tile_2_1/final.def
  SPARE PASS: 9 groups of 19 cells, FIXED and unmoved, flops on fab_clk and rx_clk and on scan chains, 6 used as listed in build/xtc_top_2_1/final.def
  MASK PASS: base layers unchanged, masks changed: M2 V1 V2 M3 V3 M4 V4 M5 (31 s)
  MASK PASS: base layers unchanged, masks changed: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 (146 s)
  RESET4 PASS: control outputs known from rx edge 2 to 217, cfg_in_ready high at edge 19, pt_out_data known from fab edge 2 to 193
  SCAN PASS: 4 chains, 3500 flops, longest 875 (8.75 us load at 100 MHz), every pattern arrived after exactly its chain length
  SCAN PASS: 67 chains, 58049 flops, longest 875 (8.75 us load at 100 MHz), every pattern arrived after exactly its chain length
  VTMIX PASS: SLVT 16.0% of 25095 cells, limit 25%
  VTMIX PASS: SLVT 24.4% of 27703 cells, limit 25%
  Verdict: EQUIVALENT (exit 0)   (equiv-tile-2.1, equiv-top-2.1)
  FLAT PASS: func/ss setup 31.2 hold 21.5, func/ff setup 178.0 hold 8.1, shift/ss setup 7542.9 hold 21.5, shift/ff setup 7689.0 hold 8.1 ps, every driver annotated
  CORRELATION PASS: every class within 5 ps or pessimistic with the tile's Liberty
  TOP VIEWS PASS: 72 of 72 rows within 5 ps, no input to output path in either

with the tile's and the top's floorplan checks, the slice check and the
bump feed point check. The top views check ran with pessimistic rows
failing too, and ``cfg_in_valid``, 19.7 ps pessimistic in 2.0, now agrees
within 0.3 ps.

.. list-table:: Figures against 2.0 (runs ``tile_2_0_release_1``, ``top_2_0_release_1``)
   :header-rows: 1

   * - Figure
     - Tile 2.0
     - Tile 2.1
     - Top 2.0
     - Top 2.1
   * - setup WNS, SS
     - +11.6 ps
     - +11.8 ps
     - +30.2 ps
     - +30.05 ps
   * - hold WNS, FF
     - +8.1 ps
     - +8.1 ps
     - +10.0 ps
     - +10.0 ps
   * - clock slew, TT
     - 32.3 ps
     - 32.3 ps
     - 59.374 ps
     - 59.374 ps
   * - power
     - 14.51 mW
     - 14.51 mW
     - 261.44 mW
     - 261.46 mW
   * - cells added, removed, resized, moved
     -
     - 0
     -
     - 0
   * - nets rerouted
     -
     - 16
     -
     - 17
   * - masks changed
     -
     - M2 to M5, V1 to V4
     -
     - M2 to M6, V1 to V5

Not checked: DRC ran on the command's sample of windows at both levels, as
in 2.0.
