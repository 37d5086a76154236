Maratea-XTC specification
=========================

Maratea-XTC is the skew and crosstalk canceller of one receive port of a
chord-coded backplane link. A port has four wire groups of four wires. Each
group carries three bits per unit interval (UI) on the balanced 4-wire
Hadamard code, so every wire sits at one of the levels -3, -1, +1 and +3.
Every cycle of the receive clock, 1.125 GHz in release 3.0 and 1.25 GHz in
the 3.0-1250 speed grade, the block takes four 6-bit ADC
samples per wire, aligns the wires of each group, cancels far-end and
near-end crosstalk with an adaptive MIMO FIR row per wire, and slices the
three subchannels of each group. It delivers 48 decision bits per cycle
(54 Gb/s at 1.125 GHz, 60 Gb/s at 1.25 GHz). The switch core's 288-bit transmit-data bus crosses the block on
its own clock.

The block is built as a top level, ``xtc_top``, holding 16 hardened copies of
``xtc_tile``, one per wire. Ports and registers are listed in the interface
document (*Maratea-XTC interface*). Floorplan, clocking and budgets are in
*Maratea-XTC physical plan*.

Notation
--------

Wire ``w = 4g + i`` is wire ``i`` of group ``g``. Each cycle carries four
lanes, UI ``4t`` to ``4t+3`` of word ``t``; lane ``l`` is UI ``4t+l``.

All arithmetic is two's complement. Two operators are used throughout:

* ``rnd(v / 2^k)`` rounds to nearest with ties away from zero:
  ``sign(v) * floor((|v| + 2^(k-1)) / 2^k)``, and ``rnd(v / 1) = v``.
* ``satN(v)`` clamps ``v`` to ``[-2^(N-1), 2^(N-1) - 1]``.

Every rounding is followed by a saturation.

``H`` is the 4x4 Hadamard matrix with rows ``[1 1 1 1]``, ``[1 -1 1 -1]``,
``[1 1 -1 -1]`` and ``[1 -1 -1 1]``. Row 0 is common mode and carries no
data.

Receive path
------------

Skew alignment
~~~~~~~~~~~~~~

Each tile keeps the last six ADC words of its wire, ``x[4T-20 .. 4T+3]``
when word ``T`` is the newest. The aligned stream is
``a[n] = x[n - SKEW]`` with ``SKEW`` from 0 to 15 UI. A wire that arrives
early is given the larger ``SKEW``.

The group's four transmit symbols pass through the same alignment, so that
near-end coupling stays lined up with the aligned samples:
``ua_m[n] = u_m[n - SKEW]`` for wire ``m`` of the group. A transmit symbol
``m`` is presented at ``tx_symbol`` in the same cycle and lane as the first
ADC sample that it couples into. Its value in the datapath is
``u = 16 * level``, that is -48, -16, +16 or +48, so that transmit taps span
the same range as sample taps.

Interpolator
~~~~~~~~~~~~

A 4-tap, 16-phase fractional-delay filter with the fixed table below:

``y[n] = sat8(rnd((sum over k = 0..3 of c[PHASE][k] * a[n - 1 + k]) / 16))``

so ``y`` has two fractional bits over the ADC's LSB, and looks 2 UI ahead.
The table is the cubic Lagrange interpolator at a delay of ``PHASE / 16``,
scaled by 64 and rounded, with the largest tap adjusted so that each row
sums to 64. Rows ``p`` and ``16 - p`` are mirror images.

.. list-table:: Interpolator coefficients
   :header-rows: 1

   * - PHASE
     - c0 (a[n-1])
     - c1 (a[n])
     - c2 (a[n+1])
     - c3 (a[n+2])
   * - 0
     - 0
     - 64
     - 0
     - 0
   * - 1
     - -1
     - 62
     - 4
     - -1
   * - 2
     - -2
     - 59
     - 8
     - -1
   * - 3
     - -3
     - 56
     - 13
     - -2
   * - 4
     - -4
     - 53
     - 18
     - -3
   * - 5
     - -4
     - 49
     - 22
     - -3
   * - 6
     - -4
     - 44
     - 27
     - -3
   * - 7
     - -4
     - 41
     - 31
     - -4
   * - 8
     - -4
     - 36
     - 36
     - -4
   * - 9
     - -4
     - 31
     - 41
     - -4
   * - 10
     - -3
     - 27
     - 44
     - -4
   * - 11
     - -3
     - 22
     - 49
     - -4
   * - 12
     - -3
     - 18
     - 53
     - -4
   * - 13
     - -2
     - 13
     - 56
     - -3
   * - 14
     - -1
     - 8
     - 59
     - -2
   * - 15
     - -1
     - 4
     - 62
     - -1

