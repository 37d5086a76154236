Release 2.0, working build 1
============================

The 2.0 flow of both levels was written and run stage by stage in one build
folder, ``w20`` (``/var/cache/xtc-build-20``), starting from an empty folder
at commit ``3a1317d``. Layouts take about a minute for the tile and three
for the top on eight cores, so each fix below was carried through both
levels before the next run. The sign-off runs were made with ``--record``,
which wrote the rows of ``runs/signoff.csv``. This build was not made by one
``make signoff`` from an empty folder, so it does not sign off the release.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Result
   * - ``tile_2_0_signoff_1``
     - first 2.0 tile
     - SIGNOFF FAIL: ``parasitics`` on the eight spare tie nets; ``equiv``,
       ``rtl``, ``structure``, ``crossings``, ``gatesim``, ``power`` and
       ``ir`` stopped in the netlist reader; ``record`` on the new wire
       length
   * - ``tile_2_0_signoff_2``
     - tie nets renamed
     - every check but ``record`` passed (wire length 142,670 um against
       1.1's 139,518)
   * - ``tile_2_0_record_1``
     - spare reach margin, both levels rebuilt
     - SIGNOFF PASS, 28 checks, figures recorded
   * - ``top_2_0_signoff_1``
     - first 2.0 top
     - stopped at ``crossings``: 64 scan inputs taken as asynchronous
   * - ``top_2_0_record_1``
     - scan ports listed by name
     - stopped by the kernel for memory after 21 checks had passed, with the
       own checks, the CI and the views' checks running beside it
   * - ``top_2_0_record_2``
     - the same layout, run alone
     - every check passed but ``faults`` (29 passed), figures recorded
   * - ``top_2_0_faults_1``
     - a fault message without the chain number
     - ``faults`` 9 of 9
   * - ``top_2_0_quick_1``
     - the pass-through spare groups 30 um north of the ``fab_clk`` taps
     - ``slack`` failed (hold -9.9 ps at ``cfg_in_data[13]``), slew 58.9 ps;
       the change was withdrawn and the layout rebuilt, equal to
       ``top_2_0_record_2``'s inputs by SHA-256

What failed and what followed
-----------------------------

* The spare groups' tie nets had the names of their TIELO instances
  (``spare_g0_tie``). The sign-off netlist reader stops on a net and a cell
  of one name::

    ERROR: Cannot add cell `\spare_g0_tie' because a signal with the same name was already created

  and the extraction then found the eight tie nets without parasitics. The
  nets are now ``spare_g<N>_low``.
* The spare check found six registers 20.3 to 20.6 um from the nearest
  group on the routed tile, although placement had drawn the groups to
  19.4 um of every register. Registers move up to 1.3 um in the incremental
  placement and legalization after the spares are fixed. The groups are now
  drawn to 18.5 um, and the register group may move up to 5 um from the
  register block's centre, which gives 18.3 um.
* The top's constraints named the rx_clk scan ports with
  ``get_ports -regexp``. The router and the timer took them, synthesis
  warned that it matched nothing, and the sign-off crossing check took the
  ports as having no input delay::

    fail unlisted/func: 64 crossings with no [[crossing]] entry: scan_in[63] (asynchronous) to u_tile_g3_w3.scan_in[3] (rx_clk)

  The 66 ports of each direction are now listed by name.
* The top's planted fault ``top_chain_mixed_clock`` expected the message
  to name chain 64. The rebuilt top placed the damaged flop in chain 65, so
  the check failed as it should but with another number; the fault now
  expects the message without the chain number.
* The top's clock slew at TT is 59.4 ps against the limit of 60 ps (24.6 ps
  in 1.1), at ``u_passthrough.data_out[117]``: the leaf buffer
  ``clkbuf_leaf_6_fab_clk_east`` was legalized at x = 171 um, 45 um from its
  26 sinks in the east band. Moving the band's spare group 30 um north of
  the ``fab_clk`` tap did not mend it (58.9 ps at another leaf) and broke
  hold at ``cfg_in_data[13]`` by 9.9 ps, so it was withdrawn. The cause is
  open.
* An own-check call given ``PNR_THREADS=4`` found the layout stamps
  changed and rebuilt tile stages with four threads while a sign-off run
  read the tile. Both were stopped and the levels rebuilt at the build's
  eight threads, which gave the same figures as before.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 1.1
     - Tile 2.0
     - Top 1.1
     - Top 2.0
   * - setup WNS, SS, sign-off
     - +24.5 ps
     - +11.6 ps
     - +18.5 ps
     - +30.2 ps
   * - hold WNS, FF, sign-off
     - +7.6 ps
     - +8.1 ps
     - +10.5 ps
     - +10.0 ps
   * - cell area
     - 3,229.5 um2
     - 3,284.4 um2
     - 3,264.6 um2
     - 3,454.3 um2
   * - synthesized cells
     - 22,611 (1.0) and the ECO's 13
     - 22,904
     - 
     - 
   * - spare cells (area)
     - none
     - 152 (19.6 um2)
     - none
     - 171 (22.0 um2)
   * - power, bench workload
     - 14.24 mW
     - 14.51 mW
     - 255.5 mW
     - 261.4 mW
   * - longest scan chain (load at 100 MHz)
     - 3,484 (34.84 us)
     - 875 (8.75 us)
     - 14,127 (141.27 us)
     - 875 (8.75 us)

The tile's worst setup paths are now its transmit symbol inputs into
``u_front.tx_hist_s2`` (+11.6 ps), which sign-off times from the mean
register arrival with the input budget of 75% of the period; in 1.1 they
had 24.5 ps. The tile's synthesized netlist holds 293 cells more than the
1.0 netlist with the 1.1 change, and fills the locked outline to 58.2%.

Placement and global route
--------------------------

At the top's placement the congestion map (``place_congestion.png``) put
the tracks over the tiles, where only M6 and M7 are open, at 70 to 80% use,
densest over each tile row's exchange band, and the channels and bands
under 40%. Global route ended with no overflow on any layer (12.0% of all
resources in use, M6 12.2%, M7 7.9%), and the 64 tile chains' nets run
over their columns on M7. The tile's global route left 134 gcell edges
one track over their capacity after repair, in the FIR's part of the north
band, as 1.0's left 118; detailed routing ended with no violations at both
levels.

Spares and utilization
----------------------

At the floorplan the tile's function fills 3,033.3 um2 of its 5,209.4 um2
core (58.2%). The tile's spares add 19.6 um2, for 58.6% in all. The top's
spares add 22.0 um2 to its own cells.
