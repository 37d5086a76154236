Maratea-XTC interface
=====================

This note gives what is seen at the ports and registers of ``xtc_top`` and
``xtc_tile``. The function behind them is in *Maratea-XTC specification*.
Every port is synchronous to the clock named in its row and is sampled or
launched on the rising edge. Bit fields are little-endian.

Top ports
---------

.. list-table:: ``xtc_top`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``rx_clk``
     - in
     - 1
     -
     - south
     - receive clock, 1.25 GHz (3.0-1250; 1.125 GHz in release 3.0)
   * - ``rx_rst_n``
     - in
     - 1
     - rx_clk
     - north
     - receive reset, synchronous, active low, 16 cycles at least
   * - ``adc_sample``
     - in
     - 384
     - rx_clk
     - south
     - wire ``w``, lane ``l`` at ``[24w+6l +: 6]``, two's complement
   * - ``tx_symbol``
     - in
     - 128
     - rx_clk
     - south
     - group ``g``, wire ``i``, lane ``l`` at ``[32g+8i+2l +: 2]``, code
       ``(level+3)/2``
   * - ``dec_data``
     - out
     - 48
     - rx_clk
     - north
     - group ``g``, lane ``l``, subchannel ``k`` at bit ``12g+3l+k-1``
   * - ``dec_valid``
     - out
     - 4
     - rx_clk
     - north
     - bit ``g`` qualifies the 12 decision bits of group ``g``
   * - ``cfg_in_data``
     - in
     - 16
     - rx_clk
     - north
     - configuration request word
   * - ``cfg_in_valid``
     - in
     - 1
     - rx_clk
     - north
     -
   * - ``cfg_in_ready``
     - out
     - 1
     - rx_clk
     - north
     - low in reset and while a read is outstanding
   * - ``cfg_out_data``
     - out
     - 16
     - rx_clk
     - north
     - read reply word
   * - ``cfg_out_valid``
     - out
     - 1
     - rx_clk
     - north
     -
   * - ``cfg_out_ready``
     - in
     - 1
     - rx_clk
     - north
     -
   * - ``fab_clk``
     - in
     - 1
     -
     - west
     - fabric clock, 1.0 GHz, asynchronous to ``rx_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - fab_clk
     - west
     - pass-through reset, synchronous, active low, 4 cycles at least
   * - ``pt_in_data``
     - in
     - 288
     - fab_clk
     - west
     - pass-through input
   * - ``pt_out_data``
     - out
     - 288
     - fab_clk
     - east
     - pass-through output, two cycles after input
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 67
     - both
     - north
     - chain 16g + 4w + k: chain k of tile w of group g; 64 and 65: the
       top's own ``rx_clk`` registers; 66: its ``fab_clk`` registers
   * - ``scan_out``
     - out
     - 67
     - both
     - north
     - tied low in the RTL and rewired when chains are stitched

Valid-ready transfers take place at a rising edge where both valid and
ready are high. ``cfg_in_data`` and ``cfg_in_valid`` may change freely
while ``cfg_in_valid`` is low. A reply is held on ``cfg_out_data`` with
``cfg_out_valid`` high until ``cfg_out_ready`` takes it.

Tile ports
----------

.. list-table:: ``xtc_tile`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``rx_clk``
     - in
     - 1
     - north
     -
   * - ``rx_rst_n``
     - in
     - 1
     - north
     - the top's retimed reset; the tile registers it once more
   * - ``grp_en``
     - in
     - 1
     - north
     - group enable from the ``GROUP_CTRL`` flop; the tile registers it
       once before any use
   * - ``adc_sample``
     - in
     - 24
     - south
     - lane ``l`` at ``[6l +: 6]``
   * - ``tx_symbol``
     - in
     - 32
     - south
     - the group's four wires, wire ``m`` lane ``l`` at ``[8m+2l +: 2]``
   * - ``xchg_e_o``
     - out
     - 32
     - east
     - stage 4 ``y`` word, lane ``l`` at ``[8l +: 8]``
   * - ``xchg_w_o``
     - out
     - 32
     - west
     - copy of ``xchg_e_o`` from duplicated registers
   * - ``xchg_i``
     - in
     - 96
     - east and west
     - slot ``k = 1..3`` at ``[32(k-1) +: 32]`` carries wire ``(i+k) mod 4``
   * - ``eq_data``
     - out
     - 40
     - north
     - ``z``, lane ``l`` at ``[10l +: 10]``
   * - ``eq_valid``
     - out
     - 1
     - north
     - the tile's own stage 8 valid
   * - ``err_sign``
     - in
     - 8
     - north
     - ``sgn(ew)`` of lane ``l`` at ``[2l +: 2]``: 00 zero, 01 plus one,
       11 minus one, 10 zero
   * - ``err_valid``
     - in
     - 1
     - north
     - qualifies ``err_sign``
   * - ``reg_valid``
     - in
     - 1
     - north
     - register request for this tile
   * - ``reg_write``
     - in
     - 1
     - north
     - 1 for a write
   * - ``reg_addr``
     - in
     - 5
     - north
     - register address
   * - ``reg_wdata``
     - in
     - 15
     - north
     - write data
   * - ``reg_rvalid``
     - out
     - 1
     - north
     - read data valid, one cycle
   * - ``reg_rdata``
     - out
     - 15
     - north
     - read data, zero while ``reg_rvalid`` is low
   * - ``scan_en``
     - in
     - 1
     - north
     -
   * - ``scan_in``
     - in
     - 4
     - north
     -
   * - ``scan_out``
     - out
     - 4
     - north
     - tied low in the RTL

