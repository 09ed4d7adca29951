Integration notes
=================

``skylark_iqc`` is a flat hard macro of 2069.28 x 1477.98 um on IHP SG13G2 that contains the IQ-imbalance and LO-leakage calibration engine of one transmit chain.
The chip has two transmit chains and places one instance for each, and the two instances share nothing inside the macro.
Each instance is connected to its chain's streams, correction output, register port, clocks, resets and scan ports, and its keep-out holds that chain's DAC and PA trim fuse bank.
The function, ports and registers are given in the Skylark-IQC specification and the Skylark-IQC interface document.

Views
-----

``make views`` writes the views from the routed database into the ``views`` folder of the build.
The LEF abstract and the two Liberty models are also kept under ``views/`` in the repository.
The views of release 1.0 (commit 477872e) were written from the routed database of run r15, the layout that signed off, and a clean checkout of the release rebuilt them (runs r17 and r24). The views now committed are those of run r36, the layout meant for release 1.1 with the parted SRAMs, decaps and spares, the solve's residue test and a strap at every rail end, which signs off in both modes. Release 1.1 is made once a clean checkout has rebuilt it. Its signal pins stand at release 1.0's positions, given in the tables below.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``skylark_iqc.gds``
     - the routed macro with the kit's SRAM layouts merged in
   * - abstract
     - ``skylark_iqc.lef``
     - outline, signal pins, supply straps as pins, obstructions on Metal1 to Metal5, antenna areas
   * - netlist
     - ``skylark_iqc.v``
     - the routed netlist without fill cells
   * - netlist with supplies
     - ``skylark_iqc_pg.v``
     - the routed netlist with fill cells and supply connections
   * - constraints
     - ``skylark_iqc_func.sdc``, ``skylark_iqc_shift.sdc``
     - the block's constraints of each mode as written on the routed database, with each port budget referred to a named register
   * - timing models
     - ``skylark_iqc_slow.lib``, ``skylark_iqc_fast.lib``
     - interface models of mode ``func`` at the slow and fast corners
   * - parasitics
     - ``skylark_iqc_slow.spef``, ``skylark_iqc_fast.spef``
     - the final extraction at each corner

Placement
---------

An instance is placed in R0 or MY.
Both orientations keep the TopMetal1 straps vertical, so that the chip's horizontal TopMetal2 lines cross them.
Both also keep the register port, clocks, resets and test pins on the south edge and the keep-out on the north edge.
Because the south edge stays at the bottom, the chip's mesh lines keep the positions above it that the block's IR check assumed (see Power).
MY mirrors the macro from east to west. Its stream and correction pins then face east, and the keep-out becomes the north-west corner.

.. list-table::
   :header-rows: 1

   * - orientation
     - streams and correction output
     - register port, clocks, resets, test pins
     - keep-out
   * - R0
     - west edge
     - south edge
     - north-east corner
   * - MY
     - east edge
     - south edge
     - north-west corner

A rotation by 90 or 270 degrees would lay the straps parallel to the TopMetal2 lines, and is not allowed.
MX and R180 are legal layouts, but they move the keep-out to the south edge and the chip's mesh lines away from the positions that the IR check assumed.
Neither was checked.

For each instance the chip must keep these conditions:

- The keep-out lies over the chain's fuse bank, and the chip places nothing else there, fill included.
- A TopMetal2 mesh as described under Power is joined to the TopMetal1 straps of its rail wherever it crosses them, and it drops at most 1.5% of the supply per rail.
- The chip's fill covers the macro on all layers outside the keep-out.
- ``scan_en`` and ``test_mode`` are held low in functional operation.

Pins
----

