Maratea-XTC release notes
=========================

Maratea-XTC has seven signed-off releases, newest first below. The rebuild
command of each is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of its release commit with an empty build folder. Releases 3.0.1-1250,
3.0-1250, 3.0, 2.1 and 2.0 were built and signed off by that call. For 1.1 and 1.0 the
call has not been run whole: their release runs were made on the build of
a plain ``make signoff``, as their sections say. Every release passed the
sign-off command with the release bars at both levels and every design
check of its day.

==========  ===========  =============  ===========================================================
Release     Commit       Release build  Sign-off runs
==========  ===========  =============  ===========================================================
3.0.1-1250  ``2d35c1c``  ``re``         ``tile_3_0_1_1250_release_1``, ``top_3_0_1_1250_release_1``
3.0-1250    ``67e450d``  ``rc``         ``tile_3_0_1250_release_2``, ``top_3_0_1250_release_2``
3.0         ``1476b5d``  ``r7``         ``tile_3_0_release_1``, ``top_3_0_release_1``
2.1         ``369481b``  ``r5``         ``tile_2_1_release_1``, ``top_2_1_release_1``
2.0         ``6698696``  ``r4``         ``tile_2_0_release_1``, ``top_2_0_release_1``
1.1         ``5285a9f``  ``r3``         ``tile_1_1_release_1``, ``top_1_1_release_1``
1.0         ``cbc8619``  ``r2``         ``tile_release_1``, ``top_release_1``
==========  ===========  =============  ===========================================================

Releases 3.0 and 3.0-1250 carry a fault of the LMS that release 3.0.1-1250
mends: a group disable whose registered ``grp_en`` stays low for exactly
three edges applies the update of the word before the last valid one.

Release 3.0.1-1250
------------------

Release 3.0.1-1250 is release 3.0-1250 with the tile's LMS fault mended,
closed at 800 ps (1.25 GHz) as a new base layout of both levels. A group
disable whose registered ``grp_en`` stayed low for exactly three edges
applied the update of the word before the last valid one, because the
datapath gate missed the one edge at which the last valid word entered
stage 11 while its valid bit, on the free clock, took it (*Release
3.0.1-1250, the LMS gate*).

What changed
~~~~~~~~~~~~

* The tile has a fourth clock gate, ``u_gate_lms``, for the LMS stage 11
  registers alone (the error signs and the regressor line's two stage 11
  words, 280 registers). Its enable adds ``grp_en_d3``, so it closes one
  edge after the datapath gate. The datapath gate and its stop, two cycles
  after the valid clear, are unchanged. ``REVISION`` still reads ``0x30``,
  which the locked testbench holds.
* The testbench is the locked one, whose group run adds the three-edge
  disable of group 2 and a read of every integrator of its tiles. ``make
  check-lms-gate`` checks the gate's registers at every edge of 48
  disables. ``make units-3.0`` declares the three tile units changed.
* The tile is synthesized at the grade's 800 ps with high search effort,
  which keeps 3.0's area (57.54% at the floorplan). At medium effort the
  changed text drew a netlist whose layouts read 16.41 to 16.62 mW, over
  the 16.2 mW goal.
* The tile's ECO repairs hold to 8 ps, and the top's ECO repairs only the
  nets that miss a slew or capacitance limit.
* The tile has 3,501 scan flops, so its chain 3 holds 876 flops, and the
  floorplan checks take each chain's length from the flop count.

Release run
~~~~~~~~~~~

Build ``re`` is one uninterrupted ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of ``2d35c1c``, with ``build/`` linked to an empty folder.
It built both levels from RTL and exited 0 after 8,606 s.

* ``tile_3_0_1_1250_release_1``: SIGNOFF PASS, 29 checks passed and 5 not
  applicable, 1,492 s.
* ``top_3_0_1_1250_release_1``: SIGNOFF PASS, 31 checks passed and 3 not
  applicable, 4,555 s.
* The design checks (``make own-checks``) all passed, in 3,493 s.

The record rows were written first by ``--record`` runs on build ``ra``,
whose layouts equal ``re``'s by SHA-256. In the tile's record run the
planted fault ``tile_leaf_moved`` failed on a leaf name that the new
netlist no longer had, and the top's run failed ``levels``, which reads the
tile's run; the fault was mended before the release commit.
``signoff/pending`` is empty.

Figures
~~~~~~~

The table holds the figures of 3.0.1-1250 (build ``re``) and of 3.0-1250
(build ``rc``), from the sign-off runs and the design checks of each
release call. The utilization is the floorplan check (``make
tile-check-floorplan``) on each build's tile floorplan.

=================================================  ======================  =====================
Figure (limit or goal of 3.0-1250)                 3.0.1-1250 (tile, top)  3.0-1250 (tile, top)
=================================================  ======================  =====================
period (limit 889 ps, goal 800 ps)                 800, 800 ps             800, 800 ps
setup WNS at SS (limit 0, goal +5 ps)              +20.4, +12.1 ps         +11.7, +8.2 ps
hold WNS at FF (limit 0, goal +5 ps)               +5.5, +8.6 ps           +6.8, +5.3 ps
port register skew (40 ps)                         7.6, 12.4 ps            5.2, 14.8 ps
clock slew at TT (60 ps, goals 28 and 32 ps)       26.0, 24.1 ps           25.1, 25.5 ps
power on the bench workload (goals 16.2, 292 mW)   16.05, 286.74 mW        16.14, 288.69 mW
static IR drop (1.0% and 2.0%)                     0.27%, 1.73%            0.25%, 1.74%
router and DRC violations, DRC sampled (0)         0, 0                    0, 0
SLVT share (goal 20%)                              7.8%, 7.5%              14.0%, 4.2%
farthest clock leaf from its sinks (10 um)         3.1, 7.8 um             7.2, 4.5 um
flat setup at SS, hold at FF (0, hold goal +5 ps)  +13.8, +8.1 ps          +7.3, +5.3 ps
tile views against flat timing (within 5 ps)       40 rows within 2.5 ps   40 rows within 3.0 ps
top views against the top's own timing (5 ps)      72 of 72 rows           72 of 72 rows
hold cells at the top (goal 2,716)                 1,705                   1,661
tile floorplan utilization (57% to 58.5%)          57.54%                  57.67%
cells synthesized                                  22,432, 14,225          22,451, 14,249
cells placed, taps and fill aside                  24,896, 26,054          24,906, 26,443
=================================================  ======================  =====================

