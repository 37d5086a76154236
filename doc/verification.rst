Maratea-XTC verification
========================

Maratea-XTC is verified at the top level by one self-checking testbench,
``xtc_tb`` in ``tb/xtc_tb.sv``, with its package ``tb/xtc_tb_pkg.sv`` and the
file list ``tb/xtc_tb.f``. The testbench instantiates ``xtc_top`` once, drives
every input port and checks every output port against its own bit-exact
model of the block. The model is written from *Maratea-XTC specification*
and *Maratea-XTC interface*, and it does not look inside the design. The
testbench has no DPI, writes no files and overrides no parameter, as the
sign-off requires, and the sign-off runs it in Verilator.

Scoreboard
----------

The model steps once for every ``rx_clk`` edge, at the falling edge that
follows it, from the inputs captured at the rising edge. It keeps the
three reset flops, the packet decoder, the tile and top registers with
their write and read timing, the restart counters and valid pipelines,
the group valid, the integrators with the leak counter, and the ``z``,
``s_k``, decision and error-sign words of the datapath. The pass-through
is checked on its own ``fab_clk`` edges. Checking starts once the receive
reset has been sampled through all three flops, because datapath
registers have no reset.

The checks made at every edge are:

* ``dec_valid`` of each group, and ``dec_data`` wherever it is valid;
* ``cfg_in_ready``, and every reply word with its timing;
* every read of an integrator or register, against the model's value
  after edge ``t + 2``;
* the refill rule after an announced restart: ``dec_valid`` low from edge
  ``R + 2`` to ``R + 14`` and high after ``R + 15``;
* ``dec_valid`` held high in every cycle for a group that is announced as
  steady, because its tiles see only writes of the present ``SKEW`` and
  ``PHASE``;
* ``dec_data`` of a group whose datapath clocks have stopped (below);
* ``pt_out_data`` against the word of the previous ``fab_clk`` edge, or
  zero while the registered reset is low.

The documents leave two points open: whether the top's own valid bits
clear on the first or the second reset flop, and whether a group disable
clears them or only the tiles' bits. The model carries the four readings,
and ``dec_valid`` must follow one of them at every edge.

A reply that is due, or held by ``cfg_out_ready``, at the edge where only
the first reset flop is low may show or not, as the interface notes allow
since release 3.0. The RTL resets the reply from the second flop, so such a
reply stays valid for that one cycle. The model accepts the reply with its
value or no reply at that edge, and requires ``cfg_out_valid`` low from the
next edge.

Every failure prints a ``MISMATCH`` line with the edge, the expected and
the observed value and the section of the document that sets the rule.
A check that cannot be made, such as a missing case file, a read that was
never sampled or a run that reaches no saturation, is a ``BENCH ERROR``.
A run passes only when its last line is ``BENCH PASS``. Any error ends it
with ``BENCH FAIL`` and ``$error``, and a watchdog ends a run at 15 us.

Runs
----

