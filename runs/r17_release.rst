r17, r20 and r24: make signoff from a clean checkout of release 1.0 and of main, SIGNOFF PASS
==============================================================================================

Run r17 is ``make signoff`` on a fresh clone of commit 477872e with an empty build folder, at the default of 7 threads.
It rebuilt every stage from synthesis to GDS, built the hand-off views, ran the full ``signoff run signoff/skylark_iqc.toml`` and then every own check with its failing case.
Then ``signoff run signoff/skylark_iqc.toml --release`` ran on the same build, with its own output folder, at 7 threads.

The layout is the layout of run r15.
Compared file by file with the build folder of r15: the synthesized netlist and the databases of every stage from the floorplan to detailed routing are equal byte for byte (r15 had taken synthesis to global placement from the 8-thread runs r09 to r11, so those stages repeat at 7 and 8 threads); the ECO and final databases differ in bytes, but the final DEF and netlist are equal byte for byte, and KLayout's layout comparison finds the two GDS files identical (they differ in the header's date).
Sign-off's rebuilt check found the committed LEF and both Liberty files equal to their rebuild, and every figure that the record check compares is within its tolerance of ``runs/signoff.csv`` (written from r15).
The picture of r15 (``r15_routed.png``) is therefore the picture of this run, and the figures of ``r15_closure.rst`` stand for it; those that the logs of r17 print are repeated below.

Verdicts
--------

.. code-block:: text

   make signoff:           SIGNOFF PASS skylark_iqc: 31 passed; not applicable: frozen, levels, faults
   signoff run --release:  SIGNOFF PASS skylark_iqc: 31 passed; not applicable: frozen, levels, faults
   make signoff exit status 0 (every own check and every failing case as expected)

The release run's figures line:

.. code-block:: text

   bench_fold_cycles=18032 synth_cells=41371 die_area_um2=3.0584e+06 core_area_um2=2.9821e+06
   cell_area_um2=6.8955e+05 wire_length_um=2.9283e+06 power_mw=23.392 period_ns=8.138
   setup_slack_ns=0.23536 hold_slack_ns=0.052117 timed_endpoints=19192 exceptions=22
   excepted_endpoints=228 max_delays_ns=8

What the release bars add
-------------------------

