r31 and r32: clean checkout of r30's commit, and sign-off's DRC on release 1.0 again
===================================================================================

r31: ``make signoff`` from a clean clone
----------------------------------------

Run r31 is ``make signoff`` at the default 7 threads in a clone of the repository with an empty build folder, under ``env -i`` with only ``PATH``, ``HOME``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, on the same machine as r30 and beside its other runs.
The clone was made at 5df1035 (r30's flow, views and sign-off record) and moved to 8ebe09e during its global routing; 8ebe09e adds only README.md, ``doc/design_review.rst``, ``doc/integration.rst`` (outside its pin tables), ``doc/plan.rst`` and the run records, none of which a stage reads.

The flow's databases repeat r30's: the input hashes of every stage up to the global route, and that stage's database byte for byte, equal those of r28's and r30's build folder, and the final DEF has the same MD5 sum as r30's (``6_final.def``; the GDS and the database were not compared byte for byte).
The views that it built equal the committed ones (r30's), and sign-off's record check, which compares the run with ``runs/signoff.csv``, passed.

.. list-table::
   :header-rows: 1

   * - part of ``make signoff``
     - wall time (minutes), with r33's runs and r32 beside it
   * - synthesis to the tree (``4_1_cts.odb``)
     - 9
   * - global route
     - 56
   * - detailed route
     - 35
   * - ECO, final and GDS
     - 21
   * - views and ``signoff run`` (-j 7)
     - 36
   * - own checks
     - 34, of which 18 for ``make kit-drc`` (the kit's main rules at 7 processes)

``signoff run``: SIGNOFF PASS, 30 passed; lock, frozen, levels and faults not applicable (the clone has no lock beside it).
Slow setup +0.2246 ns (func) and +6.857 ns (shift), fast hold +0.0837 / +0.0836 ns, power 23.19 mW with 5.66 mW of clock, 51,131 placed cells and 708,267 um2: r30's figures.

::

   SIGNOFF PASS skylark_iqc: 30 passed; not applicable: lock, frozen, levels, faults

Every own check of ``make signoff`` then passed with its failing case failing, ``make kit-drc`` (no marker outside the SRAMs; 6,144 off-grid pins inside, each SRAM as its layout alone) and ``make pin-table`` among them, and ``make`` exited 0.
In all ``make signoff`` took 3 hours 11 minutes (11,432 s) of wall time and 681 minutes of processor time (GNU time).

::

   pin table: PASS, 157 lines of doc/integration.rst equal the tables of the abstract
   PASS kit DRC: no marker outside the SRAMs, and the 6144 markers in 8 SRAM instances match their masters alone


r31 rebuilt the layout of r30, not that of r33, whose commit came after it; a clean-checkout run of r33's commit has not been made.

r32: sign-off's DRC on release 1.0, again
-----------------------------------------

``signoff/pending`` holds the row ``kit_deck_sram_layout``, whose reason starts with ``tool:``: sign-off's DRC reads the kit's SRAMs as black boxes, so it passed release 1.0, whose SRAMs abut top edge to top edge.
Sign-off is now at version 1.6d, and its help on the decks still says that the kit's macros are black boxes.
Run r32 tried it again on a layout with the abutment:

- Release 1.0 (477872e) was built again from an empty build folder with ``make gds NUM_CORES=4`` in a second work tree (the release's layout is made at 7 threads, so this layout is not byte for byte release 1.0's; the macro placement does not depend on the thread count). The flow's final report: slow setup +0.235 ns, fast hold +0.050 ns.
- The kit's Metal2 to Metal5 rules (``run_drc.py --table=metaln --disable_extra_rules --no_density``) on its GDS, which carries the SRAMs' layout: 1,936 M2.b markers, as in run r23.
- ``signoff run signoff/skylark_iqc.toml -D build=build/skylark_iqc -j 2 --only drc`` (sign-off 1.6d, 56 minutes): the check passed.

::

   PASS  drc          3 of 3 items passed, 3389 s
   note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

The row stays as it is, with ``make kit-drc`` standing in.
