Runs
====

Each row is one run of the flow on the full design.
WNS and TNS are setup at the slow corner (1.08 V, 125 C) with 5% OCV and 250 ps uncertainty, and hold is at the fast corner.
Area is the placed standard-cell area without the macros.

``signoff.csv`` is generated: sign-off wrote it with ``signoff run signoff/skylark_iqc.toml --record`` in run r10, again in run r15, in run r26, in run r28, in run r30, in run r33, in run r35 and last in run r36, and its record check compares every later full run with those figures (within 2%, a slack within 2% of the period).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - bcbb92b
     - detailed placement
     - -0.650
     - -8.18
     - -0.643 (ideal clocks)
     - 904 (probe)
     - not routed
     - 523,498 synthesized
     - ``r01_first_placement.rst``
   * - r02
     - 4dbc361
     - detailed placement
     - -0.115
     - -0.115
     - -0.614 (ideal clocks)
     - not run
     - not routed
     - 507,439 synthesized
     - ``r02_cluster_timing.rst``
   * - r03
     - d04ce4c
     - GDS and full sign-off
     - -0.408 (sign-off), +0.098 (flow)
     - -4.946 (sign-off)
     - -0.074 (sign-off, fast)
     - 0
     - 0 router markers; LVS fails at the macros
     - 1,619,644 design area with macros
     - ``r03_first_route.rst``
   * - r04
     - f05f389
     - GDS and full sign-off
     - -0.401 (sign-off), +0.142 (flow)
     - -2.23 (sign-off)
     - -0.058 (sign-off, fast)
     - 0
     - 0 router markers; LVS passes
     - 507,517 synthesized
     - ``r04_copied_request.rst``
   * - r05
     - c28a320
     - GDS, sign-off of slack, electrical, placement, routing, antenna
     - -0.234 (sign-off), +0.128 (flow)
     - -0.302 (sign-off)
     - -0.013 (sign-off, fast)
     - 0
     - 0 router markers; DRC and LVS not rerun
     - not rerun
     - ``r05_signoff_scale.rst``
   * - r06
     - 3d2c994 and the ECO stage of 399ed03
     - ECO, stopped in incremental global routing
     - +0.041 (sign-off extraction, before the ECO)
     - 0
     - +0.014 (fast, before the ECO)
     - 0
     - not reached
     - not reached
     - ``r06_eco_slew.rst``
   * - r07
     - 399ed03
     - GDS and full sign-off
     - +0.314 (final stage, sign-off extraction)
     - 0
     - +0.031 (final stage, fast)
     - 0
     - 0 markers, KLayout DRC 0, LVS passes; 2 slew pins over
     - 1,639,065 design area with macros
     - ``r07_timing_closed.rst``
   * - r08
     - d0165d6
     - GDS; its sign-off run was lost with the build machine
     - +0.271 (final stage)
     - 0
     - +0.054 (final stage, fast)
     - 0
     - not read
     - 1,635,698 design area with macros
     - ``r09_full_signoff.rst``
   * - r09
     - d0165d6
     - GDS, full sign-off and own checks, SIGNOFF OPEN
     - +0.271 (sign-off)
     - 0
     - +0.023 (sign-off, shift fast)
     - 0
     - 0 markers, KLayout DRC 0, LVS passes; 4 slew pins and 1 capacitance pin over
     - 716,409 placed cells
     - ``r09_full_signoff.rst``
   * - r10
     - 564da5e
     - GDS, full sign-off with --record, SIGNOFF PASS
     - +0.271 (sign-off)
     - 0
     - +0.023 (sign-off, shift fast)
     - 0
     - 0 markers, KLayout DRC 0, LVS passes, electrical clean
     - 716,458 placed cells
     - ``r10_signed_off.rst``
   * - r11
     - 6f30173
     - detailed route to GDS (DEF identical to r10's), make signoff
     - see r10
     - 0
     - see r10
     - 0
     - see r10
     - 716,458 placed cells
     - ``r10_signed_off.rst``
   * - r12
     - 6f30173 (layout of r11)
     - sign-off DRC with the density rules on the GDS of r11
     - see r10
     - 0
     - see r10
     - 0
     - density below the kit's minimum on every layer but GatPoly
     - 716,458 placed cells
     - ``r12_density.rst``
   * - r13
     - 23d37e4 and the first own tree
     - GDS; ECO stopped by GRT-0703 until its buffering moves were dropped
     - -0.709 (flow, extracted)
     - -9.06
     - +0.049 (flow)
     - 0
     - not run
     - not read
     - ``r13_clock_tree_and_strip.rst``
   * - r14
     - 23d37e4
     - GDS, stock tree, blocked strip above the east stack
     - -0.944 (flow, extracted)
     - -18.67
     - +0.046 (flow)
     - 0
     - not run
     - not read
     - ``r13_clock_tree_and_strip.rst``
   * - r15
     - 4809934
     - GDS, full sign-off with --record and with --release, SIGNOFF PASS, own checks
     - +0.235 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 markers, KLayout DRC 0, LVS passes, electrical clean
     - 689,548 placed cells
     - ``r15_closure.rst``
   * - r16
     - 4809934 with the stock tree builder
     - GDS, full sign-off (failed only on the committed views and the record, both of r11)
     - +0.264 (sign-off)
     - 0
     - +0.023 (sign-off, shift fast)
     - 0
     - 0 markers, KLayout DRC 0
     - 716,710 placed cells
     - ``r15_closure.rst``
   * - r17
     - 477872e, clean checkout
     - ``make signoff`` from an empty build folder: GDS, views, full sign-off and own checks, SIGNOFF PASS; then ``--release``, SIGNOFF PASS
     - +0.235 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 markers, KLayout DRC 0, LVS passes, electrical clean (layout of r15)
     - 689,550 (sign-off)
     - ``r17_release.rst``
   * - r18
     - 5128e97 with the clock on Metal4 and Metal5 (not committed)
     - tree stage to GDS, own clock report; no sign-off
     - +0.241 (ECO estimate)
     - 0
     - +0.052 (ECO estimate)
     - 0
     - not checked
     - not read
     - ``r18_skew_after_routing.rst``
   * - r19
     - 477872e with the tree balanced again in the ECO (not committed)
     - ECO to GDS, own clock report; no sign-off
     - +0.203 (ECO estimate)
     - 0
     - +0.051 (ECO estimate)
     - 0
     - not checked
     - not read
     - ``r18_skew_after_routing.rst``
   * - r20
     - 2e1fbde, clean checkout
     - ``make signoff`` from an empty build folder, SIGNOFF PASS, own checks (layout of r15)
     - +0.235 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 markers, KLayout DRC 0, LVS passes, electrical clean
     - 689,550 (sign-off)
     - ``r17_release.rst``
   * - r21
     - 477872e with the routed tree balanced by size on its extraction, nets routed anew (not committed)
     - detailed route balanced and routed again, own clock report on its extraction; no ECO repair, no sign-off
     - +0.171 (extraction, before repair)
     - 0
     - -0.094 (extraction, before repair)
     - 0
     - router 0 markers; KLayout DRC not run
     - not read
     - ``r21_clock_on_extraction.rst``
   * - r22
     - 477872e with the routed tree balanced by size on its extraction, wires kept, two passes (not committed)
     - detailed route balanced and routed again twice, then ECO and final stages; own clock report, sign-off with corners, parasitics, slack, clocks, electrical and power only (SIGNOFF FAIL on slack)
     - +0.143 (sign-off)
     - 0
     - -0.002 (sign-off, removal in shift mode)
     - 0
     - router 0 markers; KLayout DRC not run
     - not read
     - ``r21_clock_on_extraction.rst``
   * - r23
     - a215282's detailed routing with the kit's decap cells in the fill (not committed)
     - detailed route and GDS, the kit's full KLayout deck; also on r17's GDS
     - not read
     - not read
     - not read
     - 0
     - router 0 markers; kit deck: no marker at a standard cell, M2.b 1,936 at two SRAM abutments and 6,144 off-grid pins inside the SRAMs, the same on r17's GDS
     - not read
     - ``r23_decap_drc.rst``
   * - r24
     - 37f408f, clean checkout
     - ``make signoff`` from an empty build folder with nothing beside the clone, SIGNOFF PASS (lock not applicable), own checks (layout of r15); the stricter antenna deck of sign-off's tool notes on its GDS
     - +0.235 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 markers, KLayout DRC 0, LVS passes, electrical clean; stricter antenna deck: two gates at ratios 200.4 and 201.9 against 200
     - 689,550 (sign-off)
     - ``r17_release.rst``
   * - r25
     - fe36f25, clean clone (synthesis and die from r24 by their hashes)
     - macro placement with parted SRAMs, spares, decaps in the fill, to GDS; sign-off stopped before its slack and DRC checks when r26 replaced it, every check run until then passing
     - +0.177 (flow)
     - 0
     - +0.021 (flow)
     - 0
     - 0 markers
     - not read
     - ``r25_parted_srams.rst``
   * - r26
     - 28b40fb, clean clone (r25's stages up to detailed routing by their hashes)
     - ECO with wider margins, final, GDS, views, full sign-off with ``--record`` (SIGNOFF FAIL on hold at the fast corner), own checks, ``make kit-drc``
     - +0.221 (sign-off)
     - 0
     - -0.020 (sign-off, four input ports)
     - 0
     - 0 markers, KLayout DRC 0, LVS passes; kit's main rules with the SRAMs' layout: none outside the SRAMs
     - 703,842 (sign-off)
     - ``r25_parted_srams.rst``
   * - r27
     - a8f4e8c with the ECO's hold margin at 0.08 ns, empty build folder
     - synthesis to final, with the constraints read on the extraction in the ECO and final stages
     - +0.221 (flow)
     - 0
     - +0.031 (flow)
     - 0
     - 0 router markers
     - not read
     - ``r27_port_reference.rst``
   * - r28
     - a8f4e8c, r27's stages up to detailed routing by their hashes
     - ECO with hold margin 0.12 ns, final, GDS, views, full sign-off with ``--record`` (every timing item passes), own checks
     - +0.2246 (sign-off)
     - 0
     - +0.0858 (sign-off)
     - 0
     - 0 markers, KLayout DRC 0, LVS passes
     - 708,267 (sign-off)
     - ``r27_port_reference.rst``
   * - r29
     - 207ab37 (west pins at release 1.0's positions), r28's stages up to macro placement by their hashes
     - pin placement to GDS, views, sign-off, own checks; not kept (setup and IR from the chip's mesh missed)
     - +0.044 (flow)
     - 0
     - +0.102 (flow)
     - 0
     - 0 router markers
     - not read
     - ``r27_port_reference.rst``
   * - r30
     - 9fa3cba (west pins moved back by the ECO stage), r28's stages up to detailed routing by their hashes
     - ECO to GDS, views, sign-off with ``--record`` (SIGNOFF PASS), own checks
     - +0.2246
     - 0
     - +0.0836
     - 0
     - 0 router markers, 0 DRC
     - 708,267 (sign-off)
     - ``r30_pin_hold.rst``
   * - r31
     - 5df1035, moved to 8ebe09e (documents only) during global routing; clean clone, empty build folder, 7 threads
     - ``make signoff``: synthesis to GDS, views, sign-off, own checks
     - +0.2246
     - 0
     - +0.0836
     - 0
     - 0 router markers, 0 DRC
     - 708,267 (sign-off)
     - ``r31_clean_checkout.rst``
   * - r32
     - 477872e (release 1.0), empty build folder, 4 threads
     - synthesis to GDS; the kit's Metal2 to Metal5 rules; sign-off's DRC alone
     - +0.235 (flow)
     - 0
     - +0.050 (flow)
     - not read
     - sign-off's DRC passes; the kit's rules with the SRAMs' layout: 1,936 M2.b
     - not read
     - ``r31_clean_checkout.rst``
   * - r33
     - 0e51bc0 (SRAM input drivers past the pin edge moved by the ECO stage), r30's stages up to detailed routing by their hashes
     - ECO to GDS, views, sign-off with ``--record`` (SIGNOFF PASS), own checks
     - +0.1995
     - 0
     - +0.0837
     - 0
     - 0 router markers, 0 DRC
     - 708,267 (sign-off)
     - ``r33_far_drivers.rst``
   * - r35
     - 4752dec (the solve's residue test in the RTL), flow of 0e51bc0, every stage from synthesis at 7 threads
     - GDS, views, sign-off with ``--record`` and ``--release`` (SIGNOFF PASS), own checks (``make ir-check`` fails, VDD 2.30% from the mesh)
     - +0.179
     - 0
     - +0.113
     - 0
     - 0 router markers, 0 DRC
     - 707,333 (sign-off)
     - ``r35_residue_test.rst``
   * - r36
     - 9153087 (a strap at every rail end in the power grid), RTL of 4752dec, stages before the power grid from r35's build, the rest at 7 threads
     - GDS, views, sign-off with ``--record`` (SIGNOFF PASS), own checks (all pass; ``make ir-check`` VDD 0.43% from the mesh)
     - +0.277
     - 0
     - +0.118
     - 0
     - 0 router markers, 0 DRC
     - 707,438 (sign-off)
     - ``r36_rail_ends.rst``