The pictures of ``re`` are ``doc/images/xtc_top_3_0_1_1250.png``,
``doc/images/xtc_tile_3_0_1_1250.png`` and
``doc/images/xtc_top_3_0_1_1250_leaves.png``, made by ``make doc-images``
on build ``ra``, whose flow pictures equal ``re``'s by SHA-256.

What it closed
~~~~~~~~~~~~~~

* A disable of exactly three edges adds the last valid word's update, as
  the specification gives, and the locked group run passes at both levels.
* The tile's setup gained 8.7 ps and the top's 3.9 ps on 3.0-1250, and the
  top's hold 3.3 ps. Both levels draw less power than 3.0-1250.
* A single slew miss on the routed top no longer rebuilds the top's nets
  in the ECO.
* ``make handoff-as-built`` with the two release runs made the package in
  the release clone at ``39f3a20``, with every package check passing
  (*Hand-off package*). ``make handoff-selftest`` was not run.
* The layouts' digests are in ``eco/base_3_0_1_1250.sha256``. ``make
  metal-release-faults METAL_BASE_DIGESTS=eco/base_3_0_1_1250.sha256``
  passed clean and failed on each of its five planted faults (run on
  build ``ra``, equal to ``re`` by content, 283 s)::

    METAL FAULTS PASS: base digests, tile and top masks and both used-spare lists fail on their faults

What stayed open
~~~~~~~~~~~~~~~~

* ``REVISION`` reads ``0x30`` as in 3.0 and 3.0-1250, which the locked
  testbench holds, so software cannot tell the parts apart by register.
* The tile's hold at FF (+5.5 ps, on the ADC inputs) stands near its goal.
* The LMS gate's 280 registers lie along the regressor line, and their
  branch of the tile's tree takes 18 buffers of its own.
* The tile is synthesized at high search effort and the top at medium.
  The effort was chosen for the tile after its layouts at medium missed
  the power goal, and it was not tried on the top.
* Mutants 5 and 105 (tile) and 102 and 103 (top) survive the sign-off's
  draws. ``make check-lms-gate`` fails on 105 and 103.
* The top's 1,705 hold cells were not traced by endpoint, and cells put in
  at the tree stage are not taken out when later stages no longer need
  them.
* The tile's ECO keeps the full design repair on an electrical miss,
  which no tile layout has needed.
* DRC is sampled (253 of the top's 1,265 windows, 36 of the tile's 65).
  The sign-off command's own notes list what it did not check, as for
  3.0-1250.

Records
~~~~~~~

* *Release 3.0.1-1250, the LMS gate*.
* *Maratea-XTC sign-off record*, "Release 3.0.1-1250".
* *Maratea-XTC integration notes*, for what changed for the chip.
* *Maratea-XTC verification notes*, "Draws with the LMS gate".
* *Maratea-XTC design review*, "Release 3.0.1-1250 review".

Release 3.0-1250
----------------

