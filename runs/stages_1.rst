Stages by content 1
===================

The synthesis and layout stages of both levels now go by the content of
their committed inputs. Before this change every rule named its scripts,
constraints and RTL as plain prerequisites, and make compared their dates
with the dates of the build. A clone or checkout gives every file the date
of the checkout, so on a fresh clone every committed script was newer than
every file of an existing build folder and make redid the whole flow, both
syntheses included. This happened once in the 1.0 release build (a
``make doc-images`` in the release clone), and the rebuilt layout then had
to be compared file by file with the one signed off.

Content stamps
--------------

``flow/stamp.mk`` defines one macro, included ahead of every other make
include::

  $(call content_stamp,NAME,FILES,VARIABLES)

It expands to ``NAME.stamp`` and defines the rule for it. The stamp lists
the SHA-256 of each of ``FILES`` and one ``NAME=value`` line for each make
variable in ``VARIABLES``. A stage names the stamp in place of its
committed inputs, for example::

  $(TILE)/grt.odb: $(TILE)/cts.odb $(call tile_stamp,grt,flow/lib/bands.tcl)

The stamp's rule depends on a phony target, so it is remade on every call,
and its recipe writes the text to a new file and replaces the stamp only
where the text differs. Make re-reads the stamp's date after the recipe,
so an unchanged stamp keeps the date of the last change and the stage stays
up to date. A stamp that does not exist yet is written with the date of
the call, so the stage is redone. The files are prerequisites of the stamp,
and a missing one stops make. The stamp is a prerequisite of the stage, so
its values are those that the stage's recipe sees, target-specific ones
included (``PICTURE_NETS`` of the tile's picture, ``ADDITIONAL_LEFS`` of
the top's stages).

We tried the two usual designs on a small makefile with GNU make 4.4.1
before choosing:

* A stamp written by ``$(shell)`` while make reads its makefiles is seen
  by ``make -n``, but every call rewrites every stamp with its own values.
  After ``make other V=2`` a later ``make outA V=1`` redid ``outA``. In
  this flow ``make ci`` (``TOP_SYNTH_TILE_LIB=`` in its sub-make) and any
  call with another ``PNR_THREADS`` would have done the same to stages
  they never build.
* A stamp rule on a phony prerequisite is remade only where a goal needs
  it. Under ``make -n`` make takes a remade target as new and prints every
  stage behind it, unless every recipe line of the stamp is marked ``+``.
  The recipe is therefore one ``+`` line whose ``$(shell)`` writes the stamp
  and expands to nothing, so ``make -n`` prints no line for the stamps and
  exactly the stages that a real call would run.

Stage inputs
------------

Every stage that the router runs holds its own script, ``flow/lib/common.tcl``, the
level's func SDC (every stage reads it), the other scripts that it sources
and the exported environment of the flow (``LAYOUT_VARIABLES``). From the
clock tree on, the top's stages also hold ``corners.tcl`` and
``reports.tcl``. The earlier rules named only some of the sourced scripts
and no SDC.

.. list-table::
   :header-rows: 1

   * - Stage
     - Committed files beyond its own script
     - Variables
   * - synthesis, both levels
     - design file, RTL of the design file, func SDC, ``tools/synth.tcl``
     - ``TILE_UNITS``, ``TOP_SYNTH_TILE_LIB``
   * - register names (tile)
     - ``tools/register_names.py``
     - ``REGISTER_RENAMES``
   * - setup, route, final
     - ``common.tcl``, func SDC
     - ``PNR_COMMAND``, ``PNR_HOOKS``, ``PLATFORM_DIR``, ``TECH_LEF``,
       ``SC_LEF``, ``LIB_FILES``, ``FAST_LIB_FILES``, ``TYPICAL_LIB_FILES``,
       ``RESULTS_DIR``, ``SDC_FILE``, ``ADDITIONAL_LEFS``,
       ``ADDITIONAL_LIBS``, at the top also ``TILE_SLOW_LIB``,
       ``TILE_FAST_LIB``, ``TILE_TYPICAL_LIB``
   * - floorplan
     - as setup, and ``scan.tcl``, ``pins.tcl``, ``bands.tcl``, the tile's
       ``slice_plan.tcl``
     - as setup
   * - place
     - as setup, and ``scan.tcl``, ``bands.tcl``, the tile's
       ``tools/pnr_hooks.tcl``, the top's ``scan_chains.tcl`` and
       ``reports.tcl``
     - as setup
   * - cts, grt (global_route), eco
     - as setup, and ``bands.tcl``, ``tools/pnr_hooks.tcl`` (cts),
       ``flow/lib/eco.tcl`` (eco), the top's ``clock_plan.tcl`` (cts)
     - as setup
   * - open extraction
     - ``flow/lib/extract_open.tcl``
     - ``PNR_THREADS``, ``PLATFORM_DIR``, ``TECH_LEF``, ``SC_LEF``,
       ``LIB_FILES``, at the top ``TOP_TILE_VIEWS``
   * - GDS
     - ``flow/lib/def_to_gds.py``, ``flow/xtc_top/top_gds.py``
     - ``PLATFORM_DIR``, ``TECH_LEF``, ``SC_LEF``, ``SC_GDS``, at the top
       ``TOP_TILE_VIEWS``, ``TILE_GDS``
   * - views (one stamp a corner) and their SDC
     - ``views.tcl``, ``common.tcl``, func SDC
     - as setup
   * - pictures
     - ``flow/lib/picture.tcl``, ``picture_view.tcl``, the top's
       ``picture.tcl``
     - ``PICTURE_NETS``, ``PNR_THREADS``, ``TECH_LEF``, ``SC_LEF``,
       ``ADDITIONAL_LEFS``
   * - stand-in tile views (``top-early``)
     - ``tile_interim.tcl``, ``common.tcl``, the tile's func SDC
     - ``PNR_COMMAND``, ``PLATFORM_DIR``, ``TECH_LEF``, ``SC_LEF``,
       ``LIB_FILES``

``PNR_COMMAND`` (``tools/pnr.mk``) is the router's command line with its
thread count, without the ``taskset`` core list, because the cores do not
change the result. The register renames moved from the recipe into
``REGISTER_RENAMES``. Synthesis leaves ``THREADS`` out, because its netlist
is the same at any thread count (``tools/README.rst``). The database of the
stage before, the netlists and the tile's views and GDS stay prerequisites
by date, because build files keep their dates. ``make -n -B tile top``
prints the same 73 lines with and without the change, so every stage runs
the same commands in the same order.

Demonstration
-------------

The build folder was a copy of the release build ``r2``. In the work tree
``make tile top THREADS=4 PNR_THREADS=4 PNR_CPUS=0-3`` wrote every stamp
and, as every stamp was new, redid both syntheses and both layouts in
4 min 7 s. A fresh clone of commit ``5024d3f`` with the change applied was
then pointed at the same build folder. All output below is from that clone
with ``THREADS=4 PNR_THREADS=4 PNR_CPUS=0-3``.

.. list-table::
   :header-rows: 1

   * - Case
     - Date-based rules (``5024d3f``)
     - Content stamps
   * - ``make -n tile top`` on the fresh clone
     - 36 steps, from the tile's synthesis to the top's views
     - nothing to be done
   * - ``make -n synth-tile synth-top``
     - both syntheses
     - nothing to be done
   * - ``flow/xtc_tile/grt.tcl`` moved away
     - make stops at ``build/xtc_tile/grt.odb``
     - make stops at ``build/xtc_tile/grt.stamp``

With the stamps, the clone then gave:

.. list-table::
   :header-rows: 1

   * - Change
     - ``make -n tile top`` and the run
   * - ``touch`` on every RTL, SDC, design, flow and tools file
     - nothing to be done
   * - a comment changed in ``flow/xtc_tile/grt.tcl``
     - tile grt to picture (11 steps), then the top's synthesis and layout,
       3 min 18 s
   * - that comment changed back
     - the same steps again, 3 min 43 s
   * - ``PICTURE_NETS=`` given to ``make -n tile``
     - the tile's picture only, which the next ``make tile`` redid with the
       value back at 1

The clone's calls printed::

  $ make -n tile top THREADS=4 PNR_THREADS=4 PNR_CPUS=0-3
  make: Nothing to be done for 'tile'.
  make: Nothing to be done for 'top'.
  $ make -n synth-tile synth-top THREADS=4 PNR_THREADS=4 PNR_CPUS=0-3
  make: Nothing to be done for 'synth-tile'.
  make: Nothing to be done for 'synth-top'.

After the comment change, ``make -n tile top`` began as below, with the
router's command line written as ``$(PNR)``::

  $(PNR) flow/xtc_tile/grt.tcl > build/xtc_tile/grt.log 2>&1 || { tail -40 build/xtc_tile/grt.log; exit 1; }
  $(PNR) flow/xtc_tile/route.tcl > build/xtc_tile/route.log 2>&1 || { tail -40 build/xtc_tile/route.log; exit 1; }
  EXTRACT_DEF=build/xtc_tile/route.def EXTRACT_SPEF=build/xtc_tile/route_open.spef EXTRACT_LEFS="" ...

and named no synthesis of the tile and no tile stage before grt. The top
followed because the rebuilt tile views are newer than the top's files.
Changed back, the comment gave the stamp its old text, which is still a
change of the stamp, so make redid the same steps and then planned nothing.
With the script moved away make stopped::

  make: *** No rule to make target 'flow/xtc_tile/grt.tcl', needed by 'build/xtc_tile/grt.stamp'.  Stop.

A fresh clone with an empty build folder ran ``make tile-place
equiv-tile-placed`` in 1 min 38 s. Its ``synth.v`` and ``place.def`` equal
the release build's, and the equivalence check gave EQUIVALENT.

Rebuilt against the release build
---------------------------------

After the first two full rebuilds and after the last one we compared the
SHA-256 of 39 files of both levels with the release build: both
syntheses' netlists, every stage's DEF, ``final.gds``, ``final.v``,
``final.png``, the views, their SDC, ``slice_sites.tsv`` and both open
extractions. Only the files of the
last row have their SHA-256 recorded by the release runs, and the others
were compared with the release build folder as it stood. The release build
was made with eight threads on cores 0 to 7.

.. list-table::
   :header-rows: 1

   * - Files
     - Result
   * - 35 files, GDS, DEF, views and netlists included
     - equal
   * - ``route_open.spef``, ``final_open.spef`` of both levels
     - differ in the ``*DATE`` line only
   * - the 11 layout inputs that the release runs' reports list with their
       SHA-256 (``final.def``, ``final.gds``, ``synth.v`` of both levels,
       the tile's views)
     - equal

Not covered
-----------

* Build files go by date. A stage that is redone redoes every stage after
  it, even where it writes the same files again (the grt comment redid the
  whole top).
* The tools' versions and the kit's files (Liberty, LEF, GDS,
  ``setRC.tcl``, the layer map, the sign-off SDC helper that the SDC
  sources) are not hashed. The stamps hold only their names and paths.
* An edit to the text of a recipe in a makefile is not seen. An option that
  may change belongs in a variable that its stamp lists, as
  ``REGISTER_RENAMES`` and ``PNR_COMMAND`` now are. The synthesis
  environment (``SYNTH_RESETS`` and the rest) is still written in the
  recipe.
* ``make -n`` writes the stamps with its own values. In the work tree a
  ``make -n synth-top THREADS=4`` without ``PNR_THREADS=4`` planned the
  whole tile at eight threads (the top's synthesis reads the tile's slow
  view) and left the tile's stamps at eight threads, so the next build
  redid both levels (3 min 40 s). ``make -n`` must be given the options of
  the build.
* ``PNR_THREADS`` is held although the four-thread rebuild equals the
  eight-thread release build, so a build at another thread count redoes
  every layout stage.
* The flat timing extraction, the hand-off package and the checks still go
  by date. They were not changed.
* ``.NOTINTERMEDIATE``, which keeps the stamps of pattern rules, needs GNU
  make 4.4.
* ``make -n top-early`` stops on ``build/xtc_top_early/place.png`` with and
  without the change, because no rule makes the top's ``place.def``. This
  was not looked into further.

``make ci``, ``make signoff`` and the sign-off command were not run in the
demonstration above.

On the release 1.1 build
------------------------

``make signoff`` then built both releases with the stamps, from an empty
folder on a fresh clone of ``80d75fa`` (run ``r3``). A second fresh clone,
of ``daa5bbe``, with its ``build`` pointed at that folder, planned nothing
for either release::

   $ make -n tile top tile-1.1 synth-tile-1.1 top-1.1 synth-tile synth-top
   make: Nothing to be done for 'tile'.
   make: Nothing to be done for 'top'.
   make: Nothing to be done for 'tile-1.1'.
   make: Nothing to be done for 'synth-tile-1.1'.
   make: Nothing to be done for 'top-1.1'.
   make: Nothing to be done for 'synth-tile'.
   make: Nothing to be done for 'synth-top'.

The changed-script case was not repeated there, so that the release build
keeps its stamps. ``r3``'s 1.0 tile and top GDS equal the release 1.0 files
byte for byte (SHA-256 ``4c27070e33cb9d32`` and ``84ee74dae69ba202``
leading digits), and its 1.1 tile equals that of the working build.
