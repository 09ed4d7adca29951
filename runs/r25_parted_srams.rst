r25 and r26: SRAM pairs parted, decaps in the fill, spare cells
================================================================

Release 1.0 abutted two pairs of SRAMs top edge to top edge, and the kit's full deck found 1,936 M2.b markers there (run r23) that sign-off, which reads the SRAMs as black boxes, did not see.
Run r25 makes the whole layout again with the facing macros parted by one row, decap cells in the fill and spare cells over the logic region.
Run r26 repeats r25's ECO stage with wider repair margins.
Both ran in clean clones of the named commits, at 7 threads, under ``/var/cache``; synthesis and the die come from r24's build folder, whose input hashes the flow accepted unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the flow
     - stages run
     - wall time
   * - r25
     - fe36f25 (6a06d38 and 86560fd for the stages before the spares; every stage's inputs equal fe36f25's)
     - macro placement to GDS
     - about 185 minutes from the repair stage, with other runs on the machine
   * - r26
     - 28b40fb (r25's stages up to detailed routing reused by their hashes)
     - ECO, final, GDS
     - 42 minutes

Gap between facing macros
-------------------------

``scripts/sram_edges.py`` reads how far each drawn layer of the kit's SRAM layout lies inside each edge of its LEF outline (um, same for both masters except where noted):

.. list-table::
   :header-rows: 1

   * - layer
     - left, right
     - bottom (pin edge)
     - top
     - spacing rule
   * - NWell
     - 0.000
     - -0.225 (outside)
     - 0.000
     - NW.b1 1.80 (different nets), NW.b 0.62
   * - Metal2
     - 0.105
     - 0.000
     - 0.025
     - M2.b 0.21
   * - Metal4
     - 4.260
     - 0.000
     - 0.000
     - M4.b 0.21
   * - Metal3
     - 0.000
     - 0.170
     - 0.760
     - M3.b 0.21
   * - Metal1
     - 0.060
     - 0.000
     - 0.285
     - M1.b 0.18
   * - Activ, pSD
     - 0.310, 0.960
     - 0.150, 0.480
     - 0.240, 0.210
     - Act.b 0.21, pSD.b 0.31
   * - Cont, Via1, Via2, Via3
     - 0.320, 0.110, 0.110, 4.340
     - 0.220, 0.205, 0.220, 0.205
     - 0.310, 0.295, 0.805, 0.805
     - Cnt.b 0.18, Vn.b 0.22

At the top edges both macros carry NWell to the edge, so the widest rule there is NW.b1, 1.80 um of PWell between NWells that may be on different nets.
Rounded up to whole rows it is one row, 3.78 um, which leaves the upper pair's pin edge at the same offset from the cell rails as before (the channels stay 78.56 and 79.38 um).
``flow/macro_place.tcl`` covers each gap with a hard blockage, stops if a row reaches into it or if two macros of a stack stand closer than 1.80 um, and prints what borders every other edge:

::

   u_ref_bank0/u_macro          MX  (   10.08,   476.36) to (  426.72,   667.70)
   u_ref_bank1/u_macro          R0  (   10.08,   747.08) to (  426.72,   938.42)
   u_stat2/u_macro              MX  ( 1274.72,   476.36) to ( 2059.20,   667.70)
   u_stat3/u_macro              R0  ( 1274.72,   747.08) to ( 2059.20,   938.42)
   u_fb_bank1/u_macro bottom: row 5.30, top: macro 3.78, left: core edge 0.00, right: row 2.40
   u_ref_bank1/u_macro bottom: row 2.42, top: row 2.80, left: core edge 0.00, right: row 2.40
   u_stat1/u_macro bottom: row 5.30, top: macro 3.78, left: row 2.24, right: core edge 0.00
   u_stat3/u_macro bottom: row 2.42, top: row 2.80, left: row 2.24, right: core edge 0.00

The lower two macros of each stack keep release 1.0's origins, and the upper two move up by 3.78 um.
The other edges face the die edge (10 um beyond the core edge), a channel row at least 2.42 um away, or the logic behind the 4 um hard halo, and the top of each stack faces logic rows 2.80 um above it, well clear of every rule in the table.
The floorplan check now wants exactly one row between the facing macros, and it fails on release 1.0's placement (two failures, ``0.00 um from the macro below``).

Fill, decaps and spares
-----------------------

The fill lists ``sg13g2_decap_8`` and ``sg13g2_decap_4`` ahead of ``sg13g2_fill_2`` and ``sg13g2_fill_1``, so that every gap of four sites or more takes a decap.
Decaps in the four channels are then replaced by plain fill of the same width (9,221 in r25's last round).
The spares are 47 groups, each of 13 cells and four tie cells, on a grid of 160 x 190 um over the logic region, placed after global placement.
In r25's first start the flop's clock input, whose signal type is CLOCK, was left untied; the run was stopped after the tree, the tie was fixed (fe36f25) and the run restarted at the repair stage.

Counts on r26's final DEF (``scripts/physical_cells.py``, typical Liberty; the table of every spare is ``doc/spare_cells.csv``):

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area um2
     - leakage nW
   * - spares
     - 611 (94 inv_1, 47 inv_2, 94 nand2_1, 94 nor2_1, 47 nand3_1, 47 a21oi_1, 47 o21ai_1, 47 mux2_1, 47 xor2_1, 47 sdfrbpq_1)
     - 8,016
     - 96.9
   * - their tie cells
     - 188 tielo
     - 1,364
     - 10.9
   * - decaps
     - 74,455 (64,997 decap_8, 9,458 decap_4)
     - 894,156
     - 55,167
   * - plain fill
     - 52,267
     - 183,040
     - 0

With 35.46 fF for ``sg13g2_decap_8`` and 17.92 fF for ``sg13g2_decap_4`` (``make decap-cap``, the kit's netlists and device models, typical, 1.2 V, 27 C) the decaps hold 2,474 pF, against 257 pF in run r23, where plain fill took the long gaps.
The spares are 611 against 38,064 logic cells of the synthesized netlist (1.6%).

Timing through the flow
-----------------------

.. list-table::
   :header-rows: 1

   * - slow setup WNS, ns (the flow's own reports)
     - r24 (release 1.0)
     - r25
     - r26
   * - after the tree and its repair
     - +0.034
     - -0.291
     - (r25's)
   * - end of global route
     - -0.535
     - -0.282
     - (r25's)
   * - after the ECO, estimated
     - +0.235
     - +0.175
     - +0.253
   * - final extraction, slow setup / fast hold
     - +0.235 / +0.050
     - +0.177 / +0.021
     - +0.221 / +0.025

Global route ended without overflow, detailed routing at 0 markers after antenna repair (r25: 108 diodes at global route, 63 and 2 after detailed routing), and the ECO's reroute at 0.
In r25 the ECO repaired setup only down to its 0.1 ns margin and left ``u_taps`` ``corr_q[13]`` at +0.177 ns, and the hold margin of 0.05 ns left ``u_ref_bank1`` ``A_DIN[5]`` at +0.051 ns, which read +0.021 ns after the changed nets were routed.
r26 sets the margins to 0.25 and 0.08 ns (28b40fb): 3 buffers, 1 resized cell and 70 hold buffers, and setup moved to +0.221 ns on ``u_cmac`` ``result[2]``.
The hold on the same SRAM's ``A_DIN[4]`` still read +0.025 ns, so the SRAM input's hold moves by 0.03 to 0.05 ns between the ECO's estimate and the routed extraction, more than the margin covers.
