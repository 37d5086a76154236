Maratea-XTC design review
=========================

The plan was reviewed against the requirements before any RTL was written,
by reviewers who had no part in it and worked concrete cases through it.
A second reading of the plan added the cases S1 to S4. Each row gives the
failing case, its severity, the fix that is now in the specification, and
the test or run that covers it. Bench runs are named by their ``+test``
plusarg, and model tests by their pytest name.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - high
     - A synchronous reset never reaches registers behind a closed clock
       gate, so configuration registers, integrators and the valid bits of
       a disabled group keep their power-up values, and ``dec_valid`` is X
       in a four-state simulation.
     - Every clock gate's enable is ORed with the retimed reset. Valid
       registers run on the ungated ``rx_clk``.
     - four-state reset check (``make check-reset4``); bench ``reset_rx`` (reads
       back every register after reset) and ``reset_both`` (random start)
   * - R2
     - high
     - A group disabled mid-traffic freezes its valid bits at 1 behind its
       gate, its integrators keep adding the last update, and on re-enable
       the history holds stale samples while valid is high.
     - Valid on the ungated clock; on a disable valid clears first and the
       clocks stop two cycles later; the registered enable is part of
       every update's qualifier; after a restart valid waits for seven new
       history words.
     - bench ``group``; bench ``config`` (``SKEW`` and ``PHASE`` writes
       mid-traffic)
   * - R3
     - high
     - With the error defined as output minus target, adding
       ``sgn(ew) * r`` raises a gain that is already too high. Model and
       RTL would agree, so bit-exact tests pass.
     - The integrator subtracts ``rnd(S / 2^(MU+4))``.
     - model test ``test_main_tap_converges_from_off_target``; bench ``model`` (a mis-set main
       tap converges bit-exact with the model)
   * - R4
     - high
     - A reset between a header and its data word makes the data word
       decode as a header, and every later packet is off by one word. A
       header in the first cycle after reset can be accepted while the
       decoder is still in reset.
     - Headers have bit 15 set and data words bit 15 clear; a stray data
       word is dropped and a header aborts a pending write.
       ``cfg_in_ready`` is held low while the decoder is in reset.
     - bench ``reset_rx``
   * - R5
     - medium
     - A read that no unit answers leaves ``cfg_in_ready`` low for ever.
     - Every read header gets exactly one reply; reads of target 31,
       targets 17 to 30 and unused addresses return zero.
     - bench ``config``
   * - R6
     - high
     - With transmit regressors of +-1 or +-3 the near-end taps never move
       at useful ``MU`` and converge to under 5% of full scale.
     - A transmit symbol enters the FIR and the LMS as 16 times its level.
     - model test ``test_near_end_cancelled``; bench ``workload`` includes
       near-end coupling
   * - R7
     - medium
     - Cross taps on aligned samples miss coupling that enters near the
       receiver, at a lag of ``SKEW_j - SKEW_i`` outside 0 to
       ``CROSS_TAPS-1``.
     - No change of structure: the exchange of aligned samples and the tap
       count are fixed. The specification states the window and the model
       records the residual for one lag outside it.
     - model tests ``test_far_end_in_window_cancelled`` and
       ``test_far_end_out_of_window_limit``
   * - R8
     - high
     - The tile's northern third is overfull (84% before the LMS
       arithmetic, clock gates and repair) while the other two sit at 26%
       and 9%.
     - The three bands are sized from the first synthesis's area of their
       units at 58%; exchange pins move with the middle band.
     - tile floorplan check (band densities) in CI; runs ``tile_place_1``
       and ``tile_route_1``
   * - R9
     - high
     - Stage 9 cannot hold the inverse Hadamard transform, the slicers and
       the errors in 889 ps.
     - Stage 9 registers ``s_k`` and ``d_k``; the error path takes stage
       9b beside the decision register, so the receive latency is
       unchanged.
     - placed and routed timing of the top's group logic at SS (runs
       ``top_place_3`` and ``top_route_1``)
   * - R10
     - high
     - The update has one cycle from the ``err_sign`` register to the
       integrator, about 1,390 ps of logic.
     - ``rnd(S / 2^(MU+4))`` is registered before the integrator adds it;
       the regressor delay line is lengthened to match the 9-word loop.
     - placed and routed timing of the tile at SS (runs ``tile_place_1``
       and ``tile_signoff_1``); model test
       ``test_convergence_at_loop_delay``
   * - R11
     - medium
     - North-edge outputs were said to miss their budget because of the
       clock tree's insertion delay.
     - Rejected as stated: port budgets count from the mean clock arrival
       at the registers. The ``rx_clk`` tree is a trunk to the die's
       centre and a balanced H-tree, which bounds the spread of the port
       registers around the mean.
     - sign-off clocks and timing checks at the top (run
       ``top_route_1``); flat timing of the hierarchy
   * - R12
     - medium
     - With ``fab_clk`` entering at a corner, the pass-through's port
       registers spread far around their mean.
     - ``fab_clk`` enters at mid-height on the west edge, the pass-through
       pins sit in the middle 280 um of the west and east edges, and the
       clock runs in a spine along the channel between rows 1 and 2.
     - top clock tree (run ``top_cts_1``); port skew in sign-off

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - S1
     - high
     - The LMS cannot see a common offset on the taps at one lag in all
       four tiles of a group: every ``z_j`` moves alike and rows 1 to 3 of
       ``H`` cancel it, while the sign updates still move it. It walks
       until coefficients and then ``z`` saturate, far beyond any short
       simulation.
     - Each integrator leaks one LSB towards its reset value on a
       programmable tick (``ADAPT.LEAK``).
     - model tests ``test_leak_pulls_common_offset_back`` and
       ``test_leak_holds_unseen_directions`` (120M words, marked long), and
       bench ``model`` with the leak case
   * - S2
     - medium
     - The transmit taps' lags and the alignment of ``tx_symbol`` to the
       ADC samples were undefined. Taps on ``u[n]`` and ``u[n-1]`` leave
       half of the near-end coupling at ``PHASE`` 8.
     - The transmit taps are on ``ua[n+1]`` and ``ua[n]``, which the
       look-ahead covers, and symbol ``m`` is presented in the cycle and
       lane of the first ADC sample that it couples into.
     - model test ``test_transmit_taps_follow_interpolator``
   * - S3
     - high
     - Clearing both pass-through stages from a twice-retimed
       ``fab_rst_n`` drops the first two words after release.
     - Stage 1 has no reset; stage 2 is cleared by ``fab_rst_n``
       registered once, so the reset travels with the data.
     - bench ``reset_fab``
   * - S4
     - high
     - ``cfg_in_ready`` stays high in the first cycle of the decoder's
       reset, so a word is accepted and lost.
     - ``cfg_in_ready`` is cleared while either retiming flop is low, so
       it falls together with the decoder's reset.
     - bench ``reset_rx``