A run is selected with ``+test=NAME``. Each starts with both resets, and
all use ``rx_clk`` at 0.889 ns by default and ``fab_clk`` at 1.0 ns. The
sign-off command adds ``+period_ns`` from the design file's ``rx_clk``, so
its runs of the 3.0-1250 speed grade are at 0.800 ns; ``make bench`` runs
them at the default.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 14 58 10 8

   * - Run
     - What it covers
     - Edges
     - Time (s)
   * - ``workload``
     - Channel traffic with skew, far-end and near-end coupling and noise.
       The figures (48 bits a cycle, 11 cycles of receive latency, 2 of
       pass-through latency) and zero decision errors after convergence.
     - 2,018
     - 1.0
   * - ``model``
     - Replay of the reference model's cases (below).
     - 8,421
     - 3.3
   * - ``reset_rx``
     - Receive reset mid-traffic, the reset value of every register and
       integrator, a write offered in the first cycle after reset, a reset
       between a header and its data word, and the first tick of
       ``LEAK`` 9 after a reset. Then resets first sampled 1 to 10 edges
       after a read of a tile's ``STATUS``, a read of ``REVISION``, a top
       read whose reply is held, and a ``GROUP_CTRL`` write header, each
       followed by a stray data word.
     - 7,362
     - 3.1
   * - ``reset_fab``
     - Pass-through resets of 4 to 9 cycles with receive traffic running.
     - 546
     - 0.3
   * - ``reset_both``
     - Both resets together from a random start, with random words on the
       request port during reset. Run with ``+verilator+rand+reset+2``.
     - 644
     - 0.3
   * - ``config``
     - ``SKEW`` and ``PHASE`` writes that change the value mid-traffic, to
       one tile at a time in every tile and by broadcast, with the refill
       rule after each.
       Integrator writes against a running update, back-to-back and
       broadcast packets, ``MU`` above its range, reads and writes that no
       register answers, stray data words and aborted headers.
     - 1,334
     - 0.9
   * - ``backpressure``
     - Replies held by ``cfg_out_ready`` with words queued behind them,
       and random ``cfg_out_ready`` over many reads.
     - 1,124
     - 0.5
   * - ``group``
     - Group disable and re-enable in every group: integrators frozen
       while off, a write that lands while off, a two-cycle disable, a
       three-edge disable of group 2 with a stray data word between its
       two packets followed by a read of every integrator of its four
       tiles, and ``dec_data`` while the clocks are stopped and after the
       restart.
     - 1,804
     - 0.8
   * - ``extremes``
     - Full-scale ADC patterns and extreme integrators, ``SKEW``,
       ``PHASE`` and ``TARGET``. Every saturation (``y`` both ways, ``z``,
       integrators, coefficients) must be reached. Then every integrator
       is driven over both rails and read back (see Integrator rails).
     - 1,820
     - 0.9
   * - ``refresh``
     - ``SKEW`` and ``PHASE`` rewritten with their present values
       mid-traffic, then changed in one tile, in some tiles by broadcast
       and by one bit (see Present-value writes).
     - 600
     - 0.2
   * - ``status``
     - ``STATUS`` and ``REVISION`` (``0x30``) read through both resets,
       group enables and disables and ``SKEW`` and ``PHASE`` changes,
       writes to both registers, broadcast reads and the addresses around
       them.
     - 2,631
     - 1.3

The eleven runs take 12.7 s together in Verilator, against the sign-off's
limit of 40 s. The edges and times are those of the bench check in run
``tile_design`` (build ``ra``, at 0.800 ns), which ran beside the top's
mutation check.

Case replay
-----------

The ``model`` run replays the cases in ``tests/cases/`` (``converge`` and
``leak``), which the reference model writes (*Maratea-XTC reference
model*). The testbench follows the replay rules of *Testbench cases*,
Replay. It releases the reset so that the leak counter holds ``C0`` after
edge ``S0``, sends the setup words and times each ``GROUP_CTRL`` write so
that the group's first valid word is ``W0_g``. Where two groups' writes
would need the same cycle, one group is enabled earlier and its wire 0 is
restarted later by a ``SKEW`` write at ``S0 + W0_g - 8``. A write of the
present value would not restart it, so that wire's ``SKEW`` is first set
to another value after the setup, and the timed write restores the case's
value. Every valid decision is compared with ``dec.hex`` and every
integrator at the end with ``integ.hex``. The testbench's own model is
compared with both files as well, so a fault in the model shows as a
``reference`` mismatch and is not mistaken for one in the design.

Present-value writes
--------------------

From release 1.1 a ``SKEW`` or ``PHASE`` write restarts a tile only where
it changes the stored value (*Maratea-XTC specification*, Valid, reset
and restarts). The testbench's model restarts a tile at an edge where bits
3:0 of the written value differ from the register's value before that
edge. The ``refresh`` run checks the rule at the ports, in random traffic with every
group enabled and refilled:

* every tile's ``SKEW`` and ``PHASE`` are rewritten with their present
  values, by broadcast and then one tile at a time with the unused bits of
  the data word set. Every group is announced as steady, and two
  integrator reads check that the LMS runs on;