MIMO FIR row
~~~~~~~~~~~~

Tile ``j`` (wire ``i`` of its group) computes

``z_j[n] = sat10(rnd(P / 64))``, with ``P`` summed at full width (21 bits):

* three own-wire taps ``o0, o1, o2`` on ``y_j[n+1]``, ``y_j[n]`` and
  ``y_j[n-1]``;
* ``CROSS_TAPS`` taps ``x(k, d)`` on ``y_(i+k mod 4)[n - d]`` for each slot
  ``k = 1, 2, 3`` and lag ``d = 0 .. CROSS_TAPS-1``;
* two taps ``t(m, e)`` on ``ua_m[n + 1 - e]`` for each wire ``m = 0..3`` of
  the group and ``e = 0, 1``.

Coefficients are 8-bit signed with 6 fractional bits (64 is 1.0).
``CROSS_TAPS`` is a parameter from 1 to 3 and is 2 in this design. At 2 a
tile has 3 + 6 + 8 = 17 coefficients. Coefficient index ``q`` orders them:
own taps ``q = 0..2``, cross taps ``q = 3 + (k-1)*CROSS_TAPS + d``, transmit
taps ``q = 3 + 3*CROSS_TAPS + 2*m + e``.

The cross taps reach far-end coupling that lands at lags 0 to
``CROSS_TAPS-1`` after alignment, which is what the exchange of aligned
samples gives. Coupling that enters near the receiver lands at a lag of
``SKEW_j - SKEW_i``. Where that lag lies outside the window it is left
uncancelled. This is a limit of the structure, and the model tests record
the residual error for one such case.

Sign-error LMS
~~~~~~~~~~~~~~

Each coefficient ``c_q`` has a 14-bit integrator ``I_q`` and is
``c_q = sat8(rnd(I_q / 64))``. The own tap ``o1`` on ``y_j[n]`` resets to
integrator 4096 (coefficient 64); every other integrator resets to 0.

For each word the update is

``S_q = sum over the four lanes of sgn(ew_j[n]) * r_q[n]``

where ``r_q[n]`` is the regressor of tap ``q`` (its ``y`` or ``u`` value)
for the same ``n`` that produced ``z_j[n]``, and ``sgn`` gives -1, 0 or +1.
The error is output minus target, so the update subtracts:

``I_q <= sat14(I_q - rnd(S_q / 2^(MU + 4)) + L_q)``

``MU`` is 0 to 4, so the shift is 4 to 8. A write of 5 to 7 stores 4,
because with a 14-bit integrator a shift of 9 or more rounds every update
of a transmit tap, and of most sample taps, to zero. ``L_q`` is the leak: on a leak
tick it is +1 where ``I_q`` is below its reset value, -1 where it is above
and 0 where it is equal; between ticks it is 0. A leak tick falls once every
``2^(LEAK + 4)`` cycles while ``LEAK`` is not zero.

The update is registered (stage 12) together with its qualifier, and the
integrator adds it at the next edge. The qualifier is sampled into the
update register with the update, from the values that the inputs below
hold before that edge. An update (``S_q`` and the leak) applies only where
all of these hold:

* the error word is valid (``err_valid``, which the group logic derives
  from valid decisions);
* the tile's group is enabled;
* the ``ADAPT`` enable of the tap's class (own, cross or transmit) is set.

A configuration write to ``I_q`` that lands at the integrator edge wins,
and the update is dropped. An update registered at the edge of the write is
added to the written value at the next edge.

The leak holds the directions of the taps that the error cannot see. At
each cross-tap lag, an equal offset on the taps that see ``y_i[n-d]`` in
all four tiles of a group moves every ``z_j`` of that group equally, for
each wire ``i``, and rows 1 to 3 of ``H`` cancel it. With the balanced
transmit code, an equal offset on a tile's four transmit taps at one lag is
also unseen. The sign updates still move these directions, so without the
leak they walk until coefficients saturate. The leak must be on in
operation. ``LEAK`` 2 holds them for every ``MU`` (see *Maratea-XTC
reference model*).

Loop timing
~~~~~~~~~~~

