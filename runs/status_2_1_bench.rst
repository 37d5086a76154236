Status and revision bench, release 2.1
======================================

Release 2.1 adds the tile register ``STATUS`` (address 4) and the top
register ``REVISION`` (target 16, address 8). The testbench's reference
model answers both, and a new run, ``+test=status``, reads them through
reset, group enables and disables, ``SKEW`` and ``PHASE`` changes, and
each reset alone. This record keeps the run of the 2.1 testbench on the
2.0 RTL, where the new run must fail, and its run on the 2.1 RTL.

Both runs are the sign-off command's bench check, which builds the
testbench in Verilator 5.046 and runs each of its plusargs once. The
sources are the patched copy that ``make eco-source`` writes under
``build/release_2_1/src``.

Run 1: the 2.1 testbench on the 2.0 RTL
---------------------------------------

``make bench-2.1-on-2.0 DESIGN_2_1_THREADS=1`` takes the tile's 2.1 design
file, points its RTL back at the unpatched 2.0 sources, and runs the design
and bench checks. The target passes only where the status run fails, and
it keeps the failing lines in ``build/release_2_1/on_2_0/fails.txt``.

::

    signoff run build/release_2_1/on_2_0/xtc_tile.toml --only design,bench \
      --out build/signoff/tile_2_1_on_2_0 -j 1

The status run and the configuration run fail, and the other nine pass:

::

    PASS  design       14 of 14 items passed, 19 s
    FAIL  bench        12 of 14 items passed, 93 s
            fail run/test=config: BENCH FAIL (1 errors)
            fail run/test=status: BENCH FAIL (149 errors)

The 2.0 RTL returns zero at both addresses. The first lines of the status
run:

::

    MISMATCH test=status edge=29 reply: read of target 16 address 8 accepted at edge 24
      expected valid 0021 got valid 1 data 0000 [Maratea-XTC interface, Request timing]
    MISMATCH test=status edge=30 register: REVISION in the first cycle after reset
      (target 16 address 8) expected 0021 got 0000 [Maratea-XTC interface, Configuration registers]
    MISMATCH test=status edge=313 reply: read of target 0 address 4 accepted at edge 308
      expected valid 0002 got valid 1 data 0000 [Maratea-XTC interface, Request timing]
    MISMATCH test=status edge=329 reply: read of target 0 address 4 accepted at edge 324
      expected valid 0003 got valid 1 data 0000 [Maratea-XTC interface, Request timing]
    MISMATCH test=status edge=2341 register: REVISION in the first cycle after rx_rst_n
      (target 16 address 8) expected 0021 got 0000 [Maratea-XTC interface, Configuration registers]
    status: 197 STATUS reads, 197 0 0 0 of values 0 to 3, 5 REVISION reads
    BENCH ERROR test=status: a STATUS value that the run sets up was never read
    status: 5 mismatches of register
    status: 143 mismatches of reply
    BENCH FAIL (149 errors)

The configuration run fails because it reads every address of tile 11, and
the reference model now expects ``STATUS`` at address 4:

::

    MISMATCH test=config edge=1053 reply: read of target 11 address 4 accepted at edge 1048
      expected valid 0003 got valid 1 data 0000 [Maratea-XTC interface, Request timing]

Its list of reads that no register answers used tile address 4 and top
address 8. In 2.1 it reads tile address 5 and top address 9 instead.

Run 2: the 2.1 testbench on the 2.1 RTL
---------------------------------------

::

    make design-tile-2.1 design-top-2.1 DESIGN_2_1_THREADS=1

Every run passes at both levels:

::

    PASS  bench        14 of 14 items passed, 95 s      (tile)
    PASS  bench        15 of 15 items passed, 98 s      (top)

The status run reads ``STATUS`` 197 times and ``REVISION`` five times,
with each reply compared with the reference model:

::

    status: 197 STATUS reads, 59 0 31 107 of values 0 to 3, 5 REVISION reads
    status: 2630 receive edges, 2336 pass-through edges checked, 476 words accepted, 272 replies
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - Run
     - 2.0 RTL
     - 2.1 RTL
   * - ``test=status``
     - fail, 149 errors
     - pass
   * - ``test=config``
     - fail, 1 error
     - pass
   * - the nine other runs
     - pass
     - pass

All eleven runs take 9.4 s of simulation together, against the bench
check's limit of 40 s. The coverage and mutant checks of both levels
(``make function-tile-2.1 function-top-2.1``) also pass on the 2.1
sources, the top's in 17.7 minutes on four threads. At the top, the status
run is the one that catches mutant 107 (``'reset | !grp_en_q'`` stuck at 0
in a tile's restart), which survived the 2.0 benches.

What is not checked
-------------------

``STATUS`` never reads 1 (``eq_valid`` high with ``grp_en`` low). That
state lasts one edge after a disable, and no read can sample it, so the
run checks only that values 0, 2 and 3 are each read at least once.
Swapping the two bits, or holding either one, was tried by hand in the
simulator on a copy of the 2.1 RTL, and the status run failed each time.
The sign-off command's mutant draw at the default seed put no mutant on the
new lines at either level.
