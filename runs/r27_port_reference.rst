r27 and r28: port reference read on the extraction, wider hold margin
=====================================================================

Run r26, the layout with the parted SRAMs, decaps and spares, ended in SIGNOFF FAIL: hold at the fast corner missed by 0.020 ns on four stream inputs into the capture flops, in both modes.
Runs r27 and r28 make the layout again from an empty build folder with the ECO and final stages reading the constraints on the extraction, and differ only in the ECO's hold margin.
r28 is the layout that the views and ``runs/signoff.csv`` now come from.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - stages run
     - wall time
   * - r27
     - a8f4e8c with the ECO's hold margin at 0.08 ns (its parent's value); every other input equal to a8f4e8c's
     - synthesis to GDS, 7 threads, build folder under ``/var/cache``
     - 100 minutes to detailed routing, then 20 minutes for ECO and final; its GDS was stopped once r28 was chosen
   * - r28
     - a8f4e8c (ECO hold margin 0.12 ns)
     - r27's stages up to detailed routing, taken by their input hashes; ECO, final, GDS, views, sign-off, own checks
     - 20 minutes for ECO, final and GDS, run beside r27's; sign-off 30 minutes at 6 jobs

Both ran in the working tree of the main line with the changes of a8f4e8c not yet committed; r28's ECO ran in a second work tree of the same files.
The detailed-placement and tree stages of r27 were each run twice, once with an edit to ``flow/setup.tcl`` that added two procedures (later moved to ``flow/port_reference.tcl``) and once without it: the detailed placement gave the same database, and the tree stage's hash was written by hand for the file without the edit, since the edit was not read by that stage.
``make signoff`` from a clean clone rebuilds every stage (see the last section).

Cause
-----

The constraints give each input a budget from the clock at a reference register, the register nearest the mean clock arrival, which ``at_mean_arrival`` picks when the SDC is read.
Sign-off reads the SDC with one corner's extraction loaded, so its reference stands at that corner's mean.
The flow's ECO and final stages read the SDC right after the database, before any parasitics, so their reference was picked on clock nets without wires, and was not the register that sign-off takes.
The repair therefore saw these four port paths with a better slack than sign-off, and its final report read +0.025 ns (on an SRAM input) where sign-off read -0.020 ns on ``ref_q[10]``.
In r26's sign-off report the reference arrives at 0.817 ns at the fast corner; that is the early arrival with the 0.95 derate, which matches a fast mean of 0.86 ns.

Fix
---

``flow/port_reference.tcl`` (sourced by ``flow/eco.tcl`` and ``flow/final.tcl``) reads the scaled extraction of both corners, then the constraints, then the extraction again, since a port load that the SDC sets is timed only once the SPEF is read anew.
It then prints, for each clock, the reference register and its arrival against the mean at each corner.
With two corners loaded the SDC picks the register whose worst offset over both corners is least, so the flow's reference and sign-off's can still differ by that offset.

::

   port reference core_clk u_cluster/u_cmac/coarse_im[13]$_DFF_P_/CLK at slow: 2.011 ns, mean 2.010 ns, off +0.001 ns
   port reference core_clk u_cluster/u_cmac/coarse_im[13]$_DFF_P_/CLK at fast: 0.862 ns, mean 0.860 ns, off +0.002 ns
   port reference cfg_clk u_regport/held_write_data[2]$_DFF_P_/CLK at slow: 0.810 ns, mean 0.811 ns, off -0.001 ns
   port reference cfg_clk u_regport/held_write_data[2]$_DFF_P_/CLK at fast: 0.346 ns, mean 0.345 ns, off +0.002 ns