Release 2.0 review
------------------

The plan for release 2.0 (a new base of both levels with short scan chains
and spare cells) was read against the requirements before its first
script. Three faults were found, and the plan carries their fixes.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix in the plan
     - Test or run that covers it
   * - T1
     - high
     - Every spare, flops included, was to be ``dont_touch``. A
       ``dont_touch`` flop stops the clock tree builder, so neither level
       would pass its clock tree stage.
     - Spares are fixed. Spare gates and the TIELO are also
       ``dont_touch``, spare flops are not.
     - the clock tree stage of both levels with the spares in, and the
       spare check on the routed layouts, which finds every spare fixed at
       its placed site
   * - T2
     - medium
     - Spare flops with clock, data and scan tied off and on no chain. The
       first fix to use one would have to join it to a leaf of a balanced
       clock tree by metal and splice it into a chain, or leave a
       functional register outside scan.
     - Spare flops are sinks of the free-running branch of the clock around
       them, take ``scan_en``, and are stitched into the nearest chain with
       D tied low. Tile chains become 875 flops, the top's own 734, 734
       and 581.
     - the scan shift simulation through all 4 tile and 67 top chains, spare
       flops counted, and the spare check, which traces each spare flop's
       clock to its port
   * - T3
     - medium
     - The group was counted as 18 cells but holds 19 with its TIELO. None
       serves the function until a fix uses it, and the plan did not say
       so.
     - A group is 19 cells. The documents state the spares' purpose and
       that they are the block's only cells without function, and the
       function's cell counts leave them out.
     - the spare check, which expects 19 cells a group, this table and the
       hand-off note (*Maratea-XTC integration notes*, spare cells)

Release 2.1 review
------------------

