Comparison of the 3.0 sources with release 2.1
==============================================

Release 3.0 carries the 2.1 function in its RTL, where release 2.1 had it
as patches on the 2.0 sources. The only intended change of function is the
value of the top register ``REVISION`` (target 16, address 8), which reads
``0x30`` in 3.0 and ``0x21`` in 2.1. We made the comparison once, with both
halves in one make call:

::

    taskset -c 0-4 make compare-2.1 THREADS=4

The record's figures come from the call on commit ``fc76407``, with the
bench check of the last paragraph under Bench changed as described there,
in the 3.0 trial's build folder (``/var/cache/xtc-build-30``), where both
levels had been synthesized already, the top against the routed tile's
timing view. It built the 2.1 copies, ran four equivalence checks and three
testbench runs, and exited 0 after 208 s.

A first call, on commit ``68beb23`` from an empty build folder
(``/var/cache/xtc-wt-compare``, 226 s, the top synthesized with the tile
box untimed as in CI), gave the same equivalence verdicts. The bench of
that commit had no reset sweep yet, so only its status run read
``REVISION``.

Run from the release commit
---------------------------

The comparison was made once more from the 3.0 release commit ``1476b5d``,
in a clone whose build folder (``r6``) holds layouts equal by content to
those of the release build ``r7``::

    taskset -c 2-7 make compare-2.1 THREADS=4

It exited 0 after 245 s with the same verdicts as below: the tile is
EQUIVALENT to both 2.1 copies (10 s and 11 s), the top is EQUIVALENT to the
``0x30`` copy (3 s) and NOT-EQUIVALENT to 2.1 as released (54 s), failing at
``cfg_out_data[0]`` with ``u_cfg_decoder.top_rdata[0]`` and ``[4]`` as the
failing points. The bench passed on the ``0x30`` copy, and failed on the
released 2.1 copy in ``status`` (10 errors) and ``reset_rx`` (87), and on
the 2.0 copy in ``status`` (149), ``reset_rx`` (94) and ``config`` (1), each
on a read of ``REVISION`` or of the tile's ``STATUS``.

What it read
------------

The 2.1 sources are read with ``git archive`` from release 2.1's commit
``369481b77724016dcf8a78ff40c329ae031b4c77`` into the build folder: ``rtl``,
``tb``, ``model``, ``tests/model``, ``tests/cases``, ``tests/reset4``,
``tests/gen_cases.py``, the three documents that the patches change, and
``eco/2.1``. Release 2.0's commit
``6698696781590772845a7cb2b3b0803011c72367`` has the same ``rtl/`` as
``369481b`` (``git diff --quiet``, checked by the target), so the unpatched
copy is the 2.0 RTL. The four 2.1 patches are applied to a second copy with
no fuzz, and the target stops on any offset:

.. list-table::
   :header-rows: 1

   * - Patch
     - SHA-256, first 16 digits
   * - ``eco/2.1/bench.patch``
     - ``5a75fe3e1c902fdb``
   * - ``eco/2.1/doc.patch``
     - ``114d30f3ba54bdc8``
   * - ``eco/2.1/model.patch``
     - ``ebed681e3f761f80``
   * - ``eco/2.1/rtl.patch``
     - ``57f3a839f4f8232d``

A third copy sets ``REVISION`` to ``0x30``, and the target checks that this
is the one line of RTL that changed:

::

    27c27
    <   localparam logic [7:0] Revision = 8'h21;       // major 2, minor 1
    ---
    >   localparam logic [7:0] Revision = 8'h30;       // major 2, minor 1

.. list-table::
   :header-rows: 1

   * - Copy under ``build/compare_2_1``
     - Contents
   * - ``release_2_0``
     - ``369481b`` as read, which holds the 2.0 RTL
   * - ``release_2_1``
     - with the 2.1 patches, as released
   * - ``release_2_1_revision_30``
     - with the 2.1 patches and ``REVISION`` at ``0x30``

After the run we compared the last copy with this tree by hand. Its
``rtl/`` differs from ``rtl/`` here only in that line's comment
(``major 3, minor 0``). Its ``tb/``, ``model/`` and ``tests/model/`` differ
only in the expected ``REVISION`` value, and ``tests/cases`` is the same.

Equivalence
-----------

Each level's synthesized 3.0 netlist (``build/synth/xtc_tile/synth.v`` and
``build/synth/xtc_top/synth.v``) is proved against a reference built from
the RTL of a copy, with the same job files as ``make equiv-tile`` and
``make equiv-top``. The tile is checked from 16 cycles of ``rx_rst_n`` low,
and the top with the control rule off and its 16 tiles compared at their
pins. Each check works in ``build/equiv/compare_2_1``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Reference RTL
     - Verdict
     - Compare points
     - Time
   * - tile
     - 2.1, ``REVISION`` at ``0x30``
     - EQUIVALENT (exit 0)
     - 134
     - 16 s
   * - tile
     - 2.1 as released
     - EQUIVALENT (exit 0)
     - 134
     - 15 s
   * - top
     - 2.1, ``REVISION`` at ``0x30``
     - EQUIVALENT (exit 0)
     - 3,523
     - 7 s
   * - top
     - 2.1 as released
     - NOT-EQUIVALENT (exit 1)
     - 3,523
     - 25 s