Release 3.0-1250 is the speed grade of release 3.0: the same function
closed at 800 ps (1.25 GHz) for a 60 Gb/s port, as a new base layout of
both levels (*Maratea-XTC architecture*, "Release 3.0-1250: the 1.25 GHz
speed grade"). Release 3.0 stays signed off at 1.125 GHz.

What changed
~~~~~~~~~~~~

The RTL, the bench and the test cases are 3.0's, and ``REVISION`` still
reads ``0x30``. ``make units-3.0`` holds every RTL unit to 3.0's release
commit. The trial sorted the failing endpoints at 800 ps by stage pair,
before repair, after sizing and after Vt, and sizing and Vt won every class
that a repair can change, so no RTL change was made. The speed comes from
the constraints and the layout:

* The tile is synthesized for 889 ps (``TILE_SYNTH_PERIOD``), because
  synthesis at 800 ps took its floorplan area to 59.37%, out of the
  window.
* The tile's port budgets are constants per pin group, derived once from
  the trial's flat and tile-alone timing. Every group keeps 600 ps outside
  the tile but the scan outputs (655 ps) and the stage 8 outputs (605 ps)
  (*Maratea-XTC physical plan*, "Pin budgets of the 3.0-1250 speed
  grade").
* SLVT cells with 20 ps of slack go back to LVT after the repair on global
  routes, and the top's hold repair pads only the ends that miss.
* The top's registers see ``rx_clk`` one buffer later, nearer the tiles'
  registers, which took the paths from the tiles' stage 8 outputs into the
  group logic from +1.6 ps (closure trial 12, build ``t10``) to over +8 ps.

Release run
~~~~~~~~~~~

Build ``rc`` is one uninterrupted ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of ``67e450d``, with ``build/`` linked to an empty folder.
It built both levels from RTL and exited 0 after 4,201 s.

* ``tile_3_0_1250_release_2``: SIGNOFF PASS, 29 checks passed and 5 not
  applicable, 747 s.
* ``top_3_0_1250_release_2``: SIGNOFF PASS, 31 checks passed and 3 not
  applicable, 2,223 s.
* The design checks (``make own-checks``) all passed, in 1,725 s.

The sign-off command refuses ``--record`` in a release run, so the record
rows were written first by ``--record`` runs on build ``ra``, whose layouts
equal ``rc``'s by SHA-256. ``signoff/pending`` is empty.

The first release run (build ``rb``, commit ``b98c1a6``) had the same
layouts and sign-off verdicts but failed after 4,624 s (make exited 2),
because the timing correlation failed on a flaw of the check itself. Each
session took one path per endpoint into its classes, and the views hid the
tile's hold path into ``u_reg_bus.read_data[3]`` behind a top path 0.1 ps
ahead of it, so the class ``tile_to_top`` compared unlike paths
(+6.1 ps). From ``67e450d``
each class's worst path of either session is timed in the other as well.
The mended check was seen to fail on a tile SS view with ``reg_rdata[3]``
10 ps late and on second sessions that left no result, and it reads that
class at +0.7 ps in ``rc``.

Figures
~~~~~~~

The table holds the figures of 3.0-1250 (build ``rc``) and of 3.0 (build
``r7``), from the sign-off runs and the design checks of each release call.
The utilization is the floorplan check (``make tile-check-floorplan``), run
after the release on each build's tile floorplan. In ``ra``, ``rb`` and
``rc`` that floorplan is one file by SHA-256.

=================================================  =====================  =====================
Figure (limit or goal of 3.0-1250)                 3.0-1250 (tile, top)   3.0 (tile, top)
=================================================  =====================  =====================
period (limit 889 ps, goal 800 ps)                 800, 800 ps            889, 889 ps
setup WNS at SS (limit 0, goal +5 ps)              +11.7, +8.2 ps         +28.2, +26.0 ps
hold WNS at FF (limit 0, goal +5 ps)               +6.8, +5.3 ps          +6.1, +9.3 ps
port register skew (40 ps, 44.5 ps at 889 ps)      5.2, 14.8 ps           5.0, 11.5 ps
clock slew at TT (60 ps, goals 28 and 32 ps)       25.1, 25.5 ps          24.1, 24.5 ps
power on the bench workload (goals 16.2, 292 mW)   16.14, 288.69 mW       14.23, 256.37 mW
static IR drop (1.0% and 2.0%)                     0.25%, 1.74%           0.21%, 1.53%
router and DRC violations, DRC sampled (0)         0, 0                   0, 0
SLVT share (goal 20%)                              14.0%, 4.2%            10.5%, 10.7%
farthest clock leaf from its sinks (10 um)         7.2, 4.5 um            2.0, 6.4 um
flat setup at SS, hold at FF (0, hold goal +5 ps)  +7.3, +5.3 ps          +26.9, +6.2 ps
tile views against flat timing (within 5 ps)       40 rows within 3.0 ps  40 rows within 1.6 ps
top views against the top's own timing (5 ps)      72 of 72 rows          72 of 72 rows
hold cells at the top (goal 2,716)                 1,661                  2,469
tile floorplan utilization (57% to 58.5%)          57.67%                 57.84%
cells placed, taps and fill aside                  24,906, 26,443         24,810, 27,226
=================================================  =====================  =====================

The tile's 3.0 correlation took one path a class. The pictures of
``rc`` are ``doc/images/xtc_top_3_0_1250.png``,
``doc/images/xtc_tile_3_0_1250.png`` and
``doc/images/xtc_top_3_0_1250_leaves.png`` (clock leaf buffers in red,
their registers in yellow), made by ``make doc-images`` in the release
clone. The trial's (build ``t1250``) are
``doc/images/xtc_top_3_0_1250_trial.png`` and
``doc/images/xtc_tile_3_0_1250_trial.png``.

What it closed
~~~~~~~~~~~~~~

* The tile's floorplan area is back in its window (57.67%).
* The top's SLVT share fell from the trial's 22.6% to 4.2%, and its hold
  cells from 2,847 to 1,661. Taking SLVT cells back to LVT brought the
  tile's power from 16.221 mW (closure trial 8, build ``t8``) to 16.14 mW,
  under its goal.
* The speed grade's new checks (hold cells, units against 3.0, flat hold
  goal, budget derivation) were each seen to fail on a bad input.
* The timing correlation compares each class's worst path of either
  session in both (Release run).
* The layouts' digests are in ``eco/base_3_0_1250.sha256``. ``make
  metal-release-faults METAL_BASE_DIGESTS=eco/base_3_0_1250.sha256`` passed
  clean and failed on each of its five planted faults. ``make
  handoff-as-built`` with the two release runs made the package at
  ``915f5e3``, with every package check passing and the abstracts' pins
  equal to 3.0's.

What stayed open
~~~~~~~~~~~~~~~~

* The top's hold at FF (+5.3 ps, on the pass-through inputs) and setup
  (+8.2 ps, on a scan input into a tile), and the tile's power (16.14 mW of
  16.2 mW) stand near their goals.
* The top's 1,661 hold cells were not traced by endpoint. Cells put in at
  the tree stage are not taken out when later stages no longer need them,
  and the ECO sizes or removes them only where setup needs it.
* The pin budgets were derived from the trial's routed layouts, not from
  the flat paths at global route that the plan names, because the flat
  check estimates a placed layout's wires from placement and read the
  top's long nets up to 180 ps worse. The stage 8 outputs keep the tile's
  own goal, because their paths leave a fixed slice register through a
  kept port buffer.
* The timing correlation does not compare a class path that both sessions
  hide behind another class's path at its endpoint, and it times a path
  again by its start, tile pins and end, not by its edges.
* The tile's IR drop (0.25%) stands on 3.0's grid, whose weak points are
  unchanged. Its peak was not traced.
* DRC is sampled (253 of the top's 1,265 windows, 36 of the tile's 65),
  and mutants 5 (tile) and 101 (top) survive, as in 3.0.
* The sign-off command's own notes in ``rc`` list what it did not check.
  Equivalence and the RTL proof compare with ``scan_en`` low only and leave
  out ``scan_out``, and the tile's RTL proof leaves 600 of 10,662 compare
  points to 20,000 random cycles. LVS traces the metal to the cells' pins
  with no device extraction (the kit has no LVS deck), and at the top the
  tiles are not checked inside. Power leaves out glitches, the IR drop is
  static, and one set of RC rules serves the slow and the fast corner.