* ``SKEW`` of tile 6 is changed to the value of its ``PHASE`` and then
  rewritten with that value during its refill. Group 1 must follow the
  refill rule of the first write alone;
* ``PHASE`` of tiles 8 to 14 is changed to the value of their ``SKEW``,
  one tile at a time. A ``PHASE`` broadcast of the same value then changes
  no tile of group 2, which stays steady, and only tile 15 of group 3,
  which restarts. A ``SKEW`` broadcast then changes every tile but tile 6;
* the present-value rewrites are repeated with every bit of both registers
  at its other level;
* last, one bit of ``SKEW`` and then of ``PHASE`` is changed in one tile of
  each group, bit ``g`` in group ``g``.

A restart of a steady group fails the ``no restart`` check and
``dec_valid``. A changed write that does not restart fails the refill
rule. The values were chosen so that a write compared with the wrong
register also fails, and so does a compare that misses one bit in the
tiles that get the one-bit changes. With the 1.0 RTL, which restarts on
every write, the run fails with ``dec_valid``, ``no restart``, ``refill``,
``dec_data`` and integrator read mismatches. An RTL that never restarts on
a ``SKEW`` or ``PHASE`` write fails the ``config``, ``extremes`` and
``refresh`` runs.

Stopped clocks
--------------

A group disable clears the valid pipeline and stops the datapath clocks
two cycles later. We check the data that the stopped registers hold, even
though ``dec_valid`` is low, because a clock gate that stays open changes
nothing else at the ports. Let ``D`` be the edge at which the registered
``grp_en`` falls in a group that has refilled, and ``E`` the edge at which
it rises again, at least three edges later. Then:

* ``dec_data`` of the group holds the decision of word ``D - 7`` after
  every edge from ``D + 3`` to ``E + 1``;
* after edges ``E + 2`` to ``E + 5``, it carries the decisions of words
  ``D - 6`` to ``D - 3``, which were in stages 8 to 5 when the clocks
  stopped.

A reset inside the window cancels the check. The gate of the LMS stage 11
registers closes one edge after the datapath gate;
``make check-lms-gate`` checks it (see Draws with the LMS gate).

Integrator rails
----------------

A fault in the saturation of one integrator shows only after that
integrator has been pushed over a rail, and the adaptation normally pulls
integrators away from the rails. The ``extremes`` run therefore ends with
``TARGET`` set to 2047 in every group. That is above every
``|s_k|``, so the error of a wire always has the opposite sign to its
``z`` and each update pushes the taps away from zero. One tile of each
group (tiles 0, 5, 10 and 15) adapts with all 17 integrators written at
+8191 or -8192, even and odd taps at opposite rails and the pattern
swapped between neighbouring groups. The other tiles hold zero
integrators and do not adapt, because their ``z`` would mix into the
error signs. For every tap and each direction the model notes the first
tile that saturates, and that integrator is read back. A tap that never
saturates in one direction is a ``BENCH ERROR``.

Mutation check
--------------

The sign-off's mutation check runs at both levels. Each draws 30 mutants
over the RTL and 20 more in control logic. A top-level mutant changes one
instance, and a tile-level mutant is drawn from the tile's RTL, so it
changes all 16 tiles. The present draws left ten survivors. Seven of them
now fail a run, and three change no port.

