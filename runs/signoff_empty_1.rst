Sign-off from an empty build 1
==============================

``make signoff`` was run twice on a fresh clone of the repository, each time
with ``build/`` linked to a new, empty folder under ``/var/cache``. Nothing
was reused: synthesis, both layouts, the views, both sign-off runs and the
own checks were made in the run. The top now names the routed tile's views,
GDS and its own netlist as prerequisites, so one make call builds the tile
first. The placed tile's stand-in views are no longer made.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - ``r1``, commit ``b367885``
     - ``r2``, commit ``d6e8e7c``
   * - Tile: synthesis, layout to GDS, views
     - 48 s
     - 62 s
   * - Top: synthesis, layout to GDS, views
     - 95 s
     - 118 s
   * - Tile sign-off
     - 1,124 s, SIGNOFF PASS
     - 835 s, SIGNOFF PASS
   * - Own checks
     - 1,421 s, all pass
     - 895 s, all pass
   * - Top sign-off
     - killed after 204 s
     - 1,048 s, SIGNOFF FAIL on ``record`` only

In ``r1`` the top's sign-off ran beside the own checks, whose flat timing
runs two timer sessions of 6 GB each, while other runs were also on the
machine, and the kernel stopped it for memory (exit 137). ``make signoff``
now runs the own checks beside the tile's sign-off and the top's sign-off
alone. Between the two runs the ECO stage and the views moved to the open
extraction (*Timing views 1*), so ``r2`` is the run that counts.

In ``r2`` every check of both levels passed but the top's ``record``,
which held the new figures against those of ``top_signoff_1``::

  FAIL  record       17 of 18 items passed, 0 s
        fail setup_slack_ns: 0.02167, recorded as 0.043492 (within 0.0178)
  SIGNOFF FAIL xtc_top (not signed off): 29 passed; failed: record

The move was expected. The top's setup slack read with the tile's views fell
from +43.5 to +21.7 ps because the views are now timed on sign-off's
extraction and flat timing gives the same figure (+24.2 ps). Its hold
slack rose from +3.3 to +10.5 ps through the ECO stage. The figures were
then recorded by the release runs (*Maratea-XTC sign-off record*), made on
this same build.

Figures against ``runs/signoff.csv``
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile recorded
     - Tile ``r2``
     - Top recorded
     - Top ``r2``
   * - Setup slack, SS
     - +18.9 ps
     - +24.4 ps
     - +43.5 ps
     - +21.7 ps
   * - Hold slack, FF
     - +7.1 ps
     - +7.6 ps
     - +3.3 ps
     - +10.5 ps
   * - Cell area
     - 3,248 um2
     - 3,228 um2
     - 3,303 um2
     - 3,265 um2
   * - Wire length
     - 139,666 um
     - 139,518 um
     - 666,895 um
     - 655,513 um
   * - Power
     - 14.36 mW
     - 14.22 mW
     - 257.7 mW
     - 255.2 mW
   * - Synthesized cells
     - 22,611
     - 22,611
     - 13,654
     - 13,657

The own checks of ``r2``::

  SCAN PASS: 6 chains, 57775 flops, every pattern arrived after exactly its chain length
  VTMIX PASS: SLVT 16.4% of 24462 cells, limit 25%
  VTMIX PASS: SLVT 17.0% of 26557 cells, limit 25%
  FLAT PASS: func/ss setup 24.2 hold 26.9, func/ff setup 224.4 hold 7.6, shift/ss setup 7546.2 hold 26.9, shift/ff setup 7735.4 hold 7.6 ps, every driver annotated
  CORRELATION PASS: every class within 5 ps or pessimistic with the tile's Liberty

The slice check, the tile and top floorplan checks, the feed points, the
tile's scan shift and the four-state reset passed too. The earlier figure of
53 minutes for ``make signoff`` came from a build folder that already held
synthesis, both layouts and the views of earlier runs, so make redid only
what was out of date there. Most of its time went to the two sign-off runs
and the own checks.
