r06: an ECO stage held to 0.8 ns slews, stopped in incremental global routing
==============================================================================

Commit 3d2c994 with the ECO stage of the working tree (later landed in 399ed03), ``make gds NUM_CORES=6``.
Changes from run r05: block pins lengthened to 0.8 um (0.16 um2, over the 0.144 um2 minimum Metal2 area), a design repair after the hold repair at the clock-tree stage, and a new ECO stage that repairs the routed database against parasitics extracted as sign-off extracts them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - setup WNS slow, sign-off extraction, before the ECO
     - -0.234 ns
     - +0.041 ns
   * - hold WNS fast / slow, sign-off extraction, before the ECO
     - -0.013 ns fast
     - +0.014 / +0.072 ns
   * - ECO with a 0.8 ns maximum transition
     - no ECO stage
     - 950 slew violations; 694 cells resized and 715 buffers added, 1,442 cells and 3,010 nets touched
   * - incremental global routing of the ECO
     - not run
     - still running after 25 minutes on one thread; the run was stopped

Diagnosis
---------

Extraction of the routed database with the kit's rules and sign-off's 1.12 / 0.88 capacitance scale, read with ``read_spef -corner``, gave r05's sign-off figures exactly (-0.234 ns setup, -0.013 ns hold), so the ECO stage judges what sign-off will judge.
Trials of the ECO repair on r05's routed database showed how much the estimate of the changed nets matters:

- with wire-load estimates for the changed nets the repair read +0.058 ns and the routed result was -0.191 ns;
- with placement (Steiner) estimates it read +0.038 ns and the routed result was -0.123 ns;
- with a 0.8 ns maximum transition added to the repair it read +0.205 ns, because the worst path (into the CMAC result register) was fixed by buffering the long net of an o21ai_1 whose load had grown to 70 fF.

In r06 the same 0.8 ns limit reached 950 pins and touched 1,442 cells.
Incremental global routing of 3,010 nets runs on one thread, and it had not ended after 25 minutes, so the run was stopped before detailed routing.

Fix
---

The 0.8 ns limit moved to the global-route stage, where ``repair_design -slew_margin 0`` meets it before any wire is routed (run r07).
The ECO stage repairs only the Liberty limits, then setup and hold.
