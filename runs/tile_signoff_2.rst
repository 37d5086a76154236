Tile sign-off 2
===============

The full sign-off of ``xtc_tile`` on the routed layout of ``tile_final_1``
(``final.def`` md5 ``6cea85bdf8db``, ``final.gds`` ``45d9a4b6ec3b``), run as
``signoff run signoff/xtc_tile.toml -j 8`` into ``build/signoff/xtc_tile``.
It gave SIGNOFF PASS::

  PASS  drc          3 of 3 items passed, 477 s
  PASS  mutants      2 of 2 items passed, 501 s
  PASS  power        3 of 3 items passed, 516 s
  PASS  ir           2 of 2 items passed, 545 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS xtc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Four things changed from ``tile_signoff_1``, which had failed on them:

* The bench had not compiled there, because that run read an earlier
  version of it. The current bench compiles and passes its runs.
* ``structure`` found ``reg_wdata[14]`` unread. No tile register has bit 14,
  so it is listed under ``[[allow]]`` with that reason.
* ``rtl`` paired ``u_fir.fir_carry_s7`` with the wrong RTL bits and found no
  partner for ``u_fir.z_s8``. Both are listed under ``[[retimed]]``, and the
  equivalence of the same netlist with the synthesized one is proved.
* ``record`` had no row; a ``--record`` run of the bench, size, timing,
  power and layout checks wrote it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, SS
     - +18.9 ps
   * - Hold WNS, func, FF
     - +7.1 ps
   * - Clock skew / port register skew
     - 14.6 ps / 8.2 ps
   * - Clock slew at TT
     - 28.9 ps
   * - Power (workload) / IR drop
     - 14.4 mW / 0.54% (3.8 mV), against the tile's 1.0%
   * - Placed cells / utilization
     - 24,520 / 63.0%
   * - Mutants
     - 28 of 30 caught (2 proved equivalent), 20 of 20 in control logic
   * - DRC
     - 0 markers beyond the kit's stock rules (12,607 stock markers)

Not covered by this run: flat timing with the top (the project's own
check, ``make flat-timing``), and the tile's survivors of the earlier mutant
draw, which the bench now answers (see *Maratea-XTC verification*).