The error of z word ``w`` forms the update ``rnd(S_q / 2^(MU+4))``, which
is registered and then added to the integrator. The coefficient register is
loaded from its integrator every cycle. The first z word whose products use
the updated coefficient is word ``w + 9``. From the coefficient register
back to the integrator the loop is 8 cycles, and the regressor delay line
matches it, so the update pairs each error with the regressors that made
that ``z``.

Group logic
~~~~~~~~~~~

Per group, with ``z_j`` of the group's four tiles:

* ``s_k = sum over j of H[k][j] * z_j`` for ``k = 1, 2, 3`` (12 bits);
* ``d_k = (s_k >= 0)``;
* ``e_k = s_k - A`` where ``d_k = 1`` and ``s_k + A`` where ``d_k = 0``, with
  the group's ``TARGET`` ``A``;
* ``ew_j = sum over k = 1..3 of H[k][j] * e_k``, and the tile receives
  ``sgn(ew_j)``.

``s_k`` and ``d_k`` are registered first (stage 9). ``e_k``, ``ew_j`` and
the sign are computed and registered in the next cycle (stage 9b), beside
the decision output register (stage 10).

Pipeline and latency
--------------------

Word ``T`` is sampled by the stage 1 registers at clock edge ``T``. Stage
``s`` then holds data of that word after edge ``T + s - 1``.

.. list-table:: Receive pipeline
   :header-rows: 1

   * - Stage
     - Level
     - Register
   * - 1
     - top
     - ADC and transmit input registers
   * - 2
     - tile
     - newest history word (tile input register)
   * - 3
     - tile
     - skew select and interpolator products
   * - 4
     - tile
     - ``y`` for UI ``4T-2 .. 4T+1``, drives the exchange
   * - 5
     - tile
     - exchange inputs and own ``y``
   * - 6
     - tile
     - FIR products for z word ``T-1``
   * - 7
     - tile
     - FIR partial sums in carry-save form
   * - 8
     - tile
     - ``z`` word ``T-1``, the tile's output register
   * - 9
     - top
     - ``s_k`` and ``d_k``
   * - 10
     - top
     - decision output registers
   * - 9b
     - top
     - ``sgn(ew_j)``, beside stage 10
   * - 11
     - tile
     - ``err_sign`` input register
   * - 12
     - tile
     - update ``rnd(S_q / 2^(MU+4))``
   * - 13
     - tile
     - integrator
   * - 14
     - tile
     - coefficient register

The ``y`` word at stage 4 is offset by two lanes, UI ``4T-2`` to ``4T+1``,
so that one newest ADC word completes both the interpolator's look-ahead and
the FIR's pre-cursor for z word ``T-1``.

The decision of word ``w`` is at ``dec_data`` after edge ``w + 10``. The
error signs of word ``w`` reach the tile's ``err_sign`` register at edge
``w + 11``, the update register at ``w + 12``, the integrator at ``w + 13``
and the coefficient register at ``w + 14``. The FIR products of z word
``w + 9`` are loaded at edge ``w + 15`` and are the first to use it.

Receive latency is counted from the cycle in which a UI's ADC word is at
the pins (UI ``n`` of the latest wire, with ``SKEW`` 0) to the cycle in
which its decision is at ``dec_data``. It is 11 cycles for every lane,
against the specification's limit of 12 cycles plus the programmed integer
skew. A wire with ``SKEW`` ``s`` carries the same UI ``s`` UI earlier, so
its own latency is 11 cycles plus ``s`` UI. One stage of the limit is held
spare for timing closure. The bench prints the largest measured value as
``FIGURE rx_latency_cycles``.

Valid, reset and restarts
-------------------------

Datapath registers have no reset. A valid pipeline, cleared by reset, runs
beside the data through both levels on the ungated ``rx_clk``. Decisions,
error signs and LMS updates are qualified by it, so nothing held from
before a reset reaches a port or a coefficient.

After a reset, a restart or a group enable, the tile's stage 3 valid stays
low until seven words have entered the history: the six history words and
the word behind the previous ``y``. A 3-bit counter in each tile counts
them. A restart clears the valid bits of stages 3 to 8, and the
group's valid at stage 9 is the AND of its four tiles' ``eq_valid``, so
words that a restarted tile has touched are never marked valid.

