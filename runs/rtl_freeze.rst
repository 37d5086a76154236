RTL freeze
==========

The RTL is frozen at commit ``b88a65a``, the last commit that touches
``rtl/``. From here on an RTL change needs a reason from a report, a review
finding or a failing test, and its commit names that reason.

What stood at the freeze:

* Both levels were taken to GDS. The tile's full sign-off run passed every
  check but ``record`` (run ``tile_signoff_2``), and the top's timing and
  layout groups passed (run ``top_route_1``).
* The bench's nine runs pass in the simulator in 5.5 s, and replay both
  model cases bit-exact.
* Coverage at the top: 3 of 3 items passed (lines and branches at 90% or
  more).
* Mutants: 43 of 50 caught or proved equivalent at the top and enough at
  the tile to pass both bars. The survivors are answered with tests or, where
  no port can show them, with the reasons in *Maratea-XTC verification*.

The RTL changes before the freeze, each with its cause:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Cause
   * - ``d26da09``
     - ``grp_en`` registered inside the tile before the clock gate
     - first tile placement ended repair at -33.4 ps on the gate's enable
   * - ``233b366``
     - ``MU`` limited to 0 to 4
     - model test R10: ``MU`` 5 to 7 do not adapt with 14-bit integrators
   * - ``b88a65a``
     - the FIR's immediate assertion on the carry's low bits dropped
     - it failed at time zero from a random start in the bench's
       ``reset_both`` run

Release 2.0
-----------

Release 2.0 is a new base layout of both levels with the 1.1 function. Its
RTL is the 1.0 freeze with two changes, both at commit ``3a1317d``:

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
   * - The 1.1 ECO's RTL, model and bench changes become the sources:
       ``align_change`` gates ``align_write`` in the tile's register block,
       and the bench gains the ``refresh`` run.
     - Release 1.1, whose ECO was signed off as patches on the 1.0 sources
       (*Maratea-XTC ECO 1.1*).
   * - ``scan_in`` and ``scan_out`` widen from one bit to four at the tile
       and from six to 67 at the top, outputs tied low as before. Each
       tile's four scan inputs come from their own top ports, and the
       tiles no longer chain into each other in the RTL.
     - The scan chains were too long for the chip's test time (the longest
       held 14,127 flops, 141.3 us a load at 100 MHz). The plan's section
       on release 2.0 and its review (T1 to T3, *Maratea-XTC design review*)
       give 4 tile chains of 875 flops and 67 top chains, and spare cells,
       which change no RTL.

Both levels' bench passed on these sources (13 runs at the tile's
configuration, 14 at the top's, ``refresh`` among them).
