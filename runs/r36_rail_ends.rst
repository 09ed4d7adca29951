r36: a strap at every rail end, and a layout of the residue-test RTL on it
========================================================================

Run r35 laid out the RTL of commit 4752dec with the flow of 0e51bc0 and missed two figures that run r33 had met: ``make ir-check`` read 2.30% (27.60 mV) on VDD from the chip's TopMetal2 mesh against the block's share of 1.5%, and setup at the slow corner in mode ``func`` was +0.179 ns against release 1.1's +0.185 ns.

Cause of the IR miss
--------------------

The power grid joined the Metal1 cell rails to TopMetal1 straps, 75.6 um apart per rail, wherever a rail crossed one.
A rail that ends at the core's edge, a macro's halo or the keep-out therefore ran on beyond its last via stack by whatever the pitch left: up to 75.6 um.
On r35's grid a script that lists, for every Metal1 rail segment of each supply, the distance from each end to the nearest via stack on it found 747 rail ends more than 10 um beyond one:

.. list-table::
   :header-rows: 1

   * - rail ends
     - x (um)
     - VDD beyond its last stack
     - VSS beyond its last stack
   * - core's west edge (rows above the west stack and in its channels)
     - 10.08
     - 75.6 um
     - 37.8 um
   * - east side of the west stack's halo
     - 429.12
     - 34.6 um
     - 72.4 um
   * - west side of the east stack's halo
     - 1272.48
     - 52.8 um
     - 15.0 um
   * - west edge of the keep-out
     - 1551.74
     - 29.7 um
     - 67.5 um
   * - core's east edge (the east channels and the rows below the keep-out)
     - 2059.20
     - 7.9 um
     - 45.7 um

r35's worst VDD node, under ``clkbuf_core_clk_2_982`` at (1264.56, 611.85) um, lies on one of the 52.8 um ends beside ``u_stat2``.
Along that rail the drop from the mesh read 0.1 mV at x = 1224.7 um, 1.7 mV at 1232.9 um and 18.7 to 27.6 mV from 1236.5 um to the end, so the drop at such an end depends on the cells that the placer puts there, as r29 (3.77%) and r33 (1.12%) showed on the same kind of rail.
The IR check judged only the drop of the layout at hand, and no check read the grid's rail ends.

Fix
---

``flow/pdn.tcl`` (commit 9153087) builds the regular grid, lists the rail ends more than 10 um beyond a via stack of their rail (``flow/rail_feeds.tcl``), rips the grid up and builds it again with one more TopMetal1 strap of that rail just inside each group of ends, and stops if pdngen left out a strap or any end is still unfed:

::

   regular grid: 747 rail ends more than 10.0 um beyond a via stack of their rail
   extra VDD strap at x = 1270.28 um for rail ends on the right at x = 1272.48 um
   extra VSS strap at x = 1264.48 um for rail ends on the right at x = 1272.48 um
   extra VDD strap at x = 1548.74 um for rail ends on the right at x = 1551.74 um
   extra VSS strap at x = 1542.94 um for rail ends on the right at x = 1551.74 um
   extra VSS strap at x = 2057.00 um for rail ends on the right at x = 2059.20 um
   extra VDD strap at x = 12.28 um for rail ends on the left at x = 10.08 um
   extra VSS strap at x = 18.08 um for rail ends on the left at x = 10.08 um
   extra VDD strap at x = 431.72 um for rail ends on the left at x = 429.12 um
   extra VSS strap at x = 437.52 um for rail ends on the left at x = 429.12 um
   409 via stacks of the extra straps removed where their rail runs on

