Stages by content 2
===================

The content stamps of ``flow/stamp.mk`` now hold the kit's files and the
tools' versions, and a dry run no longer writes into the build folder. Both
were left open by the first change (``runs/stages_1.rst``).

Dry runs
--------

The stamp's recipe was a single ``+`` line, so ``make -n`` wrote every
stamp that it planned, with the values of its own call. We built the tile's
synthesis and setup stage in a copy of ``3a1317d`` with ``PNR_THREADS=4``.
A dry run there with ``PNR_THREADS=8`` rewrote
``build/xtc_tile/setup.stamp``, and the next dry run with the build's own
options planned the setup stage again::

  $ make -n build/xtc_tile/setup.odb THREADS=4 PNR_THREADS=4 PNR_CPUS=0-3
  taskset -c 0-3 laypnr -threads 4 -no_splash -exit flow/xtc_tile/setup.tcl > build/xtc_tile/setup.log 2>&1 || ...

A dry run (``make -n`` or ``make -q``) now writes each stamp into a scratch
folder under ``$TMPDIR``. Where its text equals that of the stamp in the
build folder, the copy is given that stamp's date. The stamp in the build
folder depends on its copy, and its recipe is one line without ``+`` that
expands to nothing. Make runs that recipe only where the copy is newer,
which is where a real call would rewrite the stamp, and ``make -n`` then
takes the stamp as changed without printing a line for it. A process
started with the scratch folder removes it when make ends. Real calls and
``make -t`` write the stamps as before.

A simpler design was tried first on a small makefile of our own. It wrote
nothing and chose the ``+`` of each stamp's line by whether its text would
change. Make keeps a ``+`` found after expansion on the recipe, which a
pattern rule shares among all its targets. With two instances of
``views/%``, ``make -n`` with a change to the second planned nothing,
because the unchanged first one had already marked the line. The scratch
copies keep every line's ``+`` fixed. On a pattern stamp of three
instances, a change to one instance's target-specific value planned that
instance alone.

Kit files and tool versions
---------------------------

``KIT_VARIABLES`` in ``flow/flow.mk`` names the variables that hold kit
files (``TECH_LEF``, ``SC_LEF``, ``LIB_FILES``, ``FAST_LIB_FILES``,
``TYPICAL_LIB_FILES``, ``SC_GDS``). A stamp that lists one of them also
holds the SHA-256 of each of its files. Each file is read once a make call,
and the stamps of a call share the result.

The tools' versions are read from the tools' own version options, once a
make call and only when a stamp needs them (``tools/README.rst`` gives the
options and which stamps hold each version). They were added to the stamps
as follows:

.. list-table::
   :header-rows: 1

   * - Stamps
     - Added
   * - synthesis, both levels
     - ``SYNTH_VERSION``, ``LIB_FILES``, ``TECH_LEF``, ``SC_LEF``
   * - every layout stage and the views (``LAYOUT_VARIABLES``), the
       stand-in tile views
     - ``PNR_VERSION``
   * - open extraction, pictures
     - ``OPENROAD_VERSION``
   * - GDS
     - ``KLAYOUT_VERSION``

The simulator's and the equivalence checker's versions are read too, but
no stamp holds them, because the bench, the checks and the equivalence
targets run on every call. Every stamp gains lines with this change, so the
first call after it redoes every stage once.

Checks
------

The work tree's build folder held the tile's synthesis and its setup stage,
built with ``THREADS=4 PNR_THREADS=4 PNR_CPUS=0-3``. The floorplan stage of
this work tree stops at ``place_pin`` (PPL-0071), so no later stage was
built. For the kit we copied the platform to ``/tmp/kitcopy/asap7`` and
built both stages with ``PLATFORM_DIR`` pointing to the copy. A router or
synthesis of another version was stood in by a wrapper, first in ``PATH``,
that reports a changed version and hands every other call to the installed
tool.

.. list-table::
   :header-rows: 1

   * - Change, then ``make -n synth-tile build/xtc_tile/setup.odb``
     - ``3a1317d``
     - Now
   * - ``PNR_THREADS=8``
     - setup, and ``setup.stamp`` rewritten
     - setup, build folder unchanged
   * - then the build's own options again
     - setup
     - nothing to be done
   * - every file of the kit copy touched
     - nothing to be done
     - nothing to be done
   * - a comment appended to the copy's ``asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib``,
       dated 2000-01-01
     - nothing to be done
     - setup
   * - a comment appended to the copy's ``TECH_LEF``
     - nothing to be done
     - synthesis, register names, setup
   * - the router reports 0.25.1
     - nothing to be done
     - setup
   * - synthesis reports 0.19.1
     - nothing to be done
     - synthesis, register names, setup

``make -q`` gave exit 1 for both changed versions and exit 0 without a
change. After the Liberty change, the real call printed the same three lines
as the dry run and ran the setup stage alone. A missing kit file stops make
with ``content stamp: no SHA-256 of`` and the file's name, and a tool whose
version option fails or prints nothing stops it with the variable's name.

Around every dry run above we listed the SHA-256, date and size of every
file of the build folder (73 lines). The lists before and after were
identical, ``find -L build -newer`` found nothing, and no scratch folder was
left in ``/tmp``. The same held for ``make -n -j4 -k tile top`` with
``PNR_THREADS=8`` and for ``make -n top-early``, whose sub-make has a
scratch folder of its own. ``make -n -B -k tile top`` prints the same 58
lines as at ``3a1317d``.

Timings
-------

The 35 kit files that the stamps name hold 66.3 MB. ``sha256sum``
reads them in 0.06 s, and in 0.11 s after their pages were dropped from the
cache. Hashing them once a call costs well under a second, so no hashes are
kept between calls. The figures below are the fastest of seven calls on a
loaded machine, with nothing to be done.

.. list-table::
   :header-rows: 1

   * - Call
     - ``3a1317d``
     - Now
   * - ``make -n synth-tile build/xtc_tile/setup.odb``
     - 1.10 s
     - 1.11 s
   * - ``make synth-tile build/xtc_tile/setup.odb``
     - 1.03 s
     - 1.15 s
   * - ``make -n -k tile top``
     - 1.53 s
     - 2.10 s

``klayout -v`` alone takes 0.24 s and runs only in calls that reach a GDS
stage.

Not covered
-----------

* ``tools/synth.tcl`` reads the kit by its own path under
  ``/opt/orfs/flow/platforms/asap7``. The synthesis stamps hash the files
  that ``LIB_FILES``, ``TECH_LEF`` and ``SC_LEF`` name, which are the same
  files only while ``PLATFORM_DIR`` keeps its default.
* Kit files that the scripts open by a path of their own are not hashed:
  ``setRC.tcl``, ``rcx_patterns.rules``, ``openRoad/make_tracks.tcl``, the
  KLayout technology file and the sign-off SDC helper that the SDC sources.
* ``openroad -version`` prints only ``26Q2``, so two builds of the same
  quarter are not told apart.
* The scratch copy is named under ``$TMPDIR``, so a stamped value that used
  ``$@`` would differ in a dry run. No stamped value does.
* The extraction, picture, GDS and view stamps were checked only by their
  text and on our small makefile, because the floorplan stage stops.