Signal pins are on the west and south edges only.
The tables below are generated from the committed LEF abstract, that of run r36, by ``scripts/pin_table.py`` (``python3 scripts/pin_table.py views/skylark_iqc.lef``), which stops with an error on an abstract that it cannot read, and ``make pin-table`` fails on any line of them that differs from the built abstract.
The signal pins are those of release 1.0 (run r15). The supply straps are release 1.0's with nine more, one at each group of rail ends (see Power).
Parting the facing SRAMs raised the west stack's top by 3.78 um, and the flow's ECO stage moves the west pins back to release 1.0's positions (``flow/pin_hold.tcl``).
Positions are in the macro's coordinates in R0, with the origin at the south-west corner.
The function, width and clock of each port are in the Skylark-IQC interface document (Ports).

.. pin tables of skylark_iqc written by scripts/pin_table.py from views/skylark_iqc.lef

.. list-table:: West edge
   :header-rows: 1

   * - pins
     - direction
     - layer
     - y (um)
   * - ``corr_q[15:0]``
     - output
     - Metal3
     - 954.66 (bit 15) to 1036.56 (bit 0)
   * - ``corr_i[15:0]``
     - output
     - Metal3
     - 1069.74 (bit 15) to 1151.64 (bit 0)
   * - ``corr_index[4:0]``
     - output
     - Metal3
     - 1157.52 (bit 4) to 1179.36 (bit 0)
   * - ``corr_valid``
     - output
     - Metal3
     - 1184.40
   * - ``fb_q[11:0]``
     - input
     - Metal3
     - 1189.86 (bit 11) to 1249.92 (bit 0)
   * - ``fb_i[11:0]``
     - input
     - Metal3
     - 1255.38 (bit 11) to 1315.86 (bit 0)
   * - ``fb_valid``
     - input
     - Metal3
     - 1321.32
   * - ``ref_q[11:0]``
     - input
     - Metal3
     - 1326.78 (bit 11) to 1386.84 (bit 0)
   * - ``ref_i[11:0]``
     - input
     - Metal3
     - 1392.30 (bit 11) to 1452.36 (bit 0)
   * - ``ref_valid``
     - input
     - Metal3
     - 1457.82

.. list-table:: South edge
   :header-rows: 1

   * - pins
     - direction
     - layer
     - x (um)
   * - ``reg_req``
     - input
     - Metal2
     - 446.88
   * - ``reg_write``
     - input
     - Metal2
     - 455.04
   * - ``reg_addr[7:0]``
     - input
     - Metal2
     - 463.20 (bit 0) to 520.32 (bit 7)
   * - ``reg_wdata[31:0]``
     - input
     - Metal2
     - 528.48 (bit 0) to 781.44 (bit 31)
   * - ``reg_ack``
     - output
     - Metal2
     - 789.60
   * - ``reg_rdata[31:0]``
     - output
     - Metal2
     - 797.76 (bit 0) to 1050.72 (bit 31)
   * - ``reg_irq``
     - output
     - Metal2
     - 1058.88
   * - ``cfg_clk``
     - input
     - Metal2
     - 1067.04
   * - ``cfg_rst_n``
     - input
     - Metal2
     - 1075.20
   * - ``core_clk``
     - input
     - Metal2
     - 1083.36
   * - ``core_rst_n``
     - input
     - Metal2
     - 1091.52
   * - ``scan_en``
     - input
     - Metal2
     - 1099.68
   * - ``test_mode``
     - input
     - Metal2
     - 1107.84
   * - ``scan_in[8:0]``
     - input
     - Metal2
     - 1116.00 (bit 0) to 1181.28 (bit 8)
   * - ``scan_out[8:0]``
     - output
     - Metal2
     - 1189.44 (bit 0) to 1254.72 (bit 8)

Every signal pin is one rectangle at the edge of the 2069.28 x 1477.98 um outline, 0.20 um wide and 0.80 um deep, and its position is the centre of that rectangle.