A restart takes effect at one edge ``R``: an edge before which the tile's
own reset flop, or its registered ``grp_en``, is low, or an edge at which a
write changes the value of ``SKEW`` or ``PHASE``. At ``R`` the counter clears and the valid bits of stages 3 to 8 clear. Error words already past stage 8
were made before the restart and keep their updates; only the tile's reset
clears the ``err_sign`` and update registers. The counter then counts each edge up to
seven, and the stage 3 valid is loaded with "counter is seven" at each
edge that is not itself a restart. The first valid z word after a restart
is therefore the word sampled by stage 1 at edge ``R + 5``, whose seven
history words (words ``R`` to ``R + 6``) all entered after ``R``. Its
decision leaves at ``dec_data`` after edge ``R + 15``.

A write to ``SKEW`` or ``PHASE`` restarts that tile only where the value
stored into the register's four bits differs from the value that it held
before the write edge. The unused bits of the data word play no part. A
write of the present value, such as a refresh from a shadow copy of the
registers, leaves the valid pipeline, the LMS and the decisions running. A
broadcast write restarts exactly the tiles whose value it changes. A change
of a group's enable restarts the group's four tiles. ``dec_valid`` of the
group then stays low and the LMS holds until the pipelines have refilled.
This rule is new in release 1.1. Release 1.0 restarted the tile on every
write to ``SKEW`` or ``PHASE``.

Resets
~~~~~~

Both resets are synchronous and active low. Each is registered at the top
before it fans out.