Tile ``u_tile_g<g>_w<i>`` is wire ``i`` of group ``g`` and configuration
target ``4g + i``. Its ``xchg_i`` slot ``k`` is driven by tile
``(i+k) mod 4`` of the same group, from that tile's west copy when the
source lies east of the destination and from its east copy otherwise.

The register bus is a pipeline without back-pressure. The tile registers
its ``reg_*`` inputs, and the next edge writes the register or loads
``reg_rdata``. A request with ``reg_valid`` low does nothing, nor does one
registered while the tile's reset flop is low.

Configuration registers
-----------------------

Every register is 15 bits wide at most. Unused bits read as zero and are
ignored on a write.

.. list-table:: Tile registers (targets 0 to 15, and 31 for writes)
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0
     - ``SKEW``
     - 3:0
     - 0
     - integer skew in UI; a write that changes it restarts the tile
   * - 1
     - ``PHASE``
     - 3:0
     - 0
     - interpolator phase; a write that changes it restarts the tile
   * - 2
     - ``MU``
     - 2:0
     - 0
     - LMS step 0 to 4, update shift ``MU + 4``; a write above 4 stores 4
   * - 3
     - ``ADAPT``
     - 6:0
     - 0
     - bit 0 own taps, bit 1 cross taps, bit 2 transmit taps adapt;
       bits 6:3 ``LEAK``, 0 off, else a leak tick every ``2^(LEAK+4)``
       cycles
   * - 4
     - ``STATUS``
     - 1:0
     - 0
     - read only; bit 0 the tile's ``eq_valid``, bit 1 its registered
       ``grp_en``
   * - 8 to 24
     - ``INTEG0`` to ``INTEG16``
     - 13:0
     - 4096 for ``INTEG1``, else 0
     - integrator ``q`` (address ``8 + q``), two's complement; a read
       returns it sign-extended to 15 bits

.. list-table:: Top registers (target 16)
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0 to 3
     - ``GROUP_CTRL0`` to ``GROUP_CTRL3``
     - 0
     - 0
     - group enable; a change restarts the group's tiles
   * - 4 to 7
     - ``TARGET0`` to ``TARGET3``
     - 10:0
     - 128
     - slicer target ``A`` of the group, unsigned
   * - 8
     - ``REVISION``
     - 7:0
     - ``0x30``
     - read only; bits 7:4 the major release, bits 3:0 the minor
       release: ``0x30`` in 3.0, ``0x21`` in 2.1; release 2.0 returns 0

Coefficient ``q`` of a tile is ``sat8(rnd(INTEGq / 64))`` and is not
addressed on its own. The index ``q`` follows the order given in the
specification: own taps 0 to 2, cross taps 3 to 8, transmit taps 9 to 16.
The leak counter is 19 bits wide and wraps. It is cleared at every edge at which the tile's own reset
flop is low and counts every other edge, so after edge ``E`` it holds the
number of edges since the last reset edge. A leak applies at an integrator
edge where the counter's value before that edge has its low ``LEAK + 4``
bits all ones (with ``LEAK`` as it stands before that edge) and the update
register holds a valid update of that coefficient's class.