The plan for release 2.1 (a metal-only fix on the 2.0 base that adds a tile
``STATUS`` register and a top ``REVISION`` register, moves the
``cfg_in_ready`` handshake gate off the port net and tries to win back
clock slew at the top) was read against the requirements, the plan and the
2.0 specification and interface before its first script. Five faults were
found, and the plan carries their fixes.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix in the plan
     - Test or run that covers it
   * - U1
     - high
     - M1 held in the frozen check. Every connection to a spare's M1 pin
       adds a V1 via whose M1 enclosure counts as an M1 shape, so the
       frozen check fails at both levels, and a shape-by-shape GDS compare
       lists M1 as changed.
     - M1 is not a held layer. ``base_layers`` holds the cells, and the top
       holds M8 and M9. The mask check merges each layer before its XOR and
       says whether M1 changed, and only by via enclosures on existing
       pins.
     - the 2.1 ``frozen`` check of both levels, and the mask check's layer
       list and its planted fault
   * - U2
     - medium
     - A reroute of the ``fab_clk`` east leaf to 57 ps assumed a free layer.
       Over tile column 3 only M6 and M7 are open and M8 is held, so only a
       wider M6 wire remains, with more load on the same buffer. The goal
       was never estimated.
     - The wider M6 leaf is estimated on a scratch copy with extracted RC
       and the goal set from it. If metal cannot win margin, 59.4 ps stands
       and the next base mends the leaf.
     - ``make top-leaf-estimate`` (``runs/fab_clk_leaf_2_1.rst``), which
       left the net alone, and the top's 2.1 clock slew goal of 59.4 ps
   * - U3
     - low
     - A spare buffer in series on ``cfg_in_ready`` adds a buffer delay to
       an output arc that chip integration has timed, and spends a spare.
     - The internal gate's input moves in metal to the register side of the
       port buffer, with no cell.
     - the 2.1 top views against the top's own timing on every row,
       ``cfg_in_valid`` included, with pessimistic rows failing too
   * - U4
     - low
     - The planted fault on group 4's XOR2 would not be caught if 2.1 used
       that cell, and the faults check would fail.
     - Planted spare faults sit on spares that 2.1 leaves free.
     - the 2.1 ``faults`` check of both levels
   * - U5
     - low
     - No digest of the 2.0 layouts was committed, so "the rebuilt base
       equals 2.0" had no reference.
     - The 2.0 GDS, netlist, SPEF and DEF digests are recorded first, from
       the 2.0 build or a rebuild at its release commit, saying which.
     - ``eco/2.1/base_2_0.sha256`` from the 2.0 release build, and the
       digest check in the 2.1 release run

Release 3.0 review
------------------