``rx_rst_n`` passes through two retiming flops at the top and then one more
flop in each tile. Its minimum length is 16 ``rx_clk`` cycles, which covers
the retiming, the restart counter and the longest valid pipeline (stage 1 to
stage 14). From the third edge after it is first sampled low (the retiming
flops and the tile's flop must see it first) until two cycles after it
rises:

* ``cfg_in_ready``, ``cfg_out_valid`` and ``dec_valid`` are low;
* every configuration register loads its reset value, and every integrator
  loads its reset value (so the coefficients follow one cycle later);
* all valid bits and the restart counters clear, and the decoder returns
  to waiting for a header.

``cfg_in_ready`` is cleared while either retiming flop is low, so it is
low after edge ``X + 1``, where edge ``X`` first samples ``rx_rst_n`` low,
and a word can still be accepted at ``X + 1``. It falls together with the
decoder's own reset, and rises only after the decoder's reset has ended. A
word accepted before ``cfg_in_ready`` falls is still decoded, but a write
that it carries reaches its register while that register is in reset, so
the reset value stands. After ``rx_rst_n`` rises, ``cfg_in_ready`` rises
within three cycles and a header offered in the first cycle after reset is
accepted and acted on.

``fab_rst_n`` is registered once. Its minimum length is 4 ``fab_clk``
cycles. The first pass-through stage has no reset. The second stage loads
zero while the registered reset is low, so the reset travels with the data:
the word presented in the first cycle in which ``fab_rst_n`` is high leaves
``pt_out_data`` exactly two cycles later, and zeros leave before it.

Either reset acts alone. No signal crosses between ``rx_clk`` and
``fab_clk``. A reset of one domain does not disturb the other.

Clock gating and group enable
-----------------------------

Every register group with an enable is clocked through ``xtc_clock_gate``
(an ICG cell with its test enable on ``scan_en``): the integrators, the
configuration registers, each tile's datapath, each tile's LMS stage 11
(the error signs and the regressor line's two stage 11 words), and each
group's logic. The
enable of every gate is ORed with the retimed reset, so that a synchronous
reset reaches the registers behind it.

``GROUP_CTRL.enable`` drives ``grp_en`` of the group's four tiles, and
each tile and the group logic take one registered copy of it, which changes
at the same edge in all five. On a disable the valid pipeline is
cleared first, and the datapath clocks stop two cycles later. For a
``GROUP_CTRL`` data word accepted at edge ``t``, the registered copies fall
at edge ``t + 2``. The tiles clear their valid bits at edge ``t + 3``, one
edge after their registered ``grp_en`` falls, and a disable clears no valid
bit at the top, so a word that had already left the tiles' stage 8 still
leaves as a valid decision, one cycle later. Its update is dropped where
the registered ``grp_en`` is still low at its update register, that is,
unless the re-enabling data word is accepted at ``t + 2`` or ``t + 3``.
The registered enable is part of the update's qualifier, so the update
registered at ``t + 2`` still lands at ``t + 3``, and none after it lands
while the group is off. The error word comes back from the top on the
free clock, and the last valid word enters stage 11 at edge ``t + 5``, so
the gate of the LMS stage 11 registers closes one edge after the datapath
gate: the registers from which an update is computed hold the word that
their valid bits name at every disable length. The stage 12 update
registers stay on the datapath gate, which is open at every edge that
registers a qualified update. On a re-enable the clocks start at once
and the valid pipeline restarts.

Configuration
-------------

Requests arrive on ``cfg_in_*`` (16-bit data with valid and ready) and read
replies leave on ``cfg_out_*`` (16-bit data with valid and ready). A packet
is a header word followed, for a write, by one data word.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - 1 (marks a header)
   * - 14
     - 1 for a write, 0 for a read
   * - 13:9
     - target: 0 to 15 a tile (wire ``w``), 16 the top, 31 all tiles
   * - 8:5
     - ignored
   * - 4:0
     - register address

A data word has bit 15 clear and carries the value in bits 14:0. A reply
word has bit 15 clear and the value in bits 14:0.

* A data word that arrives where the decoder expects a header is dropped.
* A header that arrives where the decoder expects data aborts the pending
  write and is decoded as a new header.
* A write to target 31 writes the register in all 16 tiles. A write to an
  unused target or address is dropped.
* Every read header gets exactly one reply word. A read of target 31, of an
  unused target or of an unused address returns zero.
* One read is outstanding at a time: ``cfg_in_ready`` stays low from the
  acceptance of a read header until its reply has been taken, and is high
  again after the edge that takes it.
* Writes are posted; back-to-back packets are accepted one word a cycle.

Write timing: a data word accepted at edge ``t`` writes a tile register at
edge ``t + 3``, and a top register at edge ``t + 1``. A read header accepted
at edge ``t`` samples its register, in a tile or at the top, at edge
``t + 3``, that is, it returns the value that the register held after edge
``t + 2``. A ``TARGET`` written at edge ``t + 1`` is used by the error signs
registered at edge ``t + 2`` and later. A write and a read of one register that land at the same
edge return the old value. The reply is offered on ``cfg_out_*`` a fixed
number of cycles after the header and held until it is taken.

Status and revision
~~~~~~~~~~~~~~~~~~~

Release 2.1 added two read-only registers, so that software can tell
whether each tile is running and which release it talks to. Release 3.0
keeps both and carries them in its RTL:

* ``STATUS`` at tile address 4 holds the tile's ``eq_valid`` in bit 0 and
  its registered ``grp_en`` in bit 1. Bits 14:2 read as zero.
* ``REVISION`` at top address 8 holds the release, with the major release
  in bits 7:4 and the minor release in bits 3:0: ``0x30`` in release 3.0,
  ``0x21`` in release 2.1. Release 2.0 has no ``REVISION`` and returns 0.

Both follow the read timing above. After a restart at edge ``R``, bit 0
of ``STATUS`` is low after edges ``R`` to ``R + 12`` and high from edge
``R + 13``, at which the first valid z word reaches stage 8. Bit 1 changes
at edge ``t + 2`` of a ``GROUP_CTRL`` write, with the registered
``grp_en`` itself. On a disable, bit 0 falls one edge after bit 1. No
read header can be accepted at the edge that takes the disabling data word,
so no read samples the edge between them and ``STATUS`` never reads 1. A
receive reset clears both bits, and the pass-through reset leaves them
alone. ``REVISION`` is a constant and reads ``0x30`` (in release 3.0) from the
first read after a reset.

A write to either register is dropped like a write to an unused address,
and restarts nothing. A read of target 31 at either address returns zero.
Release 2.0 has neither register and returns zero at both addresses, so
software reads ``REVISION`` first (see *Maratea-XTC interface*, "Status
and revision").

The change adds no register to either level. ``STATUS`` is an arm of
the tile's read multiplexer on two existing flops, and ``REVISION`` a
constant arm of the top's. In release 2.1 both were made from spare
cells in metal; release 3.0 synthesizes them with the rest.

Pass-through
------------

The switch core's 288-bit transmit-data bus enters at ``pt_in_data`` on the
west edge and leaves at ``pt_out_data`` on the east edge, on ``fab_clk``,
through exactly two flop stages. It has no valid or ready.

Verification figures
--------------------

The sustained workload run of the bench prints:

* ``FIGURE rx_bits_per_cycle``: valid decision bits per cycle over the
  measured window, 48 at full rate;
* ``FIGURE rx_latency_cycles``: the largest receive latency measured as
  defined above, in whole cycles;
* ``FIGURE pt_latency_cycles``: the pass-through latency in cycles, 2.