Request timing
--------------

For a word accepted at rising edge ``t``:

.. list-table:: Configuration timing
   :header-rows: 1

   * - Request
     - Effect
   * - tile write
     - register written at edge ``t + 3``
   * - top write
     - register written at edge ``t + 1``
   * - read
     - register sampled at edge ``t + 3`` (the value after edge ``t + 2``);
       reply valid after edge ``t + 5``
   * - ``SKEW`` or ``PHASE`` write that changes the value
     - the tile's valid pipeline restarts at edge ``t + 3``, the edge that
       writes the register
   * - ``SKEW`` or ``PHASE`` write of the present value
     - the register is written at edge ``t + 3`` and nothing restarts
   * - ``GROUP_CTRL`` change
     - the tiles' registered ``grp_en`` and the group logic's copy change
       at edge ``t + 2``; on a disable the tiles' valid bits clear at edge
       ``t + 3``, the last valid decision is after ``t + 4``, and the
       datapath clocks stop two cycles after the valid bits clear

Requests that meet
------------------

.. list-table:: Outcome where requests meet on one register or resource
   :header-rows: 1

   * - Case
     - Outcome
   * - write of ``INTEGq`` and an LMS update of ``q`` at the same edge
     - the write wins and the update is dropped
   * - write of ``INTEGq`` and a leak tick at the same edge
     - the write wins
   * - read of an integrator that is adapting
     - returns the value after edge ``t + 2``
   * - write and read of one register landing at the same edge
     - the read returns the old value
   * - write followed at once by a read of the same register
     - the read returns the written value
   * - back-to-back write packets to different tiles or registers
     - each is accepted in one cycle a word and lands in order
   * - broadcast write (target 31)
     - every tile is written at the same edge; a ``SKEW`` or ``PHASE``
       broadcast restarts only the tiles whose value changes
   * - read while a read is outstanding
     - cannot occur: ``cfg_in_ready`` is low until the reply is taken
   * - ``cfg_out_ready`` held low
     - the reply is held; ``cfg_in_ready`` stays low; nothing is lost
   * - ``rx_rst_n`` while a reply is due or held by ``cfg_out_ready``
     - at the edge where only the first retiming flop is low, one edge
       after ``rx_rst_n`` is first sampled low, the reply may show with
       its value or not at all; from the next edge ``cfg_out_valid`` is
       low and a reply not taken is lost, so software reads again after
       the reset
   * - ``rx_rst_n`` between a header and its data word
     - the decoder waits for a header after the reset; the data word,
       if it arrives, is dropped
   * - data word where a header is expected
     - dropped
   * - header where a data word is expected
     - the pending write is aborted and the new header is decoded
   * - read of target 31, targets 17 to 30, or an unused address
     - one reply of zero
   * - write to targets 17 to 30 or an unused address
     - dropped
   * - write to ``STATUS`` or ``REVISION``, alone or by broadcast
     - dropped; no register changes and no tile restarts
   * - ``SKEW`` or ``PHASE`` written with its present value
     - the tile does not restart, and its decisions and LMS run on
   * - ``fab_rst_n`` while receive traffic runs
     - the receive path is not disturbed
   * - ``rx_rst_n`` while pass-through traffic runs
     - the pass-through is not disturbed

The row for a write of the present value is new in release 1.1. Release
1.0 restarted the tile on every write to ``SKEW`` or ``PHASE``.

Status and revision
-------------------

``STATUS`` and ``REVISION`` are new in release 2.1 and kept in 3.0.
``REVISION`` reads ``0x30`` in release 3.0, ``0x21`` in release 2.1 and 0
in release 2.0. Both are read like
every other register, so a read header accepted at edge ``t`` returns the
tile's ``eq_valid`` and registered ``grp_en`` as they stand after edge
``t + 2``. Release 2.0 has no register at either address, and a read of
tile address 4 or of top address 8 returns zero there.

Software must read ``REVISION`` before it reads ``STATUS``. A reply of
zero from ``REVISION`` marks a 2.0 block, whose ``STATUS`` address also
reads zero, so a zero ``STATUS`` from such a block tells nothing about its
tiles. On 2.1 and later, ``STATUS`` reads 3 for a running tile, 2 while it
refills after a restart, and 0 while its group is off, as it is after a
reset.