Records
~~~~~~~

* *Release 3.0-1250, second release run* and *Release 3.0-1250, first
  release run*, which compares the speed grade with 3.0 figure by figure.
* *3.0-1250 trial at 800 ps* and *3.0-1250 closure at 800 ps, first round*.
* *Maratea-XTC sign-off record*, "Release 3.0-1250".
* *Maratea-XTC integration notes*, for what changed for the chip from 3.0.
* *Flat timing across the hierarchy*, "Timing correlation".
* *Maratea-XTC design review*, "Release 3.0-1250 review".

Release 3.0
-----------

Release 3.0 is signed off at 1.125 GHz (889 ps). It is a new base layout of
both levels with the 2.1 function in its RTL (``REVISION`` reads ``0x30``),
and it mends the top's clock slew and SLVT share, which 2.0's layout had
left with no margin (*Maratea-XTC architecture*, "Release 3.0: a new base
with clock slew and Vt margin"). Interfaces, clocks, modes, outline, bands,
pin edges, scan chains and spare groups are 2.0's.

What changed
~~~~~~~~~~~~

* The 2.1 changes moved from patches into the sources, so 2.1 and 2.0
  rebuild from their release commits only.
* Every clock leaf is held within 10 um of the centre of its sinks. Sink
  clusters are held to 40 um, and a far leaf moved to its registers joins
  their band.
* The repair on global routes keeps Vt first, and power is then recovered
  by a repair that spends slack with power priced. The plain recovery had
  changed no cell.
* The scan chains' repeaters stand on their pin column, fixed and kept from
  repair, where the trial's had drifted up to 424 um.
* The goals were set from the trial in the sign-off configurations and the
  Vt check before the release run.

Release run
~~~~~~~~~~~

Build ``r7`` is one uninterrupted ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of ``1476b5d``, with ``build/`` linked to an empty folder.
It built both levels from RTL and exited 0 after 4,992 s.

* ``tile_3_0_release_1``: SIGNOFF PASS, 29 checks passed and 5 not
  applicable, 980 s.
* ``top_3_0_release_1``: SIGNOFF PASS, 31 checks passed and 3 not
  applicable, 2,675 s.
* The design checks all passed, in 2,032 s.

The record rows were written first by ``--record`` runs on build ``r6``,
whose final layouts and views equal ``r7``'s by SHA-256. The first release
call, on ``r6``, was stopped after its tile step, which the sign-off
command refused with ``--release --record``. ``signoff/pending`` is empty.

Figures
~~~~~~~

The table holds the figures of 3.0 (build ``r7``), of its trial (build
``t30``, ``tile_3_0_trial_1`` and ``top_3_0_trial_1``, SIGNOFF PASS without
the release bars) and of 2.1 (build ``r5``). 3.0's goals were setup +10 ps,
hold +5 ps, clock slew 28 and 32 ps, power 14.5 and 258 mW and SLVT 15%.

=============================================  ================  ================  ================
Figure (tile, top)                             3.0               Trial             2.1
=============================================  ================  ================  ================
setup WNS at SS                                +28.2, +26.0 ps   +29.4, +23.9 ps   +11.8, +30.05 ps
hold WNS at FF                                 +6.1, +9.3 ps     +6.2, +9.0 ps     +8.1, +10.0 ps
port register skew (limit 44.5 ps)             5.0, 11.5 ps      5.1, 13.9 ps      5.0, 16.1 ps
clock slew at TT (limit 60 ps)                 24.1, 24.5 ps     24.6, 29.2 ps     32.3, 59.4 ps
power on the bench workload                    14.23, 256.37 mW  14.27, 254.39 mW  14.51, 261.46 mW
static IR drop (limits 1.0% and 2.0%)          0.21%, 1.53%      0.21%, 1.54%      0.47%, 1.57%
SLVT share (plan 20%)                          10.5%, 10.7%      12.7%, 13.8%      16.0%, 24.4%
farthest clock leaf from its sinks (10 um)     2.0, 6.4 um       2.0, 6.2 um       22.2, 53.8 um
flat setup at SS, hold at FF                   +26.9, +6.2 ps    +24.6, +6.2 ps    +31.2, +8.1 ps
top views against the top's own timing (5 ps)  72 of 72 rows     72 of 72 rows     72 of 72 rows
hold cells at the top                          2,469             3,045
cells placed, taps and fill aside              24,810, 27,226    24,810, 24,709    25,095, 27,703
=============================================  ================  ================  ================

Router and DRC violations are 0 at both levels in all three. The pictures
of ``r7`` are ``doc/images/xtc_top_3_0.png``,
``doc/images/xtc_tile_3_0.png`` and ``doc/images/xtc_top_3_0_leaves.png``.

What it closed
~~~~~~~~~~~~~~

* ``make compare-2.1``, run again from the release commit (245 s), finds
  the 3.0 netlists equivalent to the 2.1 RTL with ``REVISION`` at ``0x30``,
  the top unequal to 2.1 as released on ``REVISION``'s two differing bits
  only, and the bench failing on the 2.1 and 2.0 RTL.
* Clock leaves stand within 10 um of their registers at both levels, and
  the top's clock slew is 24.5 ps (59.4 ps in 2.1).
* The SLVT share is 10.5% and 10.7% (16.0% and 24.4% in 2.1).
* The top's hold cells were traced to the input ports, whose budget counts
  from the mean arrival while the derates act on their own branch, and
  fell from 3,045 to 2,469. Clocking the input registers ahead of the tree
  was tried and withdrawn, because it cost setup.
* The tile's IR drop of 0.21% against 2.1's 0.47% is traced to the clock
  buffers that 2.1's tree packed onto one rail. The grid is unchanged.
* The interface states that a reply due or held when ``rx_rst_n`` falls
  may show or not at the one edge after the reset is first sampled, and is
  lost from the next edge (*Maratea-XTC interface*, "Requests that
  meet").
* The layouts' digests are in ``eco/base_3_0.sha256``. ``make
  metal-release-faults METAL_BASE_DIGESTS=eco/base_3_0.sha256`` passed
  clean and failed on every planted fault. ``make handoff-as-built`` with
  the two release runs made the package at ``0f42218``, with every package
  check passing.

What stayed open
~~~~~~~~~~~~~~~~

* The top carries 2,469 hold cells, 1,230 of them on the input band and
  the pass-through's west stage.
* The top's power is 1.6 mW under its goal. Its own logic grew with the
  placement repair's rebuilt cones, which was not traced further.
* The tile's hold at FF (+6.1 ps) and the flat hold (+6.2 ps) are 1.1 and
  1.2 ps above their goal.
* The IR explanation rests on rail-segment currents, since the solver was
  not run on a what-if layout.
* DRC is sampled (36 of the tile's 65 windows, 253 of the top's 1,265).
* Mutants 5 (tile) and 101 (top) survive. Neither shows at a port in any
  sequence that keeps the interface's 16-cycle minimum reset, and mutant 5
  shows only after resets of 1 and 2 cycles.

Records
~~~~~~~

* *Release 3.0*, which traces each closure item before and after, and
  *3.0 trial layout*.
* *Comparison of the 3.0 sources with release 2.1* and *Bench and mutants,
  release 3.0*.
* *Maratea-XTC sign-off record*, "Release 3.0" and "Release 3.0 trial".
* *Maratea-XTC integration notes*, for what changed for the chip from 2.1.
* *Maratea-XTC design review*, "Release 3.0 review".

Release 2.1
-----------

Release 2.1 is a metal-only fix on the signed-off 2.0 base. It adds the
tile register ``STATUS`` (address 4, ``eq_valid`` and the registered
``grp_en``), so that software can see when a tile has refilled, and the top
register ``REVISION`` (target 16, address 8, ``0x21``), which a 2.0 part
reads as zero. It also moves the decoder's input handshake gate off
``cfg_in_ready``'s port net, so that the chip's load on that port no longer
enters the block's own paths.

What changed
~~~~~~~~~~~~

Every cell of 2.0 stays where it stands, fill included. The fix uses 7
spare gates of the tile's register group and 6 of the top's two north band
groups, found by query on the routed 2.0 databases, and the 16 and 17
changed nets are routed alone with every other wire held. The 2.0 RTL,
model, bench and documents stay the sources of 2.0, and the 2.1 changes are
patches in ``eco/2.1`` that ``make eco-source`` applies to a copy in the
build folder. Paths and targets named here are those of ``369481b``.

Release run
~~~~~~~~~~~

Build ``r5`` is one uninterrupted ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of ``369481b``, with ``build/`` linked to an empty folder.
It rebuilt the 2.0 base of both levels, found it equal to release 2.0's
digests (``eco/2.1/base_2_0.sha256``), made the fix on each routed database
and exited 0 after 92 minutes.

* ``tile_2_1_release_1``: SIGNOFF PASS, 30 checks passed and 4 not
  applicable, 790 s.
* ``top_2_1_release_1``: SIGNOFF PASS, 32 checks passed and 2 not
  applicable, 2,864 s.
* ``make own-checks-2.1`` all passed, in 2,169 s.

The record rows were written first by ``--record`` runs on the working
build ``w20``, whose 2.1 DEF and GDS equal ``r5``'s. ``make handoff-2.1``
packaged both levels from ``r5`` at ``a88d71b`` (292 s), with every package
check passing and both abstracts' pins equal to 2.0's.

Figures
~~~~~~~

The table holds the figures of 2.1 (build ``r5``) and of 2.0 (build
``r4``). Router and DRC violations are 0 at both levels in both, and the
cell area is 2.0's (3,284.4 and 3,454.3 um2).

=============================================  =============================  ==================================
Figure (tile, top)                             2.1                            2.0
=============================================  =============================  ==================================
setup WNS at SS                                +11.8, +30.05 ps               +11.6, +30.2 ps
hold WNS at FF                                 +8.1, +10.0 ps                 +8.1, +10.0 ps
port register skew (limit 44.5 ps)             5.0, 16.1 ps                   5.0, 16.1 ps
clock slew at TT (60 ps, goal 59.4 ps top)     32.3, 59.4 ps                  32.3, 59.4 ps
static IR drop (limits 1.0% and 2.0%)          0.47%, 1.57%                   0.47%, 1.57%
power on the bench workload                    14.51, 261.46 mW               14.51, 261.44 mW
cells added, removed, resized or moved (0)     0, 0
nets rerouted (at most 24)                     16, 17
masks changed (no base layer)                  M2 to M5, V1 to V4; M2 to M6,
                                               V1 to V5
flat setup at SS, hold at FF                   +31.2, +8.1 ps                 +31.3, +8.1 ps
top views against the top's own timing (5 ps)  72 of 72 rows                  70 of 72, ``cfg_in_valid`` 19.7 ps
                                                                              pessimistic
=============================================  =============================  ==================================

The masks were compared by ``make check-masks-tile`` and
``check-masks-top``, the base by ``make check-base-2.0``, flat timing by
``make flat-timing-2.1`` and the views by ``make
top-view-correlation-2.1``. The pictures of ``r5`` are
``doc/images/xtc_top.png`` and ``doc/images/xtc_tile.png``, with the fix's
changed nets in ``doc/images/xtc_top_2_1_fix.png``,
``doc/images/xtc_tile_2_1_fix.png`` and
``doc/images/xtc_tile_2_1_nets.png``.

What it cost
~~~~~~~~~~~~

* The tile's ``eq_valid`` port path lost 23.1 ps of setup at SS to the new
  wire to the register group (53.2 to 30.1 ps).
* ``cfg_in_ready``'s clock-to-output at the top rose 16.4 ps at SS, because
  the register's inverter now drives the handshake gate as well. The 2.1
  views carry the new arc and agree with the top's own timing on every
  row.
* The ``fab_clk`` east leaf was left as 2.0 routed it. Every legal wider or
  moved M6 trunk read 59.6 to 66.3 ps on sign-off's extraction, so 59.4 ps
  became the 2.1 goal.
* The bench's ``status`` run fails on the 2.0 RTL with 149 errors and
  catches the top's mutant 107, which had survived 2.0.
* A mask check compares the GDS of two releases layer by layer, and the
  spare check reads the list of spares used. Both fail on planted faults.

Open at 2.1
~~~~~~~~~~~

* The top's clock slew is 59.4 ps against 60 ps, and its SLVT share 24.4%
  against the check's 25% (the plan's 20%). The record of the east leaf
  traces both to their causes, with the fixes that 3.0 took.
* The fix was proved equal to the patched RTL in functional mode only. In
  shift mode the scan shift passes every chain, and the used spare gates
  sit on no chain. The mask check compares layers, not the cells' layouts.
* ``STATUS`` never reads 1 (``eq_valid`` high with ``grp_en`` low), a state
  of one edge that no read can sample, so that value is untested.
* DRC is sampled, as in 2.0, and mutants 5 (tile) and 101 (top) survive
  (*Bench and mutants, release 3.0*, Run 1).

Records
~~~~~~~

* *Sign-off from an empty build 4*
* *Maratea-XTC sign-off record*, "Release 2.1"
* *Release 2.1 ECO* and *Release 2.1, working build 1*
* *fab_clk east leaf for 2.1*
* *Status and revision bench, release 2.1*
* *Metal-only release bases*

Release 2.0
-----------

Release 2.0 is a new base layout of both levels with the 1.1 function,
short scan chains and spare cells for metal-only fixes. The longest 1.1
chain (14,127 flops, 141.27 us a load at 100 MHz) was too long for the
chip's test time.

What changed
~~~~~~~~~~~~

* The 1.1 RTL, model and bench changes became the sources, and the only
  other RTL change is the width of the scan ports (*RTL freeze*, "Release
  2.0").
* Each tile has 4 chains of 875 flops, stitched by location over four
  strips, and each of the 64 tile chains runs whole between its own pair
  of top ports, so one set of tile patterns loads all 16 tiles. The top's
  own flops form chains 64 to 66. A full load fell from 141.27 to 8.75 us.
* Spare groups of 19 cells, 8 in each tile and 9 at the top (2,603 cells in
  the block), are placed at free sites found by query after the first
  global placement, and fixed. They are the only cells without function
  until a fix uses them, and the spare check holds them to their sites and
  connections.
* A dry run writes nothing, and each stage's stamp holds its kit files and
  tool versions (*Stages by content 2*).

Release run
~~~~~~~~~~~

Build ``r4`` is one uninterrupted ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of ``6698696``, with ``build/`` linked to an empty folder.
It built both levels from RTL and exited 0.

* ``tile_2_0_release_1``: SIGNOFF PASS, 29 checks passed and 5 not
  applicable, 728 s.
* ``top_2_0_release_1``: SIGNOFF PASS, 31 checks passed and 3 not
  applicable, 2,720 s.
* The design checks all passed, in 1,855 s. Synthesis and layout to GDS
  and views took 78 s (tile) and 156 s (top).

The record rows were written first by ``--record`` runs on the working
build ``w20``, whose layouts equal ``r4``'s by SHA-256. The top's first
record run there was stopped by the kernel for memory after 21 checks, with
the design checks, the CI and the views' checks beside it, and the second
ran alone. ``make handoff`` packaged both levels from ``r4`` at ``b5fbe7f``,
with every package check passing. At ``369481b``, ``make signoff-2.0`` runs
2.0's configurations on the base that ``r5`` showed equal to 2.0's digests.
That target was not run.

Figures
~~~~~~~

The table holds the figures of 2.0 (build ``r4``) and of 1.1 (build
``r3``). Router and DRC violations are 0 at both levels in both, and both
give 11 cycles of receive latency, 48 bits a cycle and 2 cycles through the
pass-through on the bench workload.

================================================  ============================  ================================
Figure (tile, top)                                2.0                           1.1
================================================  ============================  ================================
setup WNS at SS                                   +11.6, +30.2 ps               +24.5, +18.5 ps
hold WNS at FF                                    +8.1, +10.0 ps                +7.6, +10.5 ps
port register skew (limit 44.5 ps)                5.0, 16.1 ps                  7.6, 34.7 ps
clock slew at TT (limit 60 ps)                    32.3, 59.4 ps                 top 24.6 ps
static IR drop (limits 1.0% and 2.0%)             0.47%, 1.57%                  0.55%, 1.54%
cell area                                         3,284.4, 3,454.3 um2          3,229.5, 3,264.6 um2
power on the bench workload                       14.51, 261.44 mW              14.24, 255.5 mW
longest scan chain (1,000 flops)                  875, 875 (8.75 us a load)     3,484, 14,127 (34.84, 141.27 us)
tile register to the nearest spare group (20 um)  18.3 um at placement
tile utilization at the floorplan (58%)           58.2%, 58.6% with the spares
SLVT share (25%)                                  16.0%, 24.4%                  16.4%, 17.0%
flat setup at SS, hold at FF                      +31.3, +8.1 ps                +21.1, +7.6 ps
tile views against flat timing (5 ps)             pass, func and shift          pass, func only
top views against the top's own timing (5 ps)     70 of 72, ``cfg_in_valid``    35 of 36, func only
                                                  19.7 ps pessimistic
================================================  ============================  ================================

The 2.0 cell counts, buffers and ties aside, are 22,899 in the tile and
13,563 at the top (sign-off's planned 48,000 and 30,000).

What it cost
~~~~~~~~~~~~

* The top gained 320 scan repeaters and 171 spares. Its own cell area rose
  5.8% and its power from 255.5 to 261.44 mW.
* The top's setup rose to +30.2 ps, while the tile's fell to +11.6 ps on
  its transmit symbol inputs.
* The top's clock slew rose from 24.6 to 59.4 ps, at a ``fab_clk`` leaf
  buffer legalized 45 um from its sinks in the east pass-through band, and
  its SLVT share from 17.0% to 24.4%. Neither cause was mended in 2.0.
* The tile's synthesized netlist, with the 1.1 change, holds 293 cells
  more than 1.0's and fills the locked outline to 58.2%.
* The shift views are compared with each level's own shift timing. The
  views' delay arcs carry no derate, because the chip derates every
  instance by its own 5%, and the check fails when the chip does not.
  ``cfg_in_valid``'s pessimism comes from ``cfg_in_ready``'s port net also
  feeding a gate inside the block, which a Liberty input check cannot
  model (*Hand-off package*, "Limits").

Open at 2.0
~~~~~~~~~~~

* The top's clock slew of 59.4 ps leaves 0.6 ps to the limit, and its SLVT
  share of 24.4% passes the check's 25% but not the plan's 20%.
* The spares had not been used by a fix, so the metal-only path was
  untried.
* The tile's farthest register stands 18.3 um from a spare group at
  placement, close to the 20 um reach. The top has no reach limit.
* DRC is sampled. One mutant survives at the tile (29 of 30 caught), and
  101 and 107 at the top.

Records
~~~~~~~

* *Sign-off from an empty build 3*
* *Maratea-XTC sign-off record*, "Release 2.0"
* *Release 2.0, working build 1*
* *RTL freeze*, "Release 2.0"
* *Maratea-XTC integration notes*, "Scan" and "Spare cells"
* *Top views 2*

Release 1.1
-----------

Release 1.1 is an ECO on the signed-off 1.0 tile. In 1.0 every write to
``SKEW`` or ``PHASE`` restarted the tile, even one of the value that it
already held, so the management engine's refresh of every register from
its shadow copy dropped the decisions of all four groups. From 1.1 a write
restarts the tile only where it changes the stored value (*Release 1.1
ECO*).

What changed
~~~~~~~~~~~~

The 1.0 RTL, tests and scripts are unchanged, and the 1.1 changes are
patches in ``eco/1.1/`` that make applies to a copy in the build folder.
The ECO script adds 13 cells to the routed 1.0 tile in place of fill, moves
no cell and routes only the 27 changed nets, with every other wire held.
The top's layout is 1.0's, extracted, timed and merged again with the 1.1
tile.

Release run
~~~~~~~~~~~

``make signoff`` on a fresh clone of ``80d75fa``, with an empty build
folder (build ``r3``), built release 1.0 of both levels, whose GDS equal
the 1.0 release's byte for byte, applied the ECO and ran the 1.1 sign-off.
Two fixes followed on that build, each remaking only what it changed: the
record rows of the new configurations, written by ``--record`` runs on
``r3``, and the 1.1 top's stage, which now writes its own DEF instead of
copying 1.0's. The release runs were then made on ``r3`` from a clone of
``10ad417``, which changes no input of the layout.

* ``tile_1_1_release_1``: SIGNOFF PASS, 30 checks passed and 4 not
  applicable, 705 s.
* ``top_1_1_release_1``: SIGNOFF PASS, 32 checks passed and 2 not
  applicable, 2,473 s.
* Every 1.1 design check passed.

``make handoff-as-built`` with the 1.1 runs packaged both levels from
``r3`` at ``62d7c5c``, with every package check passing. ``git checkout
5285a9f`` and ``make signoff SIGNOFF_FLAGS=--release`` is the rebuild
command, but it has not been run as one call for 1.1.

Figures
~~~~~~~

The table holds the figures of 1.1 (build ``r3``) and of 1.0 (build
``r2``). Router and DRC violations are 0 at both levels in both, the top's
clock slew at TT is 24.6 ps and the static IR drop 0.55% (tile) and 1.54%
(top) in both.

==============================================  =====================================  ==================
Figure (tile, top)                              1.1                                    1.0
==============================================  =====================================  ==================
setup WNS at SS                                 +24.5, +18.5 ps                        +24.4, +21.7 ps
hold WNS at FF                                  +7.6, +10.5 ps                         +7.6, +10.5 ps
cells added, removed, moved (24, 40, 0; top 0)  13, 0, 0; top 0, 0, 0
nets rerouted (60; top 0)                       27, 0
port register skew (limit 44.5 ps)              7.6, 34.7 ps                           6.1, 34.7 ps
cell area                                       3,229.5, 3,264.6 um2                   3,228, 3,264.6 um2
power on the bench workload                     14.24, 255.5 mW                        14.22, 255.2 mW
flat setup at SS, hold at FF                    +21.1, +7.6 ps                         +24.2, +7.6 ps
top views against the top's own timing          ``cfg_in_valid`` 15.5 ps pessimistic,  the same
                                                the rest within 1.1 ps
==============================================  =====================================  ==================

The routed 1.1 tile is proved equivalent to the patched RTL (``make
equiv-tile-1.1``).

What it cost
~~~~~~~~~~~~

* The tile gained 13 cells (1.55 um2) and 0.02 mW on the bench workload.
  Its worst paths lie elsewhere, so its setup and hold at sign-off did not
  move. On the open extraction the changed ``SKEW`` nets keep 28.9 ps or
  more of setup at SS (31.9 ps in 1.0), and the ``PHASE`` nets 53.1 ps or
  more (67.4 ps in 1.0).
* The top's setup fell from +21.7 to +18.5 ps on the same path, because the
  1.1 tile's view gives ``eq_data[11]`` 3.3 ps more clock-to-output, and
  flat timing fell from +24.2 to +21.1 ps.
* The tile's port register skew rose from 6.1 to 7.6 ps, although no clock
  cell or clock wire changed. Coupling to the new wires is the likely
  cause, which was not traced.
* The bench has a ``refresh`` run, which fails on the 1.0 RTL, and the
  model, the specification and the interface carry the new rule.
* The hand-off package gives the clock pins ``USE CLOCK`` in both
  abstracts and holds shift-mode views at SS and FF. The top's views are
  compared with the top's own timing among the design checks, and the
  synthesis and layout stages go by content (*Stages by content 1*).

Open at 1.1
~~~~~~~~~~~

* The cost on the touched paths was measured by the flow on the open
  extraction, not by the sign-off command, which reports the worst path
  only.
* The cause of the 15.5 ps on ``cfg_in_valid`` was not found in 1.1.
* DRC is sampled, and it was not checked that the tile's sampled windows
  held the new cells. Mutant 5 survives at the tile, and 101 and 107 at the
  top.

Records
~~~~~~~

* *Sign-off from an empty build 2*
* *Maratea-XTC sign-off record*, "Release 1.1"
* *Release 1.1 ECO* and *ECO 1.1*
* *Top views 1* and *Top views 2*

Release 1.0
-----------

Release 1.0 is the first signed-off release of both levels, with
``rx_clk`` at 889 ps (1.125 GHz) and ``fab_clk`` at 1.0 ns. The RTL is
frozen at ``b88a65a`` (*RTL freeze*).

Release run
~~~~~~~~~~~

``make signoff`` on a fresh clone of ``d6e8e7c``, with an empty build
folder (build ``r2``), built both levels from RTL and ran both sign-off
runs and the design checks. Synthesis and layout to GDS and views took
62 s (tile) and 118 s (top).
The tile's sign-off passed (835 s) and so did the design checks, but the
top's failed only ``record`` (1,048 s), since its timing read with the
tile's views had moved from the recorded figures. ``--record`` runs on
``r2`` wrote new rows (``7dff4b2``), and the release runs were made on
``r2`` from a fresh clone of ``7dff4b2``, which changes no input of the
layout.

* ``tile_release_1``: SIGNOFF PASS, 29 checks passed and 5 not applicable,
  530 s.
* ``top_release_1``: SIGNOFF PASS, 31 checks passed and 3 not applicable,
  2,409 s.

``make handoff-as-built`` with both release runs packaged both levels from
``r2`` at ``cbc8619``, with every package check passing. The build before,
``r1``, does not count: its top sign-off ran beside the flat timing
check's two timer sessions of 6 GB each, and the kernel stopped it for
memory. Since then ``make signoff`` runs the top's sign-off alone. At
``5285a9f``, ``make signoff-1.0 SIGNOFF_FLAGS=--release`` rebuilds 1.0 from
the same build rules that gave ``r3`` the 1.0 GDS byte for byte. Neither
that call nor ``make signoff SIGNOFF_FLAGS=--release`` at ``cbc8619`` has
been run whole for 1.0.

Figures
~~~~~~~

The table holds the figures of 1.0, from ``tile_release_1``,
``top_release_1`` and the design checks on build ``r2``.

===========================================  ==============================  ============  ====================================================
Figure                                       Limit                           Tile          Top
===========================================  ==============================  ============  ====================================================
setup WNS at SS                              0 at 889 ps and 1.0 ns          +24.4 ps      +21.7 ps
hold WNS at FF                               0                               +7.6 ps       +10.5 ps
port register skew                           44.5 ps (5% of 889 ps)          6.1 ps        34.7 ps
clock slew at TT                             60 ps                           not recorded  24.6 ps
static IR drop                               1.0%, 2.0%                      0.55% (VSS)   1.54% (VSS), 1.39% (VDD)
router and DRC violations, DRC sampled       0                               0             0
die area                                     5,442 and 123,280 um2           5,441 um2     123,278 um2
cells, taps and fill aside                   48,000, 30,000 planned          24,462        26,557
flat setup at SS, hold at FF                 0                                             +24.2, +7.6 ps
timing views against flat timing             within 5 ps or pessimistic                    within 2.5 ps, ``exchange`` setup 4.7 ps pessimistic
power on the bench workload                                                  14.22 mW      255.2 mW
receive latency, bits a cycle, pass-through  12 cycles plus ``SKEW``, 48, 2                11, 48, 2
===========================================  ==============================  ============  ====================================================

What it closed
~~~~~~~~~~~~~~

* ``make signoff`` builds both levels from an empty folder in one call.
  The top names the routed tile's views, GDS and its own netlist as
  prerequisites. An earlier 53-minute ``make signoff`` had reused
  synthesis, both layouts and the views of earlier runs.
* Each level has an ECO stage on the routed database. At the top it
  repairs hold to 10 ps, which took the worst hold at FF from +3.0 to
  +10.5 ps (*ECO 1*).
* The tile's timing views and the ECO stage read the open extraction that
  equals sign-off's, and the flat timing check takes sign-off's via
  resistances and port reference pins (*Timing views 1*).
* The stage 7 carry and stage 8 registers are paired and proved by the
  ``rtl`` check, and no register is listed as retimed (*Register
  pairing 1*).
* Each design check is also a planted fault of the sign-off configurations
  (``tests/faults``), and the ``faults`` check passed at both levels.

Open at 1.0
~~~~~~~~~~~

* DRC at the top ran on 253 of the die's 1,265 windows, as the sign-off
  command samples a die of this size. A second draw on the same layout
  (``--seed 2``) passed on another 253. The two draws may overlap, and the
  rest of the die was not checked.
* The flat timing check times the top at SS and FF, not at TT, and the
  views were not correlated in shift mode or at TT.
* The kit has no antenna rules. Power comes from a run without cell
  delays, and the IR drop is static.
* Mutant 5 survives at the tile, and 101 and 107 at the top. None shows at
  a port.

Records
~~~~~~~

* *Sign-off from an empty build 1*
* *Maratea-XTC sign-off record*, "Release 1.0"
* *RTL freeze*, *ECO 1*, *Timing views 1* and *Register pairing 1*
* *Maratea-XTC integration notes*
