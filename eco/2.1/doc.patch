--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -475,6 +475,38 @@
 edge return the old value. The reply is offered on ``cfg_out_*`` a fixed
 number of cycles after the header and held until it is taken.
 
+Status and revision
+~~~~~~~~~~~~~~~~~~~
+
+Release 2.1 adds two read-only registers, so that software can tell
+whether each tile is running and which release it talks to:
+
+* ``STATUS`` at tile address 4 holds the tile's ``eq_valid`` in bit 0 and
+  its registered ``grp_en`` in bit 1. Bits 14:2 read as zero.
+* ``REVISION`` at top address 8 holds ``0x21``, with the major release in
+  bits 7:4 and the minor release in bits 3:0.
+
+Both follow the read timing above. After a restart at edge ``R``, bit 0
+of ``STATUS`` is low after edges ``R`` to ``R + 12`` and high from edge
+``R + 13``, at which the first valid z word reaches stage 8. Bit 1 changes
+at edge ``t + 2`` of a ``GROUP_CTRL`` write, with the registered
+``grp_en`` itself. On a disable, bit 0 falls one edge after bit 1. No
+read header can be accepted at the edge that takes the disabling data word,
+so no read samples the edge between them and ``STATUS`` never reads 1. A
+receive reset clears both bits, and the pass-through reset leaves them
+alone. ``REVISION`` is a constant and reads ``0x21`` from the
+first read after a reset.
+
+A write to either register is dropped like a write to an unused address,
+and restarts nothing. A read of target 31 at either address returns zero.
+Release 2.0 has neither register and returns zero at both addresses, so
+software reads ``REVISION`` first (see *Maratea-XTC interface*, "Status
+and revision").
+
+The change adds no register to either level. ``STATUS`` is a new arm of
+the tile's read multiplexer on two existing flops, and ``REVISION`` a
+constant arm of the top's, so that both can be made from spare cells.
+
 Pass-through
 ------------
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -304,6 +304,12 @@
      - bit 0 own taps, bit 1 cross taps, bit 2 transmit taps adapt;
        bits 6:3 ``LEAK``, 0 off, else a leak tick every ``2^(LEAK+4)``
        cycles
+   * - 4
+     - ``STATUS``
+     - 1:0
+     - 0
+     - read only; bit 0 the tile's ``eq_valid``, bit 1 its registered
+       ``grp_en``
    * - 8 to 24
      - ``INTEG0`` to ``INTEG16``
      - 13:0
@@ -329,6 +335,12 @@
      - 10:0
      - 128
      - slicer target ``A`` of the group, unsigned
+   * - 8
+     - ``REVISION``
+     - 7:0
+     - ``0x21``
+     - read only; bits 7:4 the major release (2), bits 3:0 the minor
+       release (1)
 
 Coefficient ``q`` of a tile is ``sat8(rnd(INTEGq / 64))`` and is not
 addressed on its own. The index ``q`` follows the order given in the
@@ -405,6 +417,8 @@
      - one reply of zero
    * - write to targets 17 to 30 or an unused address
      - dropped
+   * - write to ``STATUS`` or ``REVISION``, alone or by broadcast
+     - dropped; no register changes and no tile restarts
    * - ``SKEW`` or ``PHASE`` written with its present value
      - the tile does not restart, and its decisions and LMS run on
    * - ``fab_rst_n`` while receive traffic runs
@@ -414,3 +428,19 @@
 
 The row for a write of the present value is new in release 1.1. Release
 1.0 restarted the tile on every write to ``SKEW`` or ``PHASE``.
+
+Status and revision
+-------------------
+
+``STATUS`` and ``REVISION`` are new in release 2.1. They are read like
+every other register, so a read header accepted at edge ``t`` returns the
+tile's ``eq_valid`` and registered ``grp_en`` as they stand after edge
+``t + 2``. Release 2.0 has no register at either address, and a read of
+tile address 4 or of top address 8 returns zero there.
+
+Software must read ``REVISION`` before it reads ``STATUS``. A reply of
+zero from ``REVISION`` marks a 2.0 block, whose ``STATUS`` address also
+reads zero, so a zero ``STATUS`` from such a block tells nothing about its
+tiles. On 2.1 and later, ``STATUS`` reads 3 for a running tile, 2 while it
+refills after a restart, and 0 while its group is off, as it is after a
+reset.
--- a/doc/model.rst
+++ b/doc/model.rst
@@ -37,6 +37,16 @@
 checks this for single-tile and broadcast writes, present values with the
 unused bits set, one-bit changes and the group enable.
 
+For release 2.1 the port also answers ``STATUS`` and ``REVISION``. The
+model has no cycles, so it keeps one valid flag for each tile. A write that
+restarts a tile clears its flag, and ``Port.refill`` sets the flags of every
+tile whose group is enabled, as the pipeline does once it has refilled.
+``tests/model/test_status.py`` checks both registers after reset, through
+group enables, disables, ``SKEW`` and ``PHASE`` changes and present-value
+writes, and checks that writes to them are dropped and that broadcast and
+unused targets read zero. Timing of either register is left to the
+testbench.
+
 A record does not cover restarts inside it (``SKEW``, ``PHASE`` or group
 enable writes), resets, configuration timing, read-reply timing or the
 pass-through. The testbench checks those against the documents directly.
