Sign-off from an empty build 2
==============================

``make signoff`` now builds release 1.0 of both levels, applies the 1.1 ECO
and signs off release 1.1. It was run on a fresh clone of commit
``80d75fa`` with ``build/`` linked to a new, empty folder under
``/var/cache`` (run ``r3``). Nothing was reused.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Tile: 1.0 synthesis and layout, the 1.1 ECO and views, the patched
       RTL's synthesis
     - 134 s
     - done
   * - Top: 1.0 synthesis and layout, the 1.1 top
     - 256 s
     - done
   * - 1.1 tile sign-off (``tile_1_1_signoff_1``)
     - 888 s
     - SIGNOFF FAIL, 29 passed, failed only ``record``: "runs/signoff.csv
       has no row for xtc_tile_1_1"
   * - Own checks of 1.1
     - 1,444 s
     - all pass
   * - 1.1 top sign-off (``top_1_1_signoff_1``)
     - stopped
     - ``frozen``: "frozen.start is the final layout itself"

The 1.0 tile and top GDS of ``r3`` equal those of the 1.0 release
byte for byte, and the 1.1 tile equals that of the working build.

What failed and what followed
-----------------------------

* The record had no rows for the new configurations. A ``--record`` run of
  the bench, size, slack, power, placement, routing, exceptions and
  constrained checks on ``r3`` wrote them for both levels, and the rows
  were committed (``10ad417``).
* The 1.1 top's stage copied the 1.0 top's DEF, so the ``frozen`` start
  and the final layout were one file's bytes, and the command refused the
  check. The top's run was stopped, which also ended the make call. The
  stage now writes the database, DEF and netlist from the 1.0 database,
  the DEF with a first comment naming the release; ``frozen`` then compares
  the two layouts item by item and passed 4 of 4 (``798a461``). In ``r3``
  only that stage and the ones after it were made again, by
  ``make top-1.1`` (the content stamps saw no other change), and the own
  checks of 1.1 were run again on the new files.
* The 1.1 tile's first ``--release`` run failed ``record`` on the one
  figure that the first record run had not written (``timed_endpoints``),
  which the ``constrained`` check gives.

The release runs of both levels were then made on ``r3``
(*Maratea-XTC sign-off record*, Release 1.1).
