3.0-1250 closure at 800 ps, first round
=======================================

After the trial (``runs/release_3_0_1250_trial_1.rst``) the speed grade was
closed toward its goals at 800 ps with layout and constraint changes only:
no RTL changed, since sizing and Vt won every class that a repair can
change. Each run below is a layout of both levels or of one, judged by the
router's reports and by ``signoff run ... --only
slack,clocks,electrical,power,goals`` (tile) or ``--only
slack,clocks,electrical`` (top), which take 5 to 9 minutes. Builds:
``t1250`` (trials 3 to 7), ``t8`` (trials 8 and 9), ``t10`` (trials 10
to 12) and ``t13`` (trials 13 to 15), each a copy of the one before with
the changed stages made again.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tile (sign-off)
     - Top
   * - 3
     - first pin budgets (each group's outside delay plus half its flat
       slack); at the top's global route, SLVT cells with 15 ps of slack go
       back to LVT (``flow/lib/vt.tcl``)
     - not judged
     - SLVT 22.7% to 5.0% at global route; 2,835 hold cells
   * - 4
     - the same Vt pass in the tile; the top's hold repair pads only ends that
       miss its margin
     - the router read 164 ends failing at global route; the top's ECO
       stopped (its script did not read the router hooks)
     - not judged
   * - 5
     - tile without the Vt pass
     - the recovery's margin fell to -21.4 ps, behind the stage 8 port paths
       that no repair can change, and left 153 ends failing; stopped
     - not judged
   * - 6
     - the tile's recovery margin held at -3 ps or above
     - setup +0.5 ps (``scan_in[3]``), hold +0.9 ps (``scan_in[0]``),
       16.282 mW
     - ``reg_rdata[0]`` into ``u_reg_bus.read_data[0]`` -5.9 ps; 2,027 hold
       cells; SLVT 4.8%
   * - 7
     - pin budgets derived again: 600 ps on every group but ``scan_out``
       (655 ps) and the stage 8 outputs (605 ps); recovery margin floor
       -12 ps; ECO setup margin 5 ps at both levels; the top's Vt pass at
       20 ps
     - setup +0.4 ps (``u_lms.coef_s14[97]`` to ``u_fir.fir_prod_s6``), hold
       +5.9 ps, 16.216 mW
     - ``scan_in[53]`` into ``u_tile_g3_w1`` -6.5 ps; 1,585 hold cells; SLVT
       7.5%
   * - 8
     - the tile's ECO repairs setup to 10 ps
     - setup +7.0 ps, hold +6.1 ps, 16.221 mW
     -
   * - 9
     - the top's ECO repairs hold to 8 ps (10 before), on tile 8
     -
     - slack passes: setup +2.0 ps (``u_tile_g3_w1/eq_data[21]`` into
       ``u_group_g3.sub_sum``), hold +6.9 ps, clock slew 27.8 ps; 1,544 hold
       cells; SLVT 5.3%
   * - 10
     - the tile's Vt pass at 20 ps
     - setup +11.7 ps, hold +6.8 ps, 16.14 mW, SLVT 14.0%: every tile goal
       met
     -
   * - 11
     - the top on tile 10
     -
     - ``scan_in[58]`` into ``u_tile_g3_w2/scan_in[2]`` -16.6 ps; 1,722 hold
       cells
   * - 12
     - the top's ECO repairs setup to 12 ps
     -
     - every slack check passes; setup +1.6 ps (``u_tile_g0_w0/eq_data[20]``
       into ``u_group_g0.sub_sum``), hold +6.9 ps; 1,723 hold cells
   * - 13
     - the stage 8 outputs' budget at 620 ps, to make the tile shorten them
     - setup -4.6 ps on the stage 8 outputs: the tile cannot shorten them;
       withdrawn
     -
   * - 14
     - the top synthesized with late derates of 10% (5% over the layout's)
     -
     - setup -0.2 ps on the same class; withdrawn
   * - 15
     - one more clock buffer on the top registers' side (below)
     -
     - slack and clocks pass: setup +8.2 ps (``scan_in[56]`` into
       ``u_tile_g3_w2``), hold +5.3 ps, clock slew 25.5 ps, port register
       skew 14.8 ps; 1,661 hold cells; SLVT 4.2%

What was found
--------------

- **Power recovery behind a kept path.** The recovery on global routes
  takes its margin from the worst slack reached. Where the worst end is a
  path that no repair may change (the tile's stage 8 outputs, from a fixed
  slice register through a kept port buffer), the margin followed it to
  -21.4 ps and the recovery handed every other path's slack away to that
  depth (trial 5). The tile now holds the margin at -12 ps, the value at
  which trial 2's recovery had left 7 ends failing.
- **Vt back by slack.** The recovery gives nothing back while an end
  misses on the stage's own wires, and the top's share stayed at 22.6%. A
  pass that takes each SLVT cell back to LVT where 20 ps of slack stay
  brings the top to 5% to 8% and the tile from 19.0% to 14.0%; an SLVT
  cell takes about 6% more internal energy and 3% more input capacitance
  than its LVT twin (``NAND2x1`` at TT), and the tile's power fell from
  16.221 to 16.14 mW.
- **Hold cells.** At the top's global route the hold repair padded every
  end to the margin, 1,392 cells for 145 ends that missed it. Padding only
  the missing ends took the top from 2,847 to 1,544 to 2,027 hold cells.
- **Loosened budgets are spent.** A budget looser than the tile needs is
  slack that the tile's power recovery spends: with every group loosened
  by half its flat slack, the tile's ``reg_rdata`` arcs grew and the top
  missed (trial 6). The derivation now only tightens.
- **ECO margins.** The ECO repairs on sign-off's extraction, but the changed
  nets are routed again after it, which cost the tile's worst path 5 ps
  (trial 7). The tile's ECO now repairs setup to 10 ps.
- **The tiles' clock behind the top's.** The top's path from a tile's
  ``eq_data`` pin into ``sub_sum`` took 515 ps (two wire buffers, the
  four-operand add with its carry chain), and the tile's arc 333 ps, of
  which about 177 ps is the tile's own insertion at SS. The H-tree leads
  the registers' tree by about 165 ps, as planned for 3.0's tile, so the
  tiles' registers saw the clock after the top's mean. One more buffer at
  the head of the registers' side (``rx_clk_registers_lag``) moved the
  top's registers by one stage: the stage 8 class went from +1.6 ps to
  over +8.2 ps, and the paths into the tiles, which had 144 ps or more of
  flat slack, gave up the same. It also took some 55 ps off the hold at SS
  of the paths from the tiles into the top, which brought the tile's
  ``reg_rdata`` paths level with the top's own paths into
  ``u_reg_bus.read_data``, where the timing correlation's class figures
  parted: the miss of the first release run. The quick runs of the closure
  do not run that check.
- **The top's scan inputs to the north row of tiles.** ``scan_in`` reaches
  a tile of row 3 through one repeater. The top's hold repair at the tree
  stage put an ``HB4`` (133 ps at SS) and later an ``HB1`` (90 ps) on the
  way, and in the routed top the path kept 81.4 ps of hold slack at FF
  while it missed setup at SS by 8.9 ps (router's timer, trial 11). Hold
  cells put in before routing are never taken out when later stages no
  longer need them. The ECO's setup margin of 12 ps (trial 12) sized or
  took out such cells where setup needed it, and the stage's worst path is
  now such a scan input at +8.2 ps (trial 15).

Where the round ended
---------------------

Trial 10's tile and trial 15's top meet every timing goal that the quick
runs judge. Their flow is commit ``7edf956``; a build from an empty folder
at that commit (``ra``) gave layouts equal to trials 10 and 15 by content,
and its ``--record`` runs and the first release run are in
``runs/release_3_0_1250_1.rst``.
