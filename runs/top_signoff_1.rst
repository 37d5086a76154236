Top sign-off 1
==============

The full sign-off of ``xtc_top`` on the routed layout of ``top_ir_1``
(``final.def`` md5 ``4cbafb595843``, ``final.gds`` ``a03becc463b9``, with
the tile's ``final.gds`` ``45d9a4b6ec3b`` merged), run as
``signoff run signoff/xtc_top.toml -j 12`` into ``build/signoff/xtc_top``.
The tile's own full run (``tile_signoff_2``, repeated on the final bench)
gave SIGNOFF PASS on the same tile GDS and RTL. The top gave SIGNOFF PASS::

  PASS  ir           2 of 2 items passed, 546 s
  PASS  mutants      2 of 2 items passed, 1062 s
  PASS  drc          3 of 3 items passed, 1074 s
          note: the deck ran on 253 of the die's 1265 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The earlier full run, ``top_full``, on the layout of ``top_route_1``,
failed four checks. Each was mended before this run:

.. list-table::
   :header-rows: 1

   * - Check
     - ``top_full``
     - Fix
   * - ``ir``
     - 5.57% VDD, 5.55% VSS (limit 2.0%)
     - grid rebuilt from the bumps down (run ``top_ir_1``): 1.41% and 1.56%
   * - ``structure``
     - ``cfg_out_data[15]`` constant, and an unmatched ``[[allow]]``
     - the constant reply bit listed with its reason; the header bits are
       read, so their entry is gone
   * - ``levels``
     - read a failed tile run among several under ``build/signoff``
     - the macro names the tile's signed-off report
   * - ``record``
     - no row for the top
     - ``--record`` runs of the final layout wrote the rows

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / hold WNS (SS / FF)
     - +43.5 ps / +3.3 ps
   * - Port register skew / clock slew at TT
     - 36.7 ps / 26.3 ps
   * - Power (workload, tiles at their own run's power) / IR drop
     - 257.7 mW / 1.56%
   * - Placed cells of the top / all levels
     - 26,662 / 375,390
   * - Mutants
     - 30 of 30 caught (5 proved equivalent), 18 of 20 in control logic
   * - DRC, LVS, router
     - no marker beyond the kit's stock rules, pins traced, 0 violations

The two control survivors (101, 107) show at no port; the reasons are in
*Maratea-XTC verification*. DRC ran on a fifth of the die's windows, as the
sign-off command samples a die of this size. The project's own checks on
the same layouts all pass: flat timing (setup +5.0 ps at SS, hold +6.7 ps
at FF), scan shift through the six chains, the four-state reset, the Vt
mix, and the tile and top floorplan checks.
