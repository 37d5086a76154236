Release 3.0.1-1250, the LMS gate
================================

Release 3.0.1-1250 is release 3.0-1250 with one fault of the tile mended. A
group disable whose registered ``grp_en`` stayed low for exactly three
edges applied the LMS update of the word before the last valid one. The
datapath gate's enable (``grp_en_q | grp_en_d1 | grp_en_d2 | reset``) was
then low before the single edge ``t + 5``. At that edge ``err_valid_s11``,
on the free ``rx_clk``, took the last valid word's valid, while
``err_sign_s11`` and the regressor line, on the gated clock, kept the
previous word. At ``t + 6`` the qualifier was high again, and the
integrators added the stale update at ``t + 7``. Releases 3.0 and 3.0-1250
carry the fault.

The locked testbench's group run now holds that disable on group 2 and a
read of every integrator of its four tiles. On the 3.0-1250 RTL it failed
with 14 ``dec_data`` and 41 reply mismatches (a read of tile 8 returned
``0x0ebd`` where the model gives ``0x0ebf``).

The fix
-------

* The tile has a fourth clock gate, ``u_gate_lms``, whose enable adds
  ``grp_en_d3``. It clocks the LMS stage 11 registers alone:
  ``err_sign_s11`` and the regressor line's two stage 11 words
  (``y_line_s11``, ``ua_line_s11``, ``y_line_old``, ``ua_line_old``), 280
  registers. The error word of the last valid word enters stage 11 at most
  three edges after the registered ``grp_en`` falls, so the gate is open at
  every edge at which a valid word enters.
* The stage 12 update registers stay on the datapath gate. An update is
  qualified only after an edge at which ``grp_en_q`` is high, so that gate
  is open at every edge that registers one. The datapath gate and its stop,
  two cycles after the valid clear, are unchanged.
* The top's group gate needs no change: its two valid flops follow
  ``eq_valid``, and it is open at every edge at which they load a valid.

The first form put the whole regressor line and the stage 12 registers on
the new gate (1,023 registers). The second put stages 7 to 10 and stage 11
of the line in one array on two clocks, which the sign-off's mutation
prover read as a memory it could not model: both draws then caught only
26 of 30 mutants and proved no survivor equal. The stage 11 words are now
registers of their own.

``make check-lms-gate`` (``tests/lms_gate/lms_gate_tb.sv``) drives one tile
through 48 disables of 1 to 12 edges at four offsets and checks the stage
11 registers and ``upd_s12`` at every edge::

    LMSGATE: 48 disable pulses, 1392 edges, 775 fresh and 180 stopped checks
    LMSGATE PASS

It fails with 80 errors on a tile whose LMS gate takes the datapath gate's
enable, and with 180, 180 and 80 on the three LMS gate mutants that the
sign-off's draws leave alive (*Maratea-XTC verification notes*, Draws with
the LMS gate).

Closure
-------

Each layout below is a whole tile flow, judged by ``signoff run
signoff/xtc_tile.toml --only corners,parasitics,slack,clocks,power,goals``.
The speed grade's goals are 16.2 mW, setup +5 ps and hold +5 ps.

.. list-table::
   :header-rows: 1

   * - Tile layout
     - Synthesis
     - Cells, synthesized and placed
     - Power (clock, logic)
     - Setup, hold
   * - 3.0-1250, rebuilt from ``b0d30fb`` (``rcref``)
     - medium, 889 ps
     - 22,451, 24,906
     - 16.14 mW (2.34, 5.78)
     - +11.7, +6.8 ps
   * - a: line and stages 11 and 12 on the gate
     - medium, 889 ps
     - not kept, 25,231
     - 16.42 mW (2.58, 5.85)
     - +8.3, +6.2 ps
   * - b: stage 11 only, one array on two clocks
     - medium, 889 ps
     - 22,832, 25,522
     - 16.41 mW (2.40, 6.01)
     - +6.7, +4.9 ps
   * - c: stage 11 in registers of its own
     - medium, 889 ps
     - 22,832, 25,649
     - 16.62 mW (2.50, 6.10)
     - +4.8, +6.5 ps
   * - d: as c
     - high, 800 ps
     - 22,432, 24,875
     - 16.04 mW (2.41, 5.64)
     - +20.4, +4.0 ps
   * - ``ra``: as d, ECO hold to 8 ps
     - high, 800 ps
     - 22,432, 24,896
     - 16.05 mW (2.41, 5.65)
     - +20.4, +5.5 ps

Layouts a to c missed the power goal. In c the gate's own branch took 19
clock buffers for its 280 registers, which lie along the line from the FIR
to the LMS (0.28 mW), against some 7 leaves that they would add to the
datapath branch. The rest came from the netlist. Synthesis results hang on
the order in which the tool meets the gates, by some 2% either way, and
the text with the LMS gate drew a netlist of 22,832 cells, 381 more than
3.0-1250's, which missed 889 ps by 115 ps (102 ps). Against ``rcref``,
layout c carried 1,470 setup repair buffers (1,015) and 585 hold cells
(425), and its LMS logic drew 0.12 mW more.