.. list-table:: Supply straps
   :header-rows: 1

   * - rail
     - layer
     - straps
     - width (um)
     - pitch (um)
     - x (um)
     - y (um)
   * - VDD
     - TopMetal1
     - 1
     - 2.20
     -
     - 12.28
     - 0.00 to 1477.98
   * - VDD
     - TopMetal1
     - 20
     - 2.20
     - 75.60
     - 85.68 to 1522.08
     - 0.00 to 1477.98
   * - VDD
     - TopMetal1
     - 1
     - 2.20
     -
     - 431.72
     - 0.00 to 1477.98
   * - VDD
     - TopMetal1
     - 1
     - 2.20
     -
     - 1270.28
     - 0.00 to 1477.98
   * - VDD
     - TopMetal1
     - 1
     - 2.20
     -
     - 1548.74
     - 0.00 to 1477.98
   * - VDD
     - TopMetal1
     - 7
     - 2.20
     - 75.60
     - 1597.68 to 2051.28
     - 0.00 to 983.68
   * - VSS
     - TopMetal1
     - 1
     - 2.20
     -
     - 18.08
     - 0.00 to 1477.98
   * - VSS
     - TopMetal1
     - 20
     - 2.20
     - 75.60
     - 47.88 to 1484.28
     - 0.00 to 1477.98
   * - VSS
     - TopMetal1
     - 1
     - 2.20
     -
     - 437.52
     - 0.00 to 1477.98
   * - VSS
     - TopMetal1
     - 1
     - 2.20
     -
     - 1264.48
     - 0.00 to 1477.98
   * - VSS
     - TopMetal1
     - 1
     - 2.20
     -
     - 1542.94
     - 0.00 to 1477.98
   * - VSS
     - TopMetal1
     - 7
     - 2.20
     - 75.60
     - 1559.88 to 2013.48
     - 0.00 to 983.68
   * - VSS
     - TopMetal1
     - 1
     - 2.20
     -
     - 2057.00
     - 0.00 to 983.68

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - domain
   * - ``core_clk``
     - 122.88 MHz (SDC period 8.138 ns)
     - 25 MHz
     - streams, correction output, the engine and its registers, scan chains 0 to 7
   * - ``cfg_clk``
     - 50 MHz
     - 25 MHz
     - register port front end, scan chain 8

The two clocks are asynchronous.
The streams and the correction output are timed on ``core_clk``, and the front end must send and take them on that clock.

Insertion delay is the arrival at the clock pins of the registers and SRAMs, measured from a clock pin driven by a ``sg13g2_buf_2`` as in the constraints.
Slow figures are late arrivals and fast figures early arrivals, both with the 5% OCV of the constraints.
The figures below come from the clock report (``make clock-report``) on the routed layout of run r36, with each corner's extracted parasitics; release 1.0's (run r15) are given beside them.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - sinks
     - insertion delay (ns)
     - mean (ns)
     - skew (ns)
     - release 1.0: insertion, skew (ns)
   * - ``core_clk``, slow
     - 4,031
     - 1.884 to 2.248
     - 2.055
     - 0.364
     - 1.794 to 2.201, 0.406
   * - ``core_clk``, fast
     - 4,031
     - 0.714 to 0.883
     - 0.798
     - 0.169
     - 0.702 to 0.889, 0.187
   * - ``cfg_clk``, slow
     - 64
     - 0.832 to 0.878
     - 0.870
     - 0.046
     - 0.861 to 0.907, 0.045
   * - ``cfg_clk``, fast
     - 64
     - 0.308 to 0.337
     - 0.333
     - 0.029
     - 0.320 to 0.347, 0.027

The Liberty models carry the insertion delay as minimum and maximum clock-tree-path arcs on each clock pin.
They are measured from the pin without the driver and without derating, and are therefore lower than the figures above.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low.
Each is asserted asynchronously and released through a two-stage synchronizer on its clock.
A release takes effect at the second edge of that clock after the pin rises.
At power-up both must be asserted together, each for at least four cycles of its clock, as the Skylark-IQC interface document (Resets) requires.
They may be released in either order.
After power-up either reset may be asserted alone at any time, with the effects given in the Skylark-IQC specification (Clocks and resets).