The tile has no ``REVISION``, and its 2.1 and 3.0 RTL are the same, so the
tile is equivalent to both copies. The target requires exit 0 for both.

At the top, the check against the released 2.1 RTL fails at the read data
port, in the decoder's read data register:

::

    Found difference for PO: cfg_out_data[0] (index 0)
    diagnosis: points that differ, with registers paired by name or behaviour (2): _2695_[0]:data, _2695_[4]:data
    diagnosis: suspect: u_cfg_decoder.top_rdata[0]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) net at its data, may have to be the complement of the golden's _1138_[0]
    diagnosis: suspect: u_cfg_decoder.top_rdata[4]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) net at its data
    Verdict: NOT-EQUIVALENT (exit 1)

``_2695_`` is the reference's ``u_cfg_decoder.top_rdata``. In the
counterexample the request registers ``u_cfg_decoder.req_target`` and
``u_cfg_decoder.req_addr`` hold 16 and 8, which is a read of ``REVISION``.
``0x21`` and ``0x30`` differ in bits 0 and 4, and those are the two points
that fail. The target reads the failing points from the checker's report
and fails if any lies outside ``u_cfg_decoder.top_rdata[0]`` and
``u_cfg_decoder.top_rdata[4]``.

Testbench
---------

The bench half runs this tree's testbench on the RTL of the 2.1 copies
and the 2.0 copy, through the sign-off command's design and bench checks.
The target writes the tile's design file and configuration into
``build/compare_2_1/bench_<copy>``, with every RTL path pointing into the
copy, and keeps the bench and ``tests/cases`` of this tree. The tile's bench
holds the whole top, so ``REVISION`` is read there too. For the 2.1 copy
the call was:

::

    signoff run build/compare_2_1/bench_release_2_1/xtc_tile.toml --only design,bench \
      --out build/signoff/compare_2_1_release_2_1 -j 2 -v

The design check passed on all three copies (14 of 14 items, 5 s each).

.. list-table::
   :header-rows: 1

   * - Run
     - 2.1 RTL, ``REVISION`` at ``0x30``
     - 2.1 RTL as released
     - 2.0 RTL
   * - ``test=status``
     - pass
     - fail, 10 errors
     - fail, 149 errors
   * - ``test=reset_rx``
     - pass
     - fail, 87 errors
     - fail, 94 errors
   * - ``test=config``
     - pass
     - pass
     - fail, 1 error
   * - the eight other runs
     - pass
     - pass
     - pass
   * - bench check
     - PASS, 14 of 14, 45 s
     - FAIL, 12 of 14, 45 s
     - FAIL, 11 of 14, 49 s

On the released 2.1 RTL every error of the status run is a read of
``REVISION``. Each of its five reads returns ``0x21`` and is counted twice,
as a reply and as a register:

::

    MISMATCH test=status edge=29 reply: read of target 16 address 8 accepted at edge 24
      expected valid 0030 got valid 1 data 0021 [Maratea-XTC interface, Request timing]
    MISMATCH test=status edge=30 register: REVISION in the first cycle after reset
      (target 16 address 8) expected 0030 got 0021 [Maratea-XTC interface, Configuration registers]
    MISMATCH test=status edge=573 register: REVISION in traffic (target 16 address 8)
      expected 0030 got 0021 [Maratea-XTC interface, Configuration registers]
    MISMATCH test=status edge=1600 register: REVISION after writes to it (target 16 address 8)
      expected 0030 got 0021 [Maratea-XTC interface, Configuration registers]
    MISMATCH test=status edge=2179 register: REVISION in the first cycle after fab_rst_n
      (target 16 address 8) expected 0030 got 0021 [Maratea-XTC interface, Configuration registers]
    MISMATCH test=status edge=2341 register: REVISION in the first cycle after rx_rst_n
      (target 16 address 8) expected 0030 got 0021 [Maratea-XTC interface, Configuration registers]
    status: 197 STATUS reads, 59 0 31 107 of values 0 to 3, 5 REVISION reads
    status: 5 mismatches of register
    status: 5 mismatches of reply
    BENCH FAIL (10 errors)

The 2.0 RTL returns zero for ``REVISION`` and for every tile's ``STATUS``,
as in the 2.1 bench's own run on it (*Status and revision bench, release
2.1*). The configuration run fails on the first tile address 4 that it
reads:

::

    MISMATCH test=status edge=30 register: REVISION in the first cycle after reset
      (target 16 address 8) expected 0030 got 0000 [Maratea-XTC interface, Configuration registers]
    MISMATCH test=status edge=313 reply: read of target 0 address 4 accepted at edge 308
      expected valid 0002 got valid 1 data 0000 [Maratea-XTC interface, Request timing]
    status: 197 STATUS reads, 197 0 0 0 of values 0 to 3, 5 REVISION reads
    BENCH ERROR test=status: a STATUS value that the run sets up was never read
    status: 5 mismatches of register
    status: 143 mismatches of reply
    BENCH FAIL (149 errors)
    MISMATCH test=config edge=1053 reply: read of target 11 address 4 accepted at edge 1048
      expected valid 0003 got valid 1 data 0000 [Maratea-XTC interface, Request timing]