In d the tile is synthesized at the grade's 800 ps with high search effort,
which also builds at medium and keeps the better. The netlist has 2,743 um2
(57.54% at the floorplan, inside the 58.5% window) and missed 800 ps by
85 ps. Setup gained 9 ps on ``rcref`` and power fell below it, but hold
read +4.0 ps at sign-off, on ``adc_sample[22]`` into
``u_front.hist_s2[21][4]``, where the ECO stage's report read +6.2 ps.
The ECO now repairs hold to 8 ps.

The top
-------

With the new tile's views the routed top had one slew miss: a 208 um wire
from ``load_slew167229`` to ``remap172871`` (396 ps against 320 ps). The
ECO stage ran the router's design repair on the whole top for it, which
also rebuffered every long wire and block input::

    [INFO RSZ-0034] Found 74 slew violations.
    [INFO RSZ-0037] Found 2156 long wires.
    [INFO RSZ-0038] Inserted 2681 buffers in 2362 nets.

Setup fell to -151 ps (``scan_in[11]`` into ``u_tile_g0_w2``). The ECO now
repairs only the nets that miss a limit, holding every other net with
``dont_touch`` (``flow/lib/eco_electrical.tcl``)::

    eco: 1 nets miss a slew or capacitance limit: net167229
    [INFO RSZ-0038] Inserted 10 buffers in 5 nets.

The router's final report then read setup +8.3 ps and hold +8.0 ps. The
tile's ECO keeps the full repair, which no tile layout has needed.

Other checks that the change moved
----------------------------------

* The tile has 3,501 scan flops, so chain 3 holds 876 and the others 875.
  The floorplan checks took 875 for every chain. They now take each
  chain's length from the flop count, as the layout flow deals them, and
  the tile check fails on 3.0-1250's placed tile (chain 3 holds 875, the top
  counts 876).
* The planted fault ``tile_leaf_moved`` named ``clkbuf_leaf_0__002_``. The
  new netlist names the datapath gate's clock ``_0002_``, so the fault's
  build stopped and the tile's faults check failed in its record run. It
  now finds the leaf by pattern and passed 12 of 12 (run ``tile_faults``).
* ``make units-3.0`` failed on the three tile units, which are now declared
  changed against release 3.0.

Record runs
-----------

The record rows come from ``--record`` runs on build ``ra``
(``/var/cache/xtc-build-ra``, made anew for this release). Both levels'
layouts are those of the table's last row.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Result
   * - ``tile_3_0_1_1250_record_1``
     - 1,474 s
     - 27 checks passed; faults failed on ``tile_leaf_moved``, mended above
   * - ``top_3_0_1_1250_record_1``
     - 2,889 s
     - 29 checks passed; levels failed, because it reads the tile's run

Release run
-----------

Build ``re`` is one uninterrupted ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of ``2d35c1c``, with ``build/`` linked to the empty folder
``/var/cache/xtc-build-re``. It built both levels from RTL and exited 0 after 8,606 s.
Its layouts equal those of ``ra`` by SHA-256 (``flow/checks/base_digests.py``
on the 12 files of ``eco/base_3_0_1_1250.sha256``).

.. list-table::
   :header-rows: 1

   * - Step (``build/signoff/steps.txt``)
     - Time
     - Result
   * - tile layout
     - 228 s
     - exit 0
   * - ``tile_3_0_1_1250_release_1``
     - 1,492 s
     - SIGNOFF PASS, 29 checks passed, 5 not applicable; record 18 of 18
   * - top layout
     - 328 s
     - exit 0
   * - design checks (``make own-checks``)
     - 3,493 s
     - every check passed
   * - ``top_3_0_1_1250_release_1``
     - 4,555 s
     - SIGNOFF PASS, 31 checks passed, 3 not applicable

Against 3.0-1250
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 3.0-1250
     - Tile 3.0.1-1250
     - Top 3.0-1250
     - Top 3.0.1-1250
   * - setup WNS, SS
     - +11.7 ps
     - +20.4 ps (``u_lms.y_line_old`` into ``u_lms.upd_s12``)
     - +8.2 ps
     - +12.1 ps (``u_tile_g1_w1/eq_data[30]`` into ``u_group_g1.sub_sum``)
   * - hold WNS, FF
     - +6.8 ps
     - +5.5 ps (``adc_sample[15]``)
     - +5.3 ps
     - +8.6 ps (``u_cfg_decoder.target1[5]`` into ``u_group_g1``)
   * - power, clock, registers, logic
     - 16.14 mW: 2.34, 8.02, 5.78
     - 16.05 mW: 2.41, 7.98, 5.65
     - 288.69 mW: 3.02, 7.80, 19.63
     - 286.74 mW: 3.02, 7.87, 19.01
   * - SLVT share, final
     - 14.0%
     - 7.8%
     - 4.2%
     - 7.5%
   * - hold cells
     - 425
     - 575
     - 1,661
     - 1,705
   * - clock latency, SS
     - 177.6 ps
     - 189.2 ps
     - 434.2 ps
     - 446.9 ps

Not checked
-----------

* The top's abstract was not compared shape by shape with 3.0-1250's,
  whose build no longer stands. The tile's abstract differs from
  3.0-1250's rebuilt tile in its 160 exchange pins, 0.240 to 0.288 um
  higher, for a cause not traced.
* Shift-mode operation with ``scan_en`` high, and gate-level simulation of
  the three-edge disable, were not run beyond the sign-off's own checks.
* High synthesis effort was not tried on the top.