The constraints bound the path from each reset pin to its synchronizer at 8.0 ns without clock latency and drop its hold check, because the synchronizer times the release.
With ``test_mode`` high the synchronizers are bypassed and the pins drive the resets directly, which scan shift needs.

Port timing
-----------

The budgets count from the mean clock arrival at the macro's port registers.
Each port is constrained with a ``sg13g2_buf_2`` driver and a 20 fF load, and the minimum input and output delays are 0.
The table gives the maximum delays of mode ``func`` and the arcs that the Liberty models carry for each group.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the macro
     - Liberty arcs
   * - ``ref_valid``, ``ref_i``, ``ref_q``, ``fb_valid``, ``fb_i``, ``fb_q``
     - ``core_clk``
     - input delay 3.66 ns
     - setup and hold
   * - ``corr_valid``, ``corr_index``, ``corr_i``, ``corr_q``
     - ``core_clk``
     - output delay 3.26 ns
     - clock to output
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata[9:0]``
     - ``cfg_clk``
     - input delay 10 ns
     - setup and hold
   * - ``reg_wdata[31:10]``
     - ``cfg_clk``
     - input delay 10 ns
     - none, since these bits reach no cell
   * - ``reg_ack``, ``reg_rdata``, ``reg_irq``
     - ``cfg_clk``
     - output delay 10 ns
     - clock to output
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 40% of the period in and out
     - setup and hold, clock to output
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - 40% of the period in and out
     - setup and hold, clock to output
   * - ``core_rst_n``, ``cfg_rst_n``
     - its clock
     - 8.0 ns to the synchronizer
     - setup only
   * - ``scan_en``, ``test_mode``
     -
     - held low
     - none

Sign-off met every budget at the slow, typical and fast corners in both modes (run r36, slack check with every timing item passing; release 1.0: run r15).

The Liberty models were written by ``write_timing_model`` from the routed database of run r36 and its extraction at each corner, in mode ``func`` only, one corner per session.
Their setup and hold values include the 5% OCV of the constraints, while the delay arcs are nominal.
The chip's derates apply to the delay arcs alone.
The comment attribute of each model gives the mean register arrival that the budgets count from at that corner.
VDD and VSS are power pins at the corner's voltage.
Mode ``shift`` is not modelled.
Its timing was signed off on the block with the shift constraints, which give every port 40% of the 40 ns period (run r36, worst setup slack +6.998 ns at the slow corner and worst hold slack +0.118 ns at the fast corner).
A chip that times shift itself reads the netlist, the SPEF and ``skylark_iqc_shift.sdc``.

Power
-----

The block's grid consists of Metal1 rails joined to vertical TopMetal1 straps, with Metal5 straps over the SRAMs' supply pins.
The TopMetal1 straps are the VDD and VSS pins, listed in the supply table under Pins.
They are 2.2 um wide at a pitch of 75.6 um per rail, and each VSS strap lies 37.8 um west of a VDD strap.
Nine more straps stand just inside the rail ends that this pitch leaves more than 10 um beyond a via stack of their rail: at the core's west edge (x = 12.28 and 18.08 um), beside the west stack's halo (431.72 and 437.52 um), beside the east stack's halo (1264.48 and 1270.28 um), at the keep-out's west edge (1542.94 and 1548.74 um) and at the core's east edge below the keep-out (2057.00 um). Their via stacks join only the rails that end there.
Every Metal1 rail end thus lies within 10 um of a via stack of its rail, which the power-grid stage and ``make ir-check`` both hold.
The straps east of x = 1551.96 um end at y = 983.68 um, below the keep-out.
TopMetal2 belongs to the chip.