The receive-reset run reads ``REVISION`` after each of its 40 resets that
cut a request, and 10 of its read headers are ``REVISION`` reads, so it
fails on both older copies too. On the released 2.1 RTL it counts 40
register and 47 reply mismatches, and the 16 lines that the bench prints
are all ``REVISION`` reads:

::

    MISMATCH test=reset_rx edge=4669 reply: read of target 16 address 8 accepted at edge 4664
      expected valid 0030 got valid 1 data 0021 [Maratea-XTC interface, Request timing]
    MISMATCH test=reset_rx edge=4670 register: REVISION after a reset that cut a request
      (target 16 address 8) expected 0030 got 0021 [Maratea-XTC interface, Configuration registers]
    reset_rx: 40 mismatches of register
    reset_rx: 47 mismatches of reply
    BENCH FAIL (87 errors)

The target requires that every run pass on the ``0x30`` copy, that the
status run fail on the released 2.1 RTL with as many ``REVISION``
mismatches as errors, that no run but the two that read ``REVISION``
(status and receive reset) fail there, that every mismatch line printed
there be a ``REVISION`` read, and that the status run fail on the 2.0 RTL.
The bench prints the first 16 mismatches of a run, so the receive-reset
run's other 71 are not read line by line. That they too come from
``REVISION`` rests on the ``0x30`` copy, which differs from the released
copy in that constant alone and passes every run. The target's first
form allowed the status run alone to fail, and stopped on the receive-reset
run once the sweep was in the bench. The failing lines of each copy are kept
in ``build/compare_2_1/bench_<copy>/fails.txt``.

Planted faults
--------------

Each of the target's checks was run once on a bad input, by a make
variable on the command line. Every call below stopped with make's exit
code 2.

.. list-table::
   :header-rows: 1

   * - Fault
     - Target
     - Where it stopped
   * - ``COMPARE_2_1_COMMIT=0000000``
     - ``compare-2.1-source``
     - ``fatal: Needed a single revision``
   * - ``COMPARE_2_1_PATHS`` without the documents, ``tests/reset4`` and
       ``tests/gen_cases.py``
     - ``compare-2.1-source``
     - ``doc.patch does not apply cleanly`` (``can't find file to patch``)
   * - ``COMPARE_2_1_DECODER=rtl/top/xtc_top.sv``
     - ``compare-2.1-source``
     - ``REVISION is not the one line changed``
   * - ``COMPARE_2_1_REVISION=31``
     - ``compare-2.1-equiv``
     - top against ``release_2_1_revision_30`` NOT-EQUIVALENT, ``did not
       exit 0`` (55 s)
   * - ``COMPARE_2_1_REVISION=31``
     - ``compare-2.1-bench``
     - the status run failed with ``data 0031``, ``the bench did not pass on
       the 2.1 RTL with REVISION at 0x30`` (177 s)
   * - ``COMPARE_2_1_REVISION_BITS=u_cfg_decoder.top_rdata[0]``
     - ``compare-2.1-equiv``
     - ``the top differs from the 2.1 RTL outside REVISION's bits``
   * - ``THREADS=x``, a job that the checker refuses
     - ``compare-2.1-equiv``
     - ``UNCHECKABLE-SETUP (exit 4)``, ``did not exit 0``
   * - an equivalence checker on ``PATH`` that prints nothing and exits 0
     - ``compare-2.1-equiv``
     - ``no verdict``

What was not checked
--------------------

* The offset check of the patch step was tried by hand and not through the
  target. The same ``patch`` command on a copy of the 2.0 sources with one
  line added to the decoder exited 0 and logged ``Hunk #1 succeeded at 25
  (offset 1 line)``, which the target's test matches.
* The three tests on the released 2.1 copy's bench run (the status run
  fails, it fails alone, and every error is a ``REVISION`` read) were seen
  to fail only by hand. The same commands, run on the logs of the ``0x30``
  copy and of the 2.0 copy, failed there.
* The comparison reads the synthesized netlists of a top synthesized with
  the tile box untimed. The routed netlists, and a top synthesized against
  the routed tile's view, were not compared with 2.1. They are proved
  against the 3.0 RTL by the routed equivalence checks.
* The top's check compares the tiles at their pins, and glitches and clock
  crossings are not judged there, as in ``make equiv-top``.
* The failing points come from the checker's diagnosis, which its report
  marks as not checked. The verdict itself rests on a counterexample at
  ``cfg_out_data[0]``.
* Only the tile's configuration ran the bench. The top's configuration runs
  the same testbench with the same eleven runs, and its design check was
  not run on the copies.
* Coverage and mutants were not run on the copies.