(r36's power-grid log.)
A strap's centre stands 2.2 um inside the end and moves further in while it would come within 3.5 um of another strap or 2.0 um of the keep-out's TopMetal1 obstruction.
Those two distances were found on r35's floorplan: pdngen dropped a strap 2.0 to 3.24 um from a strap of the other rail without a message and kept one at 3.42 um, and a strap 1.32 um from the keep-out got no via stacks; the stage's check of every strap it asked for catches either.
The extra straps cross the channels between the macros, where the rails run on past them; their via stacks there would only take routing tracks at the channels' mouths, so the stage removes every stack of an extra strap that lies more than 10 um from both ends of its rail segment.

``make ir-check`` (commit fd24b6c) fails on every rail end more than 10 um beyond a via stack of its rail, whatever the drop.
Its failing case ``make ir-check-rail-fails``, in CI and in ``make signoff``, reads ``tests/cases/ir/rail_end.def`` (two rows whose rails run 72.44 and 76.64 um past their only stack, written by ``tests/cases/ir/rail_end.tcl``) and requires the rail-end FAIL line for the VDD rail.

Before the run, the new grid was built on r35's scan database and its supply nets were put into r35's final DEF in place of the old ones (an experiment, not committed, whose via stacks cross r35's signal wires); the IR check on it with r35's extraction and activity read VDD 0.44% and VSS 0.12%, against 2.30% and 0.64% on r35 itself.

Layout run r36
--------------

r36 ran ``make views`` at 7 threads in a work tree of 9153087, whose RTL is 4752dec and whose flow differs from r35's in the power-grid stage alone.
Synthesis and the stages up to scan replacement were taken from r35's build, whose input hashes they matched; every stage from the power grid on ran.
GDS and views took 141 minutes (22:33 to 00:54); global route took 69 of them.
The placement is r35's: the component section of the detailed-placement DEF is byte for byte the same, since the placer does not see the straps.
Routing differs where the new via stacks stand.

.. list-table::
   :header-rows: 1

   * - slow setup WNS, ns (the flow's own reports)
     - r35
     - r36
   * - after the tree and its repair
     - +0.045
     - +0.045
   * - end of global route (slow setup / fast hold)
     - -0.379 / -0.050
     - -0.373 / -0.093
   * - ECO, before the repair
     - -0.276
     - -0.239
   * - ECO, after the repair, changed nets estimated
     - +0.200
     - +0.289
   * - final extraction: slow setup / fast hold
     - +0.179 / +0.113
     - +0.277 / +0.118

::

   far driver: 1 SRAM input drivers moved
   pin hold: 86 of 88 west pins moved
   291 cells changed, 665 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

(r36's ECO log.) Both ECO scripts that release 1.1 added, ``flow/pin_hold.tcl`` and ``flow/sram_far_drivers.tcl``, still act on this layout and stay in the flow.

A second round of the ECO on its own result was tried beside r36 on a copy of r36's detailed route, in a work tree that did not land: it stopped with RSZ-0074 (no tree from the global routes for ``u_cluster/u_cmac/fanout4723``) after its hold repair, and r36's single round met the setup target without it.

.. list-table::
   :header-rows: 1

   * - sign-off (``signoff run --record``, on r36's build)
     - r35
     - r36
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - setup WNS slow, func / shift
     - +0.179 / +7.000 ns
     - +0.277 / +6.998 ns (``u_cadd`` ``result_destination[1]`` to the clock gate of register-file entry 10)
   * - hold WNS slow, typical, fast (func)
     - +0.122, +0.122, +0.113 ns
     - +0.216, +0.161, +0.118 ns
   * - removal WNS, shift, typical / fast
     - not read / +0.032 ns
     - +0.062 / +0.014 ns (``core_rst_n`` into ``u_core_reset`` ``second_stage``)
   * - power, clock, leakage (workload, typical)
     - 23.17, 5.64, 0.067 mW
     - 23.18, 5.64, 0.067 mW
   * - IR drop over the pins, VDD / VSS
     - 0.278% / 0.116%
     - 0.083% / 0.074%
   * - synthesized cells, cell area
     - 41,423, 707,333 um2
     - 41,423, 707,438 um2
   * - wire length, vias
     - 2,947,265 um, 323,093
     - 2,954,610 um, 323,102
   * - clock skew, port skew
     - 0.364, 0.150 ns
     - 0.347, 0.184 ns

The shift-mode removal at the fast corner fell from +0.032 to +0.014 ns; slack at least 0 holds, and release 1.1's table sets no target for removal.

Own checks on r36, each with its failing case, all pass:

.. list-table::
   :header-rows: 1

   * - check
     - r36
   * - ``make ir-check`` (fed from the chip's mesh, 289 VDD and 264 VSS feed points)
     - VDD 0.43% (5.18 mV, at ``clkbuf_core_clk_delay_998``, (710.47, 884.24) um), VSS 0.15% (1.86 mV); no rail end more than 10 um beyond a via stack
   * - ``make kit-drc`` (main rules with the SRAMs' layout, 4 processes)
     - no marker outside the SRAMs, the 6,144 markers of the 8 SRAMs equal to their masters alone
   * - ``make clock-report``
     - core_clk skew 0.364 ns slow (insertion 1.884 to 2.248 ns), 0.169 ns fast; cfg_clk 0.046 / 0.029 ns
   * - ``make regfile-report``
     - 8,041 cells, 102,568 um2, 670 flops, worst operand path +0.336 ns
   * - ``make scan-check``
     - 9 chains, 4,082 flops, shift through every chain passes
   * - ``make sram-nets``
     - longest 448.6 um (``u_stat3``)
   * - ``make long-bench``
     - 256 folds and the solve in 4,661,396 cycles, equal to the model
   * - ``make pin-table``, ``make views-check``, ``make check-floorplan``, ``make xcheck``, ``make decap-cap``
     - pass; the integration notes' supply table was written again from r36's abstract by ``scripts/pin_table.py``, which now lists a strap off the regular pitch in a row of its own
   * - ``make spare-table``
     - failed on r35's table: two tie cells of group 6 and the ``sg13g2_o21ai_1`` of group 7 stand a few sites or one row away, moved after placement, which is r35's; ``doc/spare_cells.csv`` was written again from r36's DEF by ``scripts/physical_cells.py`` and then passed

The decaps are 64,747 ``sg13g2_decap_8`` and 9,380 ``sg13g2_decap_4`` (890,415 um2, 2,464 pF by ``make decap-cap``'s figures, 54.9 uW), with 52,228 plain fill cells; spares and ties are as before in count, cell and area.

.. image:: r36_routed.png

``signoff run --release`` on r36's build with the tree at ccdada4, whose later commits than 9153087 change the IR check, the pin-table script, documents, the views and the sign-off record only: SIGNOFF PASS, 31 passed, the record check comparing every figure with ``runs/signoff.csv``.

A clean clone of ccdada4 built with ``make place`` at 7 threads from an empty build folder in 5 minutes 12 seconds, synthesis included, and gave r36's input hashes at synthesis, power grid and detailed placement and the same detailed-placement DEF, byte for byte.

``make kit-drc-full`` (the kit's main and extra rules with the SRAMs' layout, 7 processes, 89 minutes) on r36's GDS: no marker outside the SRAMs, and the 6,144 off-grid pin markers of the 8 SRAMs equal to their masters alone.

The same clean clone went on with ``make views`` and gave r36's tree and global-route databases byte for byte; it was stopped in detailed route for the landing.

Not run on r36: ``make signoff`` from a clean checkout to the end.