The plan for release 3.0 (a new base of both levels that carries the 2.1
function in its RTL and mends the top's clock slew and SLVT share) was
read against the requirements, the plan, the 2.1 records and the project's
make targets and flow scripts before its first script. Three faults were
found, and the plan carries their fixes.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix in the plan
     - Test or run that covers it
   * - V1
     - high
     - Once the 2.1 function is in ``rtl/``, the 2.1 patches no longer
       apply, so CI's 2.1 model tests and patch step fail on every
       landing, and ``make signoff`` (2.1), ``make signoff-2.0`` and the
       2.0 base check rebuild from sources that are no longer 2.0's.
     - Main holds the 3.0 sources only. 2.1 and 2.0 rebuild from their
       release commits, ``make signoff`` means 3.0 with its misses
       pending, and the comparison with 2.1 reads the 2.1 release commit
       once.
     - ``make ci`` on a clean clone of the first 3.0 landing; the 3.0
       trial's ``make signoff`` (*3.0 trial layout*); ``make compare-2.1``,
       run again from the 3.0 release commit (*Comparison of the 3.0
       sources with release 2.1*); the 3.0 release run (*Release 3.0*)
   * - V2
     - medium
     - Running every 2.1 own check on 3.0 includes the 2.0 digest check,
       the mask check and the used-spare list, each of which must fail on
       a new base.
     - The own checks are split into design checks, run on 3.0 with no
       spare used, and metal-release checks, run only for a metal-only
       release against its base's digests.
     - ``make own-checks`` on the 3.0 trial and in the 3.0 release run;
       ``make metal-release-faults``, where each metal-release check passes
       clean and fails on its planted fault, in the release against the
       committed 3.0 digests (*3.0 trial layout*, *Release 3.0*)
   * - V3
     - medium
     - The ``cfg_in_ready`` fix was put in the RTL, which must stay
       equivalent to 2.1, while the top's clock tree stage buffered every
       port net ahead of all its loads, so the same RTL through the same
       flow rebuilds 2.0's topology and ``cfg_in_valid``'s 19.7 ps view
       error.
     - A flow step buffers each output port on its port pin only, so the
       gate stays on the register's side, and an own query fails any
       output port buffer that drives another load.
     - ``make top-check-port-buffers`` on the routed trial and release
       tops and its planted fault ``top_port_buffer_load``; ``make
       top-view-correlation`` on the trial and the release, all 72 rows

Release 3.0-1250 review
-----------------------

The plan for the 3.0-1250 speed grade (release 3.0's function at 800 ps)
was read against the requirements, the plan, the 3.0 release record and the
project's constraints, configurations, bench and flow. Five faults were
found, and the plan carries their fixes. The last column says what has run
and where.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix in the plan
     - Test or run that covers it
   * - S1
     - high
     - The tile's outline has 0.5% of area headroom (the floorplan check's
       window ends at 58.5%), and synthesis at 800 ps would push the
       floorplan area out of it.
     - Synthesis keeps 3.0's area; speed comes from sizing and Vt after
       placement and from RTL that moves logic without adding it.
     - The trial's floorplan check: 59.37% when the tile was synthesized
       at 800 ps, 57.84% when synthesized for 889 ps
       (``TILE_SYNTH_PERIOD``) (*3.0-1250 trial at 800 ps*), and 57.67%
       in the release build ``rc`` (*Release 3.0-1250, second release
       run*, Figures)
   * - S2
     - medium
     - A second ``+period_ns=0.800`` bench argument leaves no run at the
       design file's period, and without it the workload runs at 889 ps
       against the SDC's 800 ps.
     - ``rx_clk``'s ``period_ns`` and ``target_ns`` are 0.800 in both
       design files; no bench argument sets the period.
     - Both design files at 0.8 ns and the bench's ``plusargs`` unchanged;
       the bench and power checks of both levels at 800 ps in the record
       runs (``ra``) and both release runs (*Release 3.0-1250, second
       release run*): 16.14 mW and 288.69 mW.
   * - S3
     - medium
     - 3.0's SLVT goal of 15% and the plan's 20% disagree, the planted Vt
       faults (17%) would pass at 20%, and the period fault patches a line
       that no longer exists once the period is a variable.
     - One bar of 20%, planted faults at 22%, the period fault rewritten
       against the variable in the same commit as the SDC change.
     - ``VTMIX_LIMIT`` 20, both Vt faults at 22% and
       ``tests/faults/rx_clk_period_cut.patch`` patching ``set rx_period``
       (commit of the SDC change); the ``faults`` check passed at both
       levels in the record runs and both release runs, the period fault
       included at the release bars (*Release 3.0-1250, second release
       run*)
   * - S4
     - medium
     - The plan's examples of RTL moves gain nothing; the worst classes are
       the top's ``err_sign`` cone and the tile's coefficients into the FIR
       products and LMS update sum.
     - Both named as RTL candidates, with the ``TARGET`` hazard stated.
     - The trial's classes: ``err_sign`` -275.1 ps at placement and
       -42.1 ps at global route before repair, won by Vt; the tile's
       classes won by sizing. No RTL change was called for
       (*3.0-1250 trial at 800 ps*); ``make units-3.0`` passes
   * - S5
     - low
     - The tile's pin budget cannot be derived from the top's global route
       inside the release build.
     - Budgets derived once in the trial, from the worst of the 16
       instances, committed as constants per pin group in the tile's SDC
       and configuration.
     - ``make tile-pin-budgets``, ``tests/flat_timing/derive_budgets.py``
       and the constants in ``constraints/xtc_tile_func.sdc`` and
       ``signoff/xtc_tile.toml`` (*Maratea-XTC physical plan*, "Pin
       budgets of the 3.0-1250 speed grade"); derived from the routed
       layouts, not at global route, for the reason that the physical plan
       gives

Release 3.0.1-1250 review
-------------------------

The LMS gate of release 3.0.1-1250 was read against the specification, the
locked testbench, the RTL and the routed tile of build ``ra``. It was
worked through disables of 2 to 14 edges, disables overlapping a tile
reset, a ``SKEW`` or ``PHASE`` change, integrator writes and ``ADAPT`` and
``MU`` writes, with the RTL run beside a copy whose tile and group gates
are held open and compared at every edge (about 20,000 update edges a
seed, six seeds). No fault of the function was found. The RTL of 3.0-1250
failed the same comparison. Two faults of the checks were found.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run that covers it
   * - L1
     - low
     - ``make check-lms-gate`` compared only ``err_sign_s11``,
       ``y_line_s11`` and ``upd_s12``, so a tile with ``ua_line_s11`` or
       ``y_line_old`` back on the datapath clock passed it.
     - The check compares every stage 11 register and both update
       registers.
     - ``make check-lms-gate``: 40 and 719 errors on those two tiles,
       pass on the RTL
   * - L2
     - low
     - The verification notes gave the mutant draws of the first form of
       the gate (lines covered, survivors and their line numbers).
     - The draws of the present RTL.
     - runs ``tile_design`` and ``top_design`` (*Maratea-XTC verification
       notes*, Draws with the LMS gate)

Not covered by the review: shift-mode timing, operation with ``scan_en``
high, gate-level simulation and the spec's rule for an integrator write
against an update, which the comparison with the same RTL cannot test.
