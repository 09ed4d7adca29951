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

Sign-off of r26
---------------

``signoff run signoff/skylark_iqc.toml --record`` on r26's layout and committed views (7a13710), 7 jobs, 55 minutes: SIGNOFF FAIL, 28 passed, failed slack; lock, frozen, levels, faults and record not applicable (the clone had no lock beside it, and this run wrote the record).

::

   FAIL  slack        40 of 42 items passed, 195 s
           fail hold/func/fast_1p32V_m40C: -0.019935 ns (at least 0), ref_q[10] to u_capture/ref_sample[10]$_DFF_P_/D; 4 of 8606 endpoints miss, by 0.02652 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.019935 ns (at least 0), ref_q[10] to u_capture/ref_sample[10]$_DFF_P_/D; 4 of 8606 endpoints miss, by 0.02652 ns in all
   PASS  drc          3 of 3 items passed, 3268 s

Sign-off times a stream input from the clock at its reference register, ``u_regport`` ``access_write_data[5]``, which arrives at 0.817 ns at the fast corner, and the capture flop ``u_capture/ref_sample[10]`` is clocked at 0.981 ns, so the 0.09 ns of input buffer and wire are 0.02 ns short of the flop's hold time plus uncertainty.
The flow's final report read +0.025 ns as its worst fast hold, and why its repair left these four port paths was not analysed.
The miss stands in ``signoff/pending``; the fix needs hold repair of the stream inputs against sign-off's reference and another layout run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r15)
     - r26
   * - setup WNS slow, func / shift
     - +0.235 / +6.942 ns
     - +0.221 / +6.856 ns
   * - setup WNS typical, fast (func)
     - +3.209, +3.602 ns
     - +3.220, +3.641 ns
   * - hold WNS slow, typical, fast (both modes)
     - +0.141, +0.100, +0.052 ns
     - +0.145, +0.034, -0.020 ns
   * - power, clock, leakage (workload, typical)
     - 23.39, 5.98 mW
     - 23.15, 5.66, 0.067 mW
   * - IR drop over the pins (sign-off)
     - 0.110% VSS, 0.104% VDD
     - 0.178%
   * - placed cells, cell area
     - 49,711, 689,548 um2
     - 50,860, 703,842 um2
   * - wire length, vias
     - not read
     - 2,934,650 um, 322,574
   * - clock skew and port skew (sign-off)
     - not read
     - 0.562 ns, 0.295 ns

Own checks on r26, each with its failing case, run one by one after sign-off: all pass except ``views-check``.

- ``make kit-drc``: no marker outside the SRAMs, and the 6,144 off-grid pin markers in the eight SRAMs equal their layouts alone (46 minutes at 4 processes). ``kit-drc-fails`` finds 648 M2.b outside two abutted SRAMs. ``make kit-drc-full`` was started but had not finished when the session's work was committed.
- Clock report: core_clk slow insertion 1.786 to 2.377 ns, skew 0.590 ns; fast 0.698 to 0.955 ns, skew 0.257 ns; cfg_clk skew 0.050 and 0.030 ns; largest fanout 8. Release 1.0 read 0.406 and 0.187 ns; the skew rose with the new placement and its cause was not analysed.
- Register file: 8,047 cells, 102,691 um2, 670 flops, worst operand slack +0.343 ns.
- IR from the chip's mesh: VDD 1.12% (13.40 mV), VSS 0.69% (8.27 mV) against 1.5%, from 0.44% and 0.46%. The worst VDD node is a Metal1 rail at (1264.6, 498.5) um, at ``clkbuf_core_clk_4_978`` beside the core-side edge of ``u_stat2``, just above the gap; why that rail rose was not analysed.
- Scan: 9 chains, 4,081 flops, 47 spare flops left out; the spare fault fails as a flop on no chain.
- Floorplan, reset check, views ports and keep-out, long bench (256 folds), spare table (equal to ``doc/spare_cells.csv``), decap capacitance: pass.
- ``views-check`` fails in its failing case alone: ``check-views-timing-fails`` gives the integrator-side timing a model without OCV written from run r11's layout and expects a miss on ``ref_i[6]``. Against r26's sign-off the check still fails on that model, but on many stream ports, so the case no longer shows that a missing OCV alone is caught. It needs a new bad input from r26's layout; the integrator-side timing itself passes at both corners (284 port slacks within 0.075 ns of sign-off).

Not done in this session: ``signoff run --release``, ``make kit-drc-full`` to its end, and ``make signoff`` from a clean checkout of the main line.