(r28's ECO, on the extraction of the detailed route.) Sign-off's fast mean for ``core_clk`` on r28 is 0.8601 ns.

With this reference the ECO sees a miss before its repair: fast hold -0.040 ns, TNS -0.10 ns, worst ``u_ref_bank1`` ``A_ADDR[8]``. r26's ECO log was lost with its machine, so its figures before the repair cannot be set beside these.

Hold margin
-----------

.. list-table::
   :header-rows: 1

   * - the flow's own reports, ns
     - r27 (hold margin 0.08)
     - r28 (hold margin 0.12)
   * - ECO, before the repair: slow setup / fast hold
     - +0.175 / -0.040
     - +0.175 / -0.040
   * - ECO, after the repair, changed nets estimated: slow setup / fast hold
     - +0.253 / +0.080
     - +0.253 / +0.120
   * - hold buffers, cells changed, nets routed again
     - 77, 121, 239
     - 40, 382, 758
   * - final extraction: slow setup / fast hold
     - +0.221 / +0.031
     - +0.225 / +0.086
   * - worst fast hold endpoint at the final extraction
     - ``u_ref_bank1`` ``A_DIN[4]``
     - ``u_ref_bank0`` ``A_DIN[9]``

The SRAM data inputs lose 0.03 to 0.05 ns of hold between the ECO's estimate and the routed extraction (r25, r26, r27).
At 0.08 ns the margin left +0.031 ns at the fast corner in the flow's report, 1 ps over the release's +0.030 ns, so r28 takes 0.12 ns (in a8f4e8c), which left +0.086 ns at no cost in setup.
Why the routed SRAM inputs read less hold than their estimate was not analysed.

Sign-off of r28
---------------

``signoff run signoff/skylark_iqc.toml -D build=build/skylark_iqc -j 6 --out build/signoff/full --record`` on r28's layout, with r28's views in the working tree (committed in e06a9f7), 30 minutes: SIGNOFF FAIL, 29 passed, failed slack on one item alone:

::

   FAIL  slack        42 of 43 items passed, 402 s
           fail pending/hold/*/fast_1p32V_m40C: nothing fails under the pending row skylark_iqc:slack:hold/*/fast_1p32V_m40C: remove the row

Every timing item passed; the row for the fast hold miss was removed from ``signoff/pending`` (e06a9f7).
Lock, levels, faults and record were not applicable (no lock beside the working tree's build folder; this run wrote the record).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0 (r15)
     - r26
     - r28
   * - setup WNS slow, func / shift
     - +0.235 / +6.942 ns
     - +0.221 / +6.856 ns
     - +0.2246 / +6.857 ns
   * - setup WNS typical, fast (func)
     - +3.209, +3.602 ns
     - +3.220, +3.641 ns
     - +3.222, +3.642 ns
   * - hold WNS slow, func / shift
     - +0.141 / +0.141 ns
     - +0.145 / +0.145 ns
     - +0.277 / +0.277 ns
   * - hold WNS typical, func / shift
     - +0.100 / +0.100 ns
     - +0.034 / +0.034 ns
     - +0.179 / +0.159 ns
   * - hold WNS fast, func / shift
     - +0.052 / +0.052 ns
     - -0.020 / -0.020 ns
     - +0.0858 / +0.0858 ns
   * - TNS
     - 0
     - setup 0, hold -0.027 ns
     - 0
   * - power, clock, leakage (workload, typical)
     - 23.39, 5.98 mW
     - 23.15, 5.66, 0.067 mW
     - 23.19, 5.66, 0.067 mW
   * - IR drop over the pins, VDD / VSS
     - 0.104% / 0.110%
     - 0.178%
     - 0.1785% / 0.145%
   * - placed cells, cell area
     - 49,711, 689,548 um2
     - 50,860, 703,842 um2
     - 51,131, 708,267 um2
   * - wire length, vias
     - not read
     - 2,934,650 um, 322,574
     - 2,937,025 um, 323,870
   * - clock skew, port skew
     - not read
     - 0.562, 0.295 ns
     - 0.562, 0.296 ns

The worst setup path is ``u_cmac`` ``rounded_im[18]`` to ``result[2]`` at slow; the worst fast hold is ``u_capture`` ``ref0_write_data[9]`` into ``u_ref_bank0`` ``A_DIN[9]``; the stream inputs no longer bind.
DRC 0 (862 rules, SRAMs as black boxes), LVS passes (177,561 instances), router violations 0, no pin over its slew, capacitance or fanout limit.

Fill, decaps and spares of r28
------------------------------

Counts on r28's final DEF (``scripts/physical_cells.py``, typical Liberty):

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area (um2)
     - leakage (nW)
   * - spares (47 groups, same mix as r26)
     - 611
     - 8,016.0
     - 96.85
   * - tie cells of the spares
     - 188
     - 1,364.4
     - 10.88
   * - decaps: 64,644 ``sg13g2_decap_8`` and 9,448 ``sg13g2_decap_4``
     - 74,092
     - 889,600.3
     - 54,883.74
   * - plain fill
     - 52,330
     - 183,170.9
     - 0

With 35.46 and 17.92 fF per cell (``make decap-cap``) the decaps hold 2,462 pF.
The spare table ``doc/spare_cells.csv`` is unchanged from r26, since the spares are placed before the stages that r28 changed.

``signoff run signoff/skylark_iqc.toml -D build=build/skylark_iqc -j 4 --out build/signoff/release --release`` after e06a9f7 had committed r28's views, record and pending list: SIGNOFF PASS, 31 passed, record 16 of 16 items; frozen, levels and faults not applicable.

Own checks on r28
-----------------

Run one by one (``make CHECK NUM_CORES=2``) after sign-off on r28's build folder, with the own checks' scripts of a8f4e8c:

- floorplan, clock report and its two failing cases, register-file report and its two failing cases, IR from the chip's mesh and its failing case, scan shift and its failing case, four-state reset check and its failing case, views (ports, keep-out, integrator-side timing, each with its failing case), pin table's cut-off case, long bench (256 folds) and its failing case, the bench's failing cases, spare table and its failing case, decap capacitance and its failing case: pass.
- Clock report: ``core_clk`` slow insertion 1.786 to 2.376 ns, mean 2.111, skew 0.590 ns; fast 0.698 to 0.954 ns, mean 0.817, skew 0.256 ns; ``cfg_clk`` skew 0.053 and 0.031 ns; largest fanout 8. The tree is r26's: the stages that r28 changed come after it.
- Register file: 8,049 cells, 102,724 um2, 670 flops, worst operand slack +0.341 ns.
- IR from the chip's mesh: VDD 1.12% (13.40 mV), VSS 0.69% (8.27 mV), as in r26.
- Scan: 9 chains, 4,081 flops, 47 spare flops left out.
- Integrator-side timing on r28's Liberty: 284 port slacks at each corner within 0.075 ns of sign-off; worst difference 0.026 ns (``ref_i[6]`` setup, slow).
- ``check-views-timing-fails`` now reads the model without OCV that ``flow/views_timing.tcl`` writes beside r28's views: 120 of 284 port slacks fail at slow, among them every ``fb_q`` setup, by 0.159 to 0.163 ns.
- ``make pin-table`` (new, see below) fails: 9 rows of the west edge differ from the integration notes.
- ``make kit-drc-full NUM_CORES=2`` (the kit's deck, main and extra rules, density off, on r28's GDS with the SRAMs' layout merged): no marker outside the SRAMs, and in each SRAM only ``metal1_pin_Offgrid``, 512 per 512x32 and 1,024 per 512x64 macro, equal to its layout alone (the deck ran 4,521 s on the design, then once on each SRAM alone). ``make kit-drc-fails`` finds M2.b outside two abutted SRAMs.

::

   rule                              outside
   none                                    0
   ...
   PASS kit DRC: no marker outside the SRAMs, and the 6144 markers in 8 SRAM instances match their masters alone

Pin positions
-------------

The integration notes publish release 1.0's pin positions, and the release holds them.
The pin stage spreads the west-edge pins evenly from 20 um above the west stack's top to 20 um below the die's top, and parting the facing SRAMs raised the stack's top from 934.64 to 938.42 um.
From run r25 on, the west pins below ``ref_i[0]`` therefore stand 0.42 to 3.78 um higher than in release 1.0, the lowest the most (``corr_q[15]`` at 958.44 against 954.66 um); ``ref_i[0]``, ``ref_valid`` and the south edge are unchanged.
Nothing compared the abstract's pins with the notes, so r25 to r28 did not show it.
``make pin-table`` now generates the tables from the built abstract and fails on any line that differs from the notes; its failing case gives it notes with ``ref_valid`` 0.42 um lower.
On r28 it fails with 9 differing rows; on release 1.0's abstract (477872e) it passes.
Run r29 counts the west pins from where the stack's top stood in release 1.0 (``flow/pin_place.tcl``).

r29: west pins at release 1.0's positions
-----------------------------------------

Run r29 makes the layout again from the pin stage with ``flow/pin_place.tcl`` of 207ab37 (the west pins counted from the stack's top of release 1.0), at 7 threads, in a second work tree with the build folder of r28 up to macro placement; every later stage ran anew.
Its global route ran in a session whose ``make`` had been stopped by mistake; the stage ended on its own with its database written, its input hash was written by hand, and ``make`` went on from detailed routing.
``make pin-table`` on r29's abstract passes: the 157 lines of the integration notes' pin tables equal those of the abstract.

.. list-table::
   :header-rows: 1

   * - slow setup WNS, ns (the flow's own reports)
     - r27 / r28
     - r29
   * - after the tree and its repair
     - -0.291
     - +0.020
   * - end of global route
     - -0.282
     - -0.256
   * - ECO, before the repair
     - +0.175
     - +0.063
   * - ECO, after the repair, changed nets estimated
     - +0.253
     - +0.200
   * - final extraction: slow setup / fast hold
     - +0.225 / +0.086 (r28)
     - +0.044 / +0.102

The ECO of r29 inserted 6 buffers and 58 hold buffers, resized 1 cell, and routed 893 nets again (447 cells changed).
Setup then lost 0.156 ns between the ECO's estimate and the routed extraction on ``u_cmac`` ``result[7]``, against 0.03 ns in r28, which leaves r29 0.14 ns short of the release's +0.185 ns.
Why the rerouted nets slowed that path was not analysed; the setup margin of the ECO (0.25 ns) was not reached in its repair (+0.200 ns), so the repair had run out of moves before the routing loss.

``signoff run signoff/skylark_iqc.toml -D build=build/skylark_iqc -j 6 --out build/signoff/full --record`` on r29's layout and views, 34 minutes: SIGNOFF PASS, 30 passed; the record that it wrote was not kept.
Setup WNS slow +0.0436 ns (func, ``u_cmac`` ``rounded_im[18]`` to ``result[7]``) and +6.859 ns (shift); hold fast +0.102 ns (func) and +0.076 ns (shift), typical +0.156 ns (func); power 23.35 mW, clock 5.87 mW; IR over the pins 0.455%; clock skew 0.489 ns; 51,074 placed cells, 706,930 um2.

Own checks on r29 (``make CHECK NUM_CORES=2``, its build folder): floorplan, scan shift (9 chains, 4,081 flops) and the clock report pass.
Clock: ``core_clk`` slow insertion 1.829 to 2.345 ns, skew 0.516 ns; fast 0.748 to 0.902 ns, skew 0.155 ns. Register file: worst operand slack +0.281 ns.
The spare table fails, as it must: the spares were placed again with the rest, so ``doc/spare_cells.csv`` holds r28's locations.
IR from the chip's mesh fails: VDD 3.77% (45.20 mV) against 1.5%, VSS 0.72%.

::

   VDD: 249 feed points, worst static drop 45.20 mV, 3.77% of 1.2 V
   VSS: 222 feed points, worst static drop 8.62 mV, 0.72% of 1.2 V
   IR check: 1 failures

The 34 nodes over 1.5% lie on one Metal1 rail, y = 491.40 um, between x = 1257 and 1270 um, at ``clkbuf_core_clk_4_996`` beside the core-side halo of ``u_stat2``, just above the gap.
That rail runs from x = 429.12 to 1272.48 um, where the halo begins, and its last via stack to the TopMetal1 straps stands at x = 1219.68 um: the next strap, at 1295.28 um, lies over the macro.
So the clock buffer draws its current through 52.8 um of Metal1 rail fed from one end.
The worst VDD node of r26 and r28 (1.12%) sits at the same place, at ``clkbuf_core_clk_4_978`` on the rail above; r29's tree put a buffer with more current on the stub.
A fix needs a strap or a via stack near the halo's edge for the rails that end there, or a keep-out for clock buffers on such stubs; neither was tried.

Outcome
-------

r28 meets every timing, power and DRC target of release 1.1 and passes ``signoff run --release``, but its west pins moved from release 1.0's.
r29 holds the pins but misses the setup target (+0.044 ns in the flow, 0.14 ns short) and the block's IR limit from the chip's mesh.
The main line keeps r28's flow, views and record; ``flow/pin_place.tcl`` there is r28's, and r29's change is the one of commit 207ab37, reverted after this run:

::

   set west_low [expr {$west_top - [ord::microns_to_dbu 3.78] + $clearance}]

Release 1.1 is not made. Not run: ``make signoff`` from a clean checkout (a clean clone of a8f4e8c at 7 threads rebuilt r27's stages up to global routing, whose database gave the detailed-routing stage the same input hash as r27's, and was stopped in detailed routing to give r29 the cores); ``make kit-drc`` and ``kit-drc-full`` on r29.