.. list-table:: Survivors and the runs that now catch them
   :header-rows: 1
   :widths: 6 8 44 12 30

   * - No.
     - Level
     - Change
     - Run
     - Check that fails
   * - 94
     - top
     - ``xtc_tile_lms.sv`` line 229, leak counter reset with bit 12 set,
       in ``u_tile_g3_w3``
     - ``reset_rx``
     - integrator read after edge 4,096 of the leak count
   * - 98
     - top
     - ``xtc_tile_regs.sv`` line 58, ``SKEW`` and ``PHASE`` write strobe
       stuck at 0, in ``u_tile_g2_w0``
     - ``config``
     - refill rule after a write to that tile alone
   * - 9
     - top
     - ``xtc_clock_gate.sv`` line 9, test enable inverted at the datapath
       gate of ``u_tile_g0_w3``
     - ``group``
     - ``dec_data`` after the restart of group 0
   * - 24
     - top
     - ``xtc_group.sv`` line 45, reset term of the group gate inverted, in
       ``u_group_g2``
     - ``group``
     - ``dec_data`` held while group 2 is stopped
   * - 102
     - top
     - ``xtc_tile_ctrl.sv`` line 73, ``grp_en_d2`` stuck at 1, in
       ``u_tile_g3_w3``
     - ``group``
     - ``dec_data`` after the restart of group 3
   * - 23
     - tile
     - ``xtc_tile_lms.sv`` line 261, the sign of tap 8's sum inverted in
       its saturated value, which becomes 0 or -1 instead of a rail
     - ``extremes``
     - read of the first tile to saturate tap 8
   * - 104
     - tile
     - ``xtc_tile_ctrl.sv`` line 78, ``grp_en_q | grp_en_d1`` stuck at 1
       in the datapath clock enable, so that clock never stops
     - ``group``
     - ``dec_data`` after the restart of each group

Mutants that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~

* 101, ``xtc_cfg_decoder.sv`` line 62, the header register's gate loses
  its reset term. The header register has no reset, and every use of it
  is qualified by ``req_valid``, which the reset clears and which rises
  only after a header has been loaded, so nothing loaded during reset can
  reach a port, even from an unknown start.
* 107, ``xtc_tile_ctrl.sv`` line 41, the restart of ``u_tile_g0_w1`` on
  reset or a low ``grp_en`` stuck at 0. Its three neighbours restart at
  the same edges, and the group's valid is the AND of the four tiles'
  ``eq_valid``, so ``dec_valid`` and everything it qualifies are
  unchanged. The tile's own ``SKEW`` and ``PHASE`` restarts still act.
  From release 2.1 the ``status`` run catches it, because the tile's
  ``STATUS`` shows its ``eq_valid``.
* 5 (tile level), ``xtc_tile_ctrl.sv`` line 41, the same restart loses
  its reset term in every tile. The tile's reset flop and the
  ``GROUP_CTRL`` flops take the same retimed reset, and ``grp_en_q``
  registers ``GROUP_CTRL``, so ``grp_en_q`` is high during a tile reset
  only in its first cycle, or from an unknown start before the reset has
  arrived. The clear that this delays lets a stray ``eq_valid`` through
  only at edges where the group's valid flop is itself held in reset.

All three were applied to a copy of the RTL, and all nine runs still
passed.

Release 1.1 draws
~~~~~~~~~~~~~~~~~

The draws above were made on the 1.0 RTL. On the 1.1 RTL the tile's draw
caught 29 of 30 mutants (two proved equivalent, one set aside) and 20 of
20 in control logic, and the top's caught 30 of 30 (five proved
equivalent) and 18 of 20. The survivors are again tile mutant 5 and top mutants 101 and 107. The
tile's draw put three mutants into the new compare of ``xtc_tile_regs.sv``
(10, the change term stuck at 0, and 96 and 99, the ``SKEW`` compare
stuck at 1), and the ``refresh`` run catches all three. We also applied
every single-bit fault of that compare by hand (each operand bit stuck at
0, stuck at 1 or inverted, the register select and each compare output
stuck or inverted, 60 in all). The ``refresh`` run fails on each of them,
and 30 of them pass the three other runs that write ``SKEW`` or ``PHASE``
in traffic (``config``, ``extremes`` and ``model``).

A second tile draw (``--seed 2``) caught 30 of 30 and 19 of 20. Its
survivor, control mutant 107 (``xtc_tile_regs.sv`` line 91, ``!req_write``
stuck at 1), makes a tile load ``reg_rdata`` on every write as if it were
a read. That word reaches the top's read return one edge before the word
of the earliest read that can follow the write, and a reply takes only
its own read's word, so no port shows it.

