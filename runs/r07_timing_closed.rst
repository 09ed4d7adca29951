r07: slews held at global route; timing met at sign-off, two slew misses left
==============================================================================

Commit 399ed03, ``make gds``: stages up to the clock tree reused from run r06 (6 threads), the rest at 8 threads.
Then ``signoff run signoff/skylark_iqc.toml -D build=build/r07/skylark_iqc -j 8``, the full run in both modes (23 minutes).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r07
   * - setup WNS at global route after repair, flow estimate
     - -0.59 ns (CMAC first multiplier stage)
     - -0.403 ns
   * - setup / hold WNS before the ECO, sign-off extraction
     - -0.234 / -0.013 ns
     - +0.279 ns slow; hold -0.045 ns slow, -0.029 ns fast
   * - ECO
     - none
     - 282 slew violations repaired; 379 cells and 970 nets touched; incremental global routing about 2 minutes
   * - setup / hold WNS after the ECO, the final stage (sign-off extraction)
     - none
     - +0.314 ns slow; hold +0.031 ns fast
   * - design area with macros
     - not rerun
     - 1,639,065 um2 (55%)
   * - sign-off slack, every mode and corner
     - fails
     - passes
   * - KLayout DRC, with pins
     - 22 M2.d markers (r04)
     - 0
   * - slew over the limit, slow corner
     - 4 pins
     - 2 pins: u_stat3/u_macro/A_DIN[41] 0.6324 ns and one more at 0.6258 ns, against 0.5952 ns, in func and shift

Sign-off passed 26 checks, LVS, IR drop, power, mutants, gate-level simulation, equivalence, coverage and clocks among them.
Its verdict was SIGNOFF FAIL for three reasons: the electrical miss above; two pending rows (slack and DRC) that no longer matched a failing item, which sign-off counts as a fault of the pending list; and the record check, which has no runs/signoff.csv until a run is recorded.

The project's own checks on r07: utilization 52.11% by the plan's definition (47.85% with the keep-out counted), core_clk at the slow corner 4,030 sinks, insertion 2.226 to 2.659 ns (mean 2.411, skew 0.433 ns), at the fast corner skew 0.152 ns, cfg_clk skew 0.049 ns, every clock net fanout at most 8; register file 8,308 cells, 111,854 um2, 670 flops, worst operand slack +0.740 ns; scan shift through all nine chains (4,081 flops) passes.

Diagnosis
---------

The two slew misses sit on hold buffers that the ECO's hold repair put in front of SRAM data inputs after its design repair; their wires were routed after the repair, so no repair saw them.
The ECO stage now repairs the design again after the hold repair, without the global-route 0.8 ns limit, which had touched 379 cells where setup already met (run r08).

The logs and databases of r06 and r07 were on a build machine that has since been replaced, and this record keeps the figures read from them then; the same commit with the ECO change was built again from scratch as run r08, whose sign-off run was lost the same way, and as run r09.
