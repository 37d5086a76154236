Register pairing 1
==================

The tile's sign-off configuration listed ``u_fir.fir_carry_s7*`` and
``u_fir.z_s8*`` under ``[[retimed]]``, so the ``rtl`` check left both out
of its register pairing and what they feed rested on random runs. Neither
register is retimed. Synthesis keeps both under their RTL names, but the
sign-off RTL reading names them otherwise:

* ``fir_carry_s7`` is declared ``[SUM_W-1:2]`` in an array of four lanes.
  The RTL reading turns the array into a memory of 17-bit words and numbers
  the bits from 0, while the netlist keeps the declared bits 2 to 18.
* ``z_s8`` drives ``eq_data`` straight. The RTL reading names the register
  after the top port (``eq_data[10 * lane + bit]``).

We read the RTL as the check does (Yosys with the slang front end, the same
passes) and listed the names of its registers, which showed both points.

Fix
---

Synthesis now renames the two registers after the netlist is written, as
``tools/synth.mk`` shows: the carry bits move down by two and the stage 8
register takes the name of the ``eq_data`` bit it drives. The RTL is
unchanged. The slice plan follows the new names, and the carry bits stay two
slices up, beside the sum bits they are added to. Both ``[[retimed]]``
entries are gone.

Result
------

The ``rtl`` check alone, with no ``[[retimed]]`` entry, on copies of the
signed-off tile (``tile_final_1``):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Registers proved
   * - as routed, only the carry renumbered in the netlist
     - FAIL, 100 registers differ, 8 without a partner
     - 
   * - as routed, carry and stage 8 renamed in the DEF
     - PASS
     - 2,934 of 3,509 (2,929 before)

::

  PASS  rtl          6 of 6 items passed, 275 s
        note: not a full proof: 575 of 10648 compare points rest on 20000 random cycles

The first run showed that the check reads the final netlist from the layout,
not the synthesized one, so the names must come through the layout. The
placed netlist with the new names is still proved equal to the RTL by the
equivalence check (35 s). The 575 points left to random runs are the
front end's products and the FIR's product registers, as before. The release
run's ``rtl`` figures are in *Maratea-XTC sign-off record*.