The ``--release`` run passed the same 31 checks as the full run, the record check included (16 of 16 items).
Its notes differ from the full run's in one place: the kit's extra DRC rules were not run, "this is a release of over 10,000 cells", and density was not checked (density is the chip's, see the specification, Metal density and fill).
Nothing failed, so nothing was fixed for it.

Time
----

From the file times of the build folder and the run's own clock (``time make signoff``: 97 minutes wall, 306 minutes of user time):

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - synthesis to global placement
     - 2
   * - repair, detailed placement and clock tree
     - 5
   * - global route with repair and antenna repair
     - 33
   * - detailed route
     - 17
   * - ECO and final stage, GDS
     - 9
   * - views
     - 1
   * - full sign-off run (7 threads)
     - 22
   * - own checks with their failing cases, the long bench included
     - 9
   * - ``signoff run --release`` afterwards (7 threads)
     - 12

Own checks (r17)
----------------

- Floorplan: passed; utilization 52.11% of the core less the keep-out, 47.85% of the whole core.
- Clock report: core_clk slow 1.794 to 2.201 ns, skew 0.406 ns; fast 0.702 to 0.889 ns, skew 0.187 ns; cfg_clk skew 0.045 / 0.027 ns; largest clock fanout 8.
- Register file: worst operand slack +0.477 ns, read on the nominal extraction at both corners. The report reads each corner's extraction since commit 0de7c7f and gives +0.235 ns on this layout, sign-off's worst path (design review G5).
- IR drop from the chip's mesh: VDD 5.25 mV (0.44%), VSS 5.50 mV (0.46%).
- Scan shift: passed, 9 chains, 4,081 flops (chains of 502 and 503 flops on core_clk, 61 on cfg_clk).
- Four-state reset check: passed, 70,943 core_clk and 28,867 cfg_clk cycles.
- Views: ports agree; keep-out and TopMetal2 free; integrator-side timing within 0.075 ns of sign-off at both corners (284 port slacks each). Worst port of each interface:

  .. list-table::
     :header-rows: 1

     * - interface, check
       - slow: integrator / sign-off (ns)
       - fast: integrator / sign-off (ns)
     * - streams input setup (``ref_q[7]``)
       - 2.610 / 2.583
       - 3.609 / 3.602
     * - streams input hold (``fb_i[1]``)
       - 0.397 / 0.403
       - 0.101 / 0.101
     * - correction output setup (``corr_index[1]``)
       - 3.636 / 3.636
       - 4.245 / 4.245
     * - correction output hold (``corr_i[9]``)
       - 0.362 / 0.362
       - 0.117 / 0.117
     * - register input setup (``reg_req``)
       - 8.293 / 8.263
       - 9.195 / 9.187
     * - register input hold (``reg_addr[7]``)
       - 0.202 / 0.211
       - 0.053 / 0.052
     * - register output setup (``reg_rdata[27]``)
       - 8.595 / 8.599
       - 9.330 / 9.330
     * - register output hold (``reg_rdata[0]``)
       - 0.454 / 0.450
       - 0.157 / 0.158

- Long bench: 256 folds and the solve in 4,660,885 cycles, matching the model; 18 s of simulation.

Views built (bytes)
-------------------

.. code-block:: text

   59016134 skylark_iqc.gds
     391432 skylark_iqc.lef
     135894 skylark_iqc_slow.lib
     135893 skylark_iqc_fast.lib
    8674895 skylark_iqc.v
   16289773 skylark_iqc_pg.v
   47765637 skylark_iqc_slow.spef
   47765637 skylark_iqc_fast.spef
      95621 skylark_iqc_func.sdc
      95853 skylark_iqc_shift.sdc

Run r20: the same on main after the release
--------------------------------------------

Run r20 is ``make signoff`` on a fresh clone of commit 2e1fbde (the release with the run records r17 to r19 and the clock report that counts antenna diodes apart) with an empty build folder, at 7 threads.
It ended with exit status 0 in 88 minutes (59 to GDS): SIGNOFF PASS skylark_iqc, 31 passed, not applicable frozen, levels and faults, with the same figures line as above, and every own check passed with its failing case.
Its final DEF and netlist are equal byte for byte to r17's.
The clock report read the same tree as r17 (slow skew 0.406 ns, fast 0.187 ns) and "largest clock fanout 8, besides 2 antenna diodes on the clock nets".

Run r24: the same on main after the clock attempts of r21 to r23
-----------------------------------------------------------------

Run r24 is ``make signoff`` on a fresh clone of commit 37f408f with an empty build folder, at 7 threads, run as ``env -i`` with only PATH, HOME, PDK_ROOT, FLOW_HOME and PYTHON_EXE set and nothing beside the clone.
That commit holds the run records r21 to r23, the own register-file and clock reports that read each corner's extraction and fail when one is missing (with their two new failing cases in the ``signoff`` target), and a comment changed in ``flow/route_detail.tcl``, which changes the hashes of the stages from detailed routing on but no command.
It ended with exit status 0: SIGNOFF PASS skylark_iqc, 30 passed, not applicable lock (no ``../shared/lock`` beside the clone), frozen, levels and faults, with the same figures line as above; every own check passed and every failing case failed.
Rebuilt and record checks passed (3 of 3, 16 of 16), and the LEF and both Liberty files that it built are equal byte for byte to the committed ones.
The build folder of r17 was on a build machine that has since been replaced, so the final files could not be compared with r17's; their checksums are given here for the next comparison::

   43e78ad25eece558bd029abd3be37e82  6_final.def
   51be004980dff3133198a80ed2c4bc1f  views/skylark_iqc.v

The views' SPEF files are 2 bytes longer than r17's, which is the length of the date in their header.

Own checks, from the log of r24:

.. code-block:: text

   utilization at floorplan 52.11% of the core less the keep-out, 47.85% of the whole core
   core_clk slow: 4030 sinks, insertion delay 1.794 to 2.201 ns, mean 1.992 ns, skew 0.406 ns
   core_clk fast: 4030 sinks, insertion delay 0.702 to 0.889 ns, mean 0.778 ns, skew 0.187 ns
   cfg_clk slow: 64 sinks, insertion delay 0.861 to 0.907 ns, mean 0.891 ns, skew 0.045 ns
   cfg_clk fast: 64 sinks, insertion delay 0.320 to 0.347 ns, mean 0.341 ns, skew 0.027 ns
   largest clock fanout 8, besides 2 antenna diodes on the clock nets
   operand read from its flops, worst slack 0.235 ns, u_cluster/u_regfile/read_data[3]$_DFF_P_/Q to u_cluster/u_cmac/lower_part[47]$_DFF_P_/D
   result write into its flops, worst slack 5.182 ns, u_core_reset/second_stage$_DFF_PN0_/Q to u_cluster/u_regfile/reading$_DFF_PN0_/RESET_B
   VDD: 249 feed points, worst static drop 5.25 mV, 0.44% of 1.2 V
   VSS: 222 feed points, worst static drop 5.50 mV, 0.46% of 1.2 V
   scan shift PASSED, 9 chains, 4081 flops
   reset xcheck PASSED, 70943 core_clk and 28867 cfg_clk cycles, every control output known
   integrator-side timing at slow: PASS (284 port slacks within 0.075 ns of sign-off)
   integrator-side timing at fast: PASS (284 port slacks within 0.075 ns of sign-off)
   256 folds and the solve took 4660885 cycles
   BENCH PASS

Time of r24, on the machine of this run (``/usr/bin/time``): 209 minutes wall and 716 minutes of user time, against 97 and 306 for r17 on another machine.
From the file times: synthesis to global placement 3 minutes, repair, detailed placement and clock tree 10, global route with repair and antenna repair 63, detailed route 45, ECO, final stage and GDS 20, views 2, the full sign-off run 54 (its DRC 49), own checks with their failing cases 13.
For the first 11 minutes a CI run shared the machine, and a KLayout antenna run (below) ran beside the sign-off run for 16 minutes.

The stricter antenna deck
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's tool notes give a stricter copy of the kit's ``antenna.drc``, which gives no credit for a diode that only a higher metal joins.
It was run once on r24's GDS (16 minutes, 2.5 GB) and read 18 markers, which are two gates, each with two gate polygons and each reported once for every cumulative layer check from the first that it exceeds:

.. list-table::
   :header-rows: 1

   * - gate at (um)
     - cell
     - cumulative ratio (limit 200)
     - largest share
   * - 445.08, 923-925
     - ``fanout8659`` (``sg13g2_buf_1``), input A, net ``net8691``
     - 200.38
     - Metal4, 197.98
   * - 2022.48, 195-197
     - a gate inside the SRAM ``u_stat0/u_macro``, on one of its pins near x = 2022.5 um
     - 201.89
     - Metal3, 190.11

Both lie under the ratio of 220 that the tool notes let stand, and sign-off's antenna check passes the layout; the kit's own antenna deck was not run on it.
The SRAM pin was not traced further, since sign-off reads the SRAM as a black box.

Left open
---------

- The clock skew at the slow corner stays 0.406 ns against the aim of 0.2 ns; runs r18 and r19 (``r18_skew_after_routing.rst``) and r21 and r22 (``r21_clock_on_extraction.rst``) tried three fixes and kept none.
- ``bench_survivors`` and ``sram_abutment_drc`` (run r23, ``r23_decap_drc.rst``) stay in ``signoff/pending``.
- The notes of sign-off stand as in ``r15_closure.rst``: equivalence only with scan_en = 0 and 20 of 14,155 points by random simulation, SRAMs as black boxes in DRC and LVS, glitch power left out, the kit's extra DRC rules not run.