Release 3.0 draws
~~~~~~~~~~~~~~~~~

The 3.0 testbench is that of 2.1 with ``REVISION`` at ``0x30``, the reply
rule at the first edge of a reset (see Scoreboard) and the reset sweep of
``reset_rx``. Its function checks passed at both levels in runs
``tile_function_2`` and ``top_function_2``:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants
     - Control logic
     - Lines
     - Branches
   * - tile
     - 29 of 30 caught (2 proved equivalent, 1 set aside)
     - 20 of 20
     - 100% (318 of 318)
     - 98.4% (62 of 63)
   * - top
     - 30 of 30 caught (5 proved equivalent)
     - 19 of 20
     - 100% (518 of 518)
     - 99.1% (114 of 115)

The branch left at both levels is the hold arm of the tile's
configuration registers, whose gated clock runs only on a write or a
reset. The survivors are again tile mutant 5 and top mutant 101, now at
``xtc_cfg_decoder.sv`` line 63 (see Mutants that no port shows). Applied to copies of the RTL, neither
changed any output at any edge of the eleven runs or of two more
sequences: resets of 1 to 16 cycles in traffic, and resets first sampled
1 to 10 edges after read and write headers. The only difference was
mutant 5 after the resets of 1 and 2 cycles, below the interface's
minimum of 16. The second sequence also showed that the 2.1 model dropped a
due or held reply one edge before the RTL does, which led to the reply
rule. The sequences and their results are in *Bench and mutants, release
3.0*.

Draws with the LMS gate
~~~~~~~~~~~~~~~~~~~~~~~

The tile's LMS stage 11 registers (the error signs and the regressor
line's two stage 11 words) have a gate of their own, open one edge longer
than the datapath's (*Maratea-XTC specification*, Clock gating and group
enable). With it, the function checks passed at both levels in runs
``tile_design`` and ``top_design``:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants
     - Control logic
     - Lines
     - Branches
   * - tile
     - 29 of 30 caught (2 proved equivalent, 1 set aside)
     - 19 of 20
     - 100% (325 of 325)
     - 98.4% (62 of 63)
   * - top
     - 30 of 30 caught (5 proved equivalent)
     - 18 of 20 (1 proved equivalent)
     - 100% (525 of 525)
     - 99.1% (114 of 115)

The survivors are tile mutant 5 and top mutant 102, which is 3.0's top
mutant 101 (see Mutants that no port shows), and two in the LMS gate's
enable, which no run of the testbench shows:

* tile 105, ``xtc_tile_ctrl.sv`` line 90, ``grp_en_q | grp_en_d1 |
  grp_en_d2`` stuck at 1, so the gate never closes;
* top 103, ``xtc_tile_ctrl.sv`` line 75, ``grp_en_d3`` stuck at 0 in
  ``u_tile_g0_w2``, the enable before the LMS gate. The group run's
  three-edge disable acts on group 2 only.

Top mutant 99, ``grp_en_q`` inverted in the gate's enable, was proved
equivalent in this draw. Mutant 105 changes only when the LMS registers are
clocked while no valid word is in them, and the refill after a restart
flushes the regressor line before a valid word reaches it. ``make
check-lms-gate`` (``tests/lms_gate/lms_gate_tb.sv``) catches both
survivors. It drives one tile with the top's two valid flops modelled and
48 ``grp_en`` pulses of 1 to 12 edges at four offsets, and checks at every
edge, through the tile's hierarchy, that the stage 11 registers take their
inputs wherever ``err_valid`` enters stage 11, that ``upd_s12`` and
``upd_tx_s12`` take the update wherever its qualifier is set, and that
``err_sign_s11`` holds from the fourth edge after the registered ``grp_en``
falls until it rises. Applied to copies of the tile's RTL, mutants 105 and
103 failed it with 180 and 799 errors, mutant 99 with 180, a tile whose LMS
gate takes the datapath gate's enable with 799, and tiles with
``ua_line_s11`` or ``y_line_old`` back on the datapath clock with 40 and 719.