The chip feeds the macro from a TopMetal2 mesh of horizontal lines, with each rail's lines 150 um apart and the VSS lines 75 um from the VDD lines.
Each line must be joined to every TopMetal1 strap of its rail that it crosses.
The block's IR check placed the VDD lines at y = 75, 225, 375 um and so on and the VSS lines at y = 150, 300, 450 um and so on, in the macro's coordinates, which gives 289 VDD and 264 VSS feed points.
A coarser mesh moves more of the drop into the block.

The specification's static IR-drop limit of 3% per rail is shared between the levels.
The block holds 1.5% from the feed points to its cells, and the chip's mesh may drop the other 1.5% (18 mV of 1.2 V) from the supply to the feed points.
The workload draws 23.18 mW at 122.88 MHz at the typical corner (run r36), about 19.3 mA per instance.

.. list-table::
   :header-rows: 1

   * - static IR drop at the workload's activity, typical corner
     - VDD
     - VSS
     - run
   * - fed over all TopMetal1 pins with ideal supplies (sign-off)
     - 0.083% (0.99 mV)
     - 0.074% (0.89 mV)
     - r36
   * - fed only at the crossings of the 150 um mesh (the block's IR check, limit 1.5%)
     - 0.43% (5.18 mV)
     - 0.15% (1.86 mV)
     - r36

Both drops and the power are estimates at the typical corner alone.
The worst VDD node from the mesh is the clock buffer ``clkbuf_core_clk_delay_998`` at (710.47, 884.24) um, and the worst VSS node lies at (524.15, 268.76) um (run r36).

Keep-out
--------

The keep-out is the north-east quarter of the die's width by a third of its height, 517.32 x 492.66 um.

.. list-table::
   :header-rows: 1

   * - edge
     - coordinate in R0 (um)
   * - west
     - x = 1551.96
   * - south
     - y = 985.32
   * - east
     - x = 2069.28, the die edge
   * - north
     - y = 1477.98, the die edge

In MY the keep-out spans x = 0 to 517.32 um of the placed instance.
It is reserved for the chain's DAC and PA trim fuse bank.
The macro has no rows, cells, routing, grid or obstruction there on any layer.
The floorplan check of run r36 found no row, cell or grid shape in it, and the keep-out check of the views (``make check-views-keepout``) finds no pin or obstruction in it in the abstract of run r36.
The nearest shapes below it are the TopMetal1 straps, which end at y = 983.68 um, and the Metal1 obstruction, which ends at y = 983.02 um; beside its west edge the VDD strap at x = 1548.74 um stands 2.12 um short of it.
The chip's fill must stay out of the keep-out.

Metal density and fill
----------------------

The macro is not filled.
The kit's density rules are global rules of the chip and rules over 800 x 800 um windows of it, and the macro alone cannot meet them, since TopMetal2 belongs to the chip.
The chip's fill therefore covers the macro on every layer outside the keep-out, as the Skylark-IQC specification (Metal density and fill) states.
Run r12 measured the routed layout of run r11 with the macro's outline taken as the chip.
The layout of run r15 differs from it in the clock tree and the cells and wires around the SRAM pins, and its density was not measured.

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - kit's range
   * - Activ
     - 30.63%
     - 35% to 55%
   * - GatPoly
     - 21.87%
     - at least 15%
   * - Metal1
     - 25.23%
     - 35% to 60%
   * - Metal2
     - 16.06%
     - 35% to 60%
   * - Metal3
     - 21.54%
     - 35% to 60%
   * - Metal4
     - 18.62%
     - 35% to 60%
   * - Metal5
     - 8.43%
     - 35% to 60%
   * - TopMetal1
     - 5.24%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 25% to 70%

All layers but GatPoly are below their minimum, and no layer is above its maximum.
On Metal2 to Metal5 the abstract obstructs only where the macro has metal, and it has no obstruction on TopMetal1 beside the straps, so a fill tool that reads it sees the free space.
On Metal1 it obstructs the whole core outside the keep-out.
The density after the chip's fill and the windows that overlap the macro are left to the chip's checks.

Antenna data
------------

Each input pin that reaches a cell carries ``ANTENNAMODEL OXIDE1`` and an ``ANTENNAGATEAREA`` on its pin layer, the gate area that its net reaches inside the macro.
This is 0.1092 to 0.2132 um2 on data, control, reset and test pins and 1.4508 um2 on each clock pin, the input of the clock tree's root buffer.
Each output pin carries an ``ANTENNADIFFAREA`` of 0.7086 um2, the diffusion of its driver.
``reg_wdata[31:10]`` reach no cell and carry no antenna area.
The abstract has no partial metal or cut areas, so the chip's antenna check counts only the metal that the chip adds to each net.
The wires inside the macro were checked with the block, and the flow's antenna check found 0 violations (run r36).
A stricter copy of the kit's antenna deck, which gives no credit for a diode that only a higher metal joins, read two gates just over the ratio of 200: the input of ``fanout8659`` at 200.4 and a gate inside ``u_stat0``'s SRAM at 201.9 (run r24, the same layout).

Scan
----

All flip-flops except the first stages of the synchronizers are scan flip-flops on nine chains, 4,082 flops in all.
Chain n runs from ``scan_in[n]`` to ``scan_out[n]`` without inversion, and no chain mixes clocks.
The lengths below come from the scan check (``make scan-check``), which traced the chains in the routed database of run r36 and shifted a pattern through each of them in simulation of its netlist.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0, 2, 5
     - ``core_clk``
     - 502
   * - 1, 3, 4, 6, 7
     - ``core_clk``
     - 503
   * - 8
     - ``cfg_clk``
     - 61

In mode ``shift`` both ``scan_en`` and ``test_mode`` are high and both clocks run at 25 MHz.
``scan_en`` enables the clock gates and selects the scan input of each flop, and ``test_mode`` hands the resets to their pins.
Loading the longest chain takes 503 cycles, 20.12 us at 25 MHz.
Capture, with ``scan_en`` low and ``test_mode`` high, has no constraints of its own, and its data paths are those of mode ``func``.
The RTL ties ``scan_out`` low because the chains are stitched into the netlist after synthesis.
A simulation of the chip on the RTL therefore sees no chain.
Sign-off's equivalence check compares the netlist with the RTL with ``scan_en`` low and leaves ``scan_out`` out (run r36).

SRAM spacing and the kit's full deck
-----------------------------------

Where two SRAMs face each other with their top edges (``u_fb_bank1`` under ``u_ref_bank0``, ``u_stat1`` under ``u_stat2``), they stand 3.78 um apart, one row, under a hard placement blockage with no row, cell or fill in it.
The kit's SRAM layout ends NWell at that edge and Metal2 0.025 um inside it, and the gap is NW.b1 (1.80 um) rounded up to a whole row.
Release 1.0 abutted these edges, and the kit's full deck found 1,936 M2.b markers there (run r23), so its GDS must not go to tape-out.

Sign-off's DRC reads the SRAMs as black boxes.
``make kit-drc`` runs the kit's KLayout deck (main rules, density off) on the final GDS with the SRAMs' layout merged, and fails on any marker outside the SRAMs and on any SRAM whose markers differ by rule and count from those of its layout placed alone; ``make kit-drc-full`` adds the extra rules.
The only markers inside the SRAMs are off-grid Metal1 pin shapes of the kit's own layout, 512 in each 512x32 and 1,024 in each 512x64 macro, the same count as each layout gives alone.

Decap cells
-----------

The fill outside the SRAM channels is the kit's decap cells wherever one fits, with plain fill cells in the rest, placed before detailed routing.
The kit gives no capacitance for them. A simulation of the kit's netlists with its device models (``make decap-cap``, typical corner, 1.2 V, 27 C, no layout parasitics) gives 17.92 fF for ``sg13g2_decap_4`` and 35.46 fF for ``sg13g2_decap_8``.
The layout of run r36 holds 64,747 ``sg13g2_decap_8`` and 9,380 ``sg13g2_decap_4``, 890,415 um2 in all, which give 2,464 pF between VDD and VSS by those figures and leak 54.9 uW at the typical corner (``scripts/physical_cells.py``).

Changes after tape-out
----------------------

The macro carries 47 groups of spare cells, on a grid of 160 x 190 um over the logic region, for a functional fix in the metal layers alone.
Each group's inputs, the flip-flop's clock and reset included, are tied low by four ``sg13g2_tielo`` cells of the group, and its outputs are open.
The combinational spares and the tie cells are marked dont_touch in the database, and the flip-flop, which the scan chains leave out while its output is open and its clock tied, is not.
``doc/spare_cells.csv`` gives the name, cell and placement of every spare and tie cell, and ``make spare-table`` holds it equal to the layout.
Each group holds ``sg13g2_inv_1``, ``sg13g2_nand2_1`` and ``sg13g2_nor2_1`` twice and the other cells below once; area and leakage (typical corner) are for all 47 groups, from ``scripts/physical_cells.py`` on the layout of run r36.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - area (um2)
     - leakage (nW)
   * - ``sg13g2_inv_1``
     - 94
     - 511.7
     - 5.92
   * - ``sg13g2_inv_2``
     - 47
     - 341.1
     - 5.92
   * - ``sg13g2_nand2_1``
     - 94
     - 682.2
     - 7.64
   * - ``sg13g2_nor2_1``
     - 94
     - 682.2
     - 7.79
   * - ``sg13g2_nand3_1``
     - 47
     - 426.4
     - 4.10
   * - ``sg13g2_a21oi_1``
     - 47
     - 426.4
     - 5.38
   * - ``sg13g2_o21ai_1``
     - 47
     - 426.4
     - 5.95
   * - ``sg13g2_mux2_1``
     - 47
     - 852.8
     - 11.58
   * - ``sg13g2_xor2_1``
     - 47
     - 682.2
     - 8.69
   * - ``sg13g2_sdfrbpq_1`` (the design's scan flop)
     - 47
     - 2,984.7
     - 33.88
   * - spares in all
     - 611
     - 8,016.0
     - 96.85
   * - ``sg13g2_tielo``, four to a group
     - 188
     - 1,364.4
     - 10.88

Models behind the figures
-------------------------

.. list-table::
   :header-rows: 1

   * - figures
     - run
     - cell and SRAM models
     - parasitics and activity
   * - setup and hold at the slow and fast corners, clock insertion delay, the Liberty views
     - r36
     - the kit's cells at 1.08 V 125 C and 1.32 V -40 C, the kit's SRAM Liberty at 1.08 V 125 C and 1.32 V -55 C
     - extraction with the kit's nominal rules, the capacitance scaled by 1.12 at the slow and 0.88 at the fast corner
   * - setup and hold at the typical corner
     - r36
     - the kit's cells and SRAMs at 1.20 V 25 C
     - nominal extraction
   * - power and static IR drop
     - r36
     - the kit's cells and SRAMs at 1.20 V 25 C, typical alone
     - the workload's activity from a simulation without cell delays, so glitch power is left out
   * - DRC and LVS
     - r36
     - the SRAMs as black boxes, not checked inside
     - the kit's main and extra rules with the SRAMs' layout: ``make kit-drc`` and ``make kit-drc-full`` (run r36), see SRAM spacing and the kit's full deck
   * - metal density
     - r12
     - the GDS with the kit's SRAM layouts
     -

The SRAM models are the kit's at all three corners, and no timing figure rests on an abstract or typical-only SRAM model.
The SPEF views carry the scaled capacitance in their ``*C_UNIT`` line (1.12 pF at the slow and 0.88 pF at the fast corner).
