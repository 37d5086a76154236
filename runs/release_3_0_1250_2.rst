Release 3.0-1250, second release run
====================================

The 3.0-1250 speed grade is release 3.0's function at 800 ps (1.25 GHz),
for a 60 Gb/s port (*Maratea-XTC architecture*, "Release 3.0-1250: the
1.25 GHz speed grade"). Its first release run met every goal at both levels
with SIGNOFF PASS, but the timing correlation failed on a flaw of the check
itself (*Release 3.0-1250, first release run*). The check was mended and
seen to fail on a bad input, and this second release run, on the same RTL,
constraints and flow, signed the speed grade off.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Time
     - Result
   * - ``rc`` release run
     - a fresh clone of ``67e450d``, ``build/`` linked to the empty folder
       ``/var/cache/xtc-build-rc``: one uninterrupted ``make signoff
       SIGNOFF_FLAGS=--release``
     - 4,201 s
     - tile SIGNOFF PASS (29 checks, 747 s); top SIGNOFF PASS (31
       checks, 2,223 s); every design check passed (1,725 s); exit 0

The layouts of ``rc`` equal those of ``rb`` and of the record runs ``ra``
by SHA-256 (``flow/checks/base_digests.py``: 12 files, the GDS, DEF,
database, netlist and both extractions of each level), so the record rows
that ``ra`` wrote stand for them. Between ``b98c1a6`` and ``67e450d`` only
documents, the runs table and the timing correlation's scripts changed. CI
(``.ci/run`` with an empty HOME) passed on a clean clone of ``20211a9``,
after the release run's documents, in 995 s.

The mended check
----------------

Each session of the timing correlation sorts every endpoint's worst path
into a class. In the first release run the views hid the tile's hold path
into ``u_reg_bus.read_data[3]`` behind a top path 0.1 ps ahead of it, so
the class ``tile_to_top`` compared a scan output with the views against
that register flat (+6.1 ps). Each class's worst path of either session is
now timed in the other as well, and the gap is taken for the class and for
each path (``tests/flat_timing/README.rst``, Timing correlation). In
``rc``::

    tile_to_top   hold   func SS       99.4     98.7     94.0     93.3    +0.7    +0.7    +0.7  agrees
    CORRELATION PASS: every class, and each class's worst path of either session, within 5 ps or pessimistic with the tile's Liberty

The columns are the worst path with the views (``scan_out[51]``) timed with
the views and flat, then flat timing's worst path (``read_data[3]``) timed
with the views and flat, and the gaps for the class and the two paths.
Every other row of the 40 lies within 3.0 ps.

On ``rb``'s layouts (copies, before this run) the mended check failed on a
tile SS view whose ``reg_rdata[3]`` arcs were 10 ps later, reading flat
timing's worst path 10.2 ps optimistic, and on a folder whose second
sessions had left no result. A review of the change found two limits, both
listed in the check's notes: a class path that both sessions hide behind
another class's path at its endpoint is still not compared, and a path is
timed again by its start, tile pins and end, not by its edges.

Figures
-------

Every figure equals the first release run's, since the layouts are the
same, and its comparison with release 3.0 stands (*Release 3.0-1250, first
release run*, Against release 3.0).

.. list-table::
   :header-rows: 1

   * - Goal
     - Tile
     - Top
   * - period at most 0.800 ns
     - 0.8 ns
     - 0.8 ns
   * - setup WNS at SS, at least +5 ps
     - +11.7 ps
     - +8.2 ps
   * - hold WNS at FF, at least +5 ps
     - +6.8 ps
     - +5.3 ps
   * - clock slew at TT, at most 28 and 32 ps
     - 25.1 ps
     - 25.5 ps
   * - port register skew, at most 40 ps
     - 5.2 ps
     - 14.8 ps
   * - power on the bench workload, at most 16.2 and 292 mW
     - 16.14 mW
     - 288.69 mW
   * - SLVT share, at most 20%
     - 14.0%
     - 4.2%
   * - every clock leaf within 10 um of its sinks
     - 7.2 um
     - 4.5 um
   * - flat hold at FF, at least +5 ps
     -
     - +5.3 ps (setup +7.3 ps at SS)
   * - the top's hold cells, at most 2,716
     -
     - 1,661
   * - the tile's floorplan utilization, at most 58.5%
     - 57.67%
     -

The utilization row first read 57.90%, a figure with no run behind it.
The floorplan check gives 57.67% (3,004.4 um2 of cells in 5,209.4 um2) on
the tile's floorplan of ``ra``, ``rb`` and ``rc``, which is one file by
SHA-256.

Base, hand-off and pictures
---------------------------

The layout digests of ``rc`` are ``eco/base_3_0_1250.sha256``, written by
``flow/checks/base_digests.py`` from the release build. ``make
metal-release-faults METAL_BASE_DIGESTS=eco/base_3_0_1250.sha256`` passed
clean ("PASS base equals 3.0-1250", run on build ``ra``, equal to ``rc`` by
content) and failed on each of its five planted faults, in 111 s::

    METAL FAULTS PASS: base digests, tile and top masks and both used-spare lists fail on their faults

The package was made in the release clone at commit ``915f5e3``, which adds
the two release runs to the runs table, by ``make handoff-as-built
HANDOFF_RUN_xtc_tile=tile_3_0_1250_release_2
HANDOFF_RUN_xtc_top=top_3_0_1250_release_2`` (231 s). Both manifests give
release 3.0-1250, a clean tree and the two sign-off runs; every check of
the package passed, and ``make handoff-selftest`` caught 16 of 16 doctored
inputs (50 s)::

    resolved sdc xtc_tile func: PASS (setup WNS 11.7245, setup TNS 0.0000, hold WNS 22.5226, propagated rx_clk/800.000000)
    resolved sdc xtc_top func: PASS (setup WNS 8.1906, setup TNS 0.0000, hold WNS 14.4773, propagated fab_clk/1000.000000 rx_clk/800.000000)
    gds check xtc_top: PASS (xtc_top 226.368 x 544.59 um, 289 cells, none empty, 16 xtc_tile merged)
    port check xtc_top: PASS (19 ports, 1315 bits, clocks fab_clk rx_clk with USE CLOCK, the LEF and 5 Liberty views)

The abstracts have 3.0's pins (``lef_pins_same.py`` against 3.0's package:
1,317 pins and 1,369 port shapes at the top, 318 and 336 in the tile). The
package holds the views at 800 ps that the integration notes describe
(*Maratea-XTC integration notes*). A dry run of the package on ``rb``'s
layouts, before the release run, gave the same ten Liberty views by
SHA-256.

The pictures ``doc/images/xtc_top_3_0_1250.png``,
``doc/images/xtc_tile_3_0_1250.png`` and
``doc/images/xtc_top_3_0_1250_leaves.png`` are ``rc``'s, made by ``make
doc-images`` in the release clone. They equal ``rb``'s pixel for pixel.

Weaknesses
----------

- The top's hold at FF is +5.3 ps and its setup +8.2 ps, and the tile's
  power is 16.14 mW against 16.2 mW: all near their goals.
- The tile's pin budgets were derived from routed layouts, not at global
  route, and the stage 8 outputs keep the tile's own goal (*Release
  3.0-1250, first release run*, Weaknesses and misses).
- Hold cells put in at the tree stage are not taken out when later stages
  no longer need them.
- DRC is sampled, and mutants 5 (tile) and 101 (top) survive, as in 3.0.
- The timing correlation's two limits above.
