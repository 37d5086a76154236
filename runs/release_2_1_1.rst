Release 2.1, working build 1
============================

The 2.1 fix of both levels was written and run in the working build ``w20``
(``/var/cache/xtc-build-20``), whose 2.0 layouts equal release 2.0's by the
digests of ``eco/2.1/base_2_0.sha256``. An ECO stage takes seconds and a
level's whole 2.1 layout, views and GDS one to two minutes, so every change
below was carried through both levels. This build was not made by one
``make signoff`` from an empty folder, so it does not sign off the release.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Result
   * - ``tile_2_1_trial_1``
     - first 2.1 tile, ``eq_valid`` through a spare inverter on the stage 8
       valid register's QN
     - every check passed but ``faults`` (the spare check had no used list
       yet) and ``record``; frozen 0 cells changed, 17 nets rerouted
   * - ``top_2_1_trial_1``
     - first 2.1 top with ``cfg_in_ready``'s gate on the register's
       inverter
     - 29 checks passed, frozen 0 cells changed and 17 nets rerouted, clock
       slew 59.374 ps; ``levels`` failed on the tile's trial, ``faults`` on
       the 2.0 reset fault (below), and ``record``
   * - ``tile_2_1_record_1``
     - the fix as released, ``eq_valid`` taken behind the port's inverter
     - SIGNOFF PASS, 29 checks, 12 of 12 faults, figures recorded
   * - ``top_2_1_record_1``
     - the same build
     - 27 checks passed and figures recorded; ``power``, ``ir`` and
       ``levels`` stopped because the tile's run had been given another
       folder than the one the configuration reads, and ``faults`` on the
       reset fault's message (below)
   * - ``top_2_1_record_2``
     - the tile's report in its folder, the fault's message changed
     - ``power``, ``ir``, ``levels``, ``faults`` and ``goals`` alone, with
       ``--record``

What failed and what followed
-----------------------------

* The frozen check's start was the routed 2.0 database. Sign-off's own
  OpenROAD cannot read the router's databases::

    error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

  The start is the routed 2.0 DEF, which holds the same layout.
* The spares and their tie nets are ``dont_touch``, and the database
  refuses to disconnect their pins (``ODB-0370``, ``ODB-0372``). The ECO
  script lifts the mark for each spare it takes and its tie net, and puts
  it back.
* The top's first route took the address NAND from ``spare_g5``. The
  router left four violations after 35 rounds::

    violation type: Lef58SpacingEndOfLine
        srcs: net:_01346_ net:eco_revision_upper_n
        bbox = (119.5430, 539.2620) - (119.5690, 539.2800) on Layer M2
    violation type: Open
        srcs: net:spare_g5_low

  The pins of that NAND, its neighbour OR2 (still tied) and the held wires
  above leave no room on M2. Swapping the NAND's inputs gave the same
  errors. Taken from ``spare_g4``, beside the read data registers, the NAND
  routed with none, and the decode still uses only the two north band
  groups.
* ``cfg_in_ready``'s gate was first moved to the port buffer's input. The
  top's views then agreed with its own timing on all 72 rows, but the
  port's clock-to-output rose 20.2 ps at SS, because the last hold buffer
  before the port now drove the gate too. On the register's inverter,
  ahead of both hold buffers, it rose 16.4 ps, and the decoder's own path
  to the header gate gained 77 ps. That is the released form.

  .. list-table:: ``cfg_in_ready`` on the open extraction
     :header-rows: 1

     * - Layout
       - Port clock-to-output, SS max
       - Port, FF min
       - Handshake gate to header gate, SS arrival
       - Hold into ``write_pending``, FF
     * - 2.0
       - 639.1 ps
       - 334.4 ps
       - 747.9 ps
       - 100.9 ps
     * - gate at the port buffer's input
       - 659.3 ps
       - 339.8 ps
       - 717.3 ps
       - 85.4 ps
     * - gate on the register's inverter
       - 655.5 ps
       - 339.4 ps
       - 670.6 ps
       - 65.4 ps

* The tile first took ``eq_valid`` through a spare inverter on the stage 8
  valid register's QN. The 18 um wire to the register group cost the
  ``eq_valid`` port path 30.3 ps of setup slack at SS (53.2 to 22.9 ps).
  Behind the port's existing inverter, which drives harder than the
  register's QN, it costs 23.1 ps (30.1 ps left), and one spare fewer is
  used.
* The 2.1 checks' folders were named from a variable that ``eco/eco.mk``
  sets, which the make files read after the checks' own. The first runs of
  the scan check and the top views check wrote under ``/checks`` and
  ``/top_views``. They were removed, the variable got a default where the
  checks read it, and both runs were made again. One comparison of 2.0's
  views was run by hand on ``r4``'s folder and rewrote its
  ``top_views.txt``, with the same content (compared byte for byte with the
  working build's copy).
* The four-state reset fault of 2.0 removes four lines of the decoder, so
  the 2.1 patch no longer applies without an offset, and ``make
  eco-source`` stops before the simulation. The 2.1 fault
  (``tests/faults/group_ctrl0_no_reset_2_1.patch``) gives ``GROUP_CTRL0``
  the request data in its reset branch and keeps the line count. The check
  then fails as it should::

    reset4: dec_valid is 0001 after rx edge 41 with every group disabled
    RESET4 FAIL: 184 unknown or wrong control output samples

  Its first expected message, ``RESET4 FAIL``, also stands in the text of
  the check's own recipe, which make prints, so the faults check found it
  without the fault too and failed. The message is now ``unknown or wrong
  control output samples``, which only the simulation prints.

Figures of the trials against 2.0
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 2.0 (``r4``)
     - ``tile_2_1_trial_1``
     - Top 2.0 (``r4``)
     - ``top_2_1_trial_1``
   * - setup WNS, SS
     - +11.6 ps
     - +11.8 ps
     - +30.2 ps
     - +30.1 ps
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
     - 14.507 mW
     - 14.508 mW
     - 261.44 mW
     - 261.45 mW
   * - cell area
     - 3,284.4 um2
     - 3,284.4 um2
     - 3,454.3 um2
     - 3,454.3 um2
   * - cells added, removed, resized, moved
     -
     - 0
     -
     - 0
   * - nets rerouted
     -
     - 17
     -
     - 17
