r30: west pins moved back by the ECO stage
==========================================

From run r25 on, the west-edge pins stood 0.42 to 3.78 um above release 1.0's positions, which the integration notes publish, because the pin stage spreads them from 20 um above the west stack's top and parting the facing SRAMs raised that top by one row (design review H6, ``runs/r27_port_reference.rst``).
Run r29 spread them from where the top stood in release 1.0, at the pin stage; that changed the whole placement, and its layout missed setup (+0.044 ns) and the chip-mesh IR limit (3.77%).
Run r30 keeps r28's layout up to detailed routing and moves the west pins in the ECO stage, where only their nets are routed again.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - stages run
     - wall time
   * - r30
     - 9fa3cba (``flow/pin_hold.tcl`` sourced by ``flow/eco.tcl``); every earlier stage's inputs equal to a8f4e8c's
     - r28's stages up to detailed routing, taken by their input hashes from a copy of r28's build folder; ECO, final, GDS at 7 threads; views, sign-off with ``--record``, own checks
     - 18 minutes for ECO, final and GDS; views 1 minute; sign-off 30 minutes at 6 jobs

r30 ran in a second work tree of 78c79f6 with the changes of 9fa3cba not yet committed.
A first ECO with an earlier ``flow/pin_hold.tcl`` was run and not kept: it took the order of the west pins from their positions, which loses the empty slots described below, and ``make pin-table`` failed on 9 rows.
Only the kept version's ECO, final and GDS stages gave r30's database; the stage hashes of ``make`` show it.

Fix
---

``flow/pin_hold.tcl`` gives the ECO stage ``hold_west_pins``, called once the repair is done and before the changed nets lose their wires.

- It computes the pin stage's slots twice: from this layout's west stack top (938.42 um) and from release 1.0's (934.64 um, one row lower), each spread to 20 um below the die's top, on the 0.42 um tracks.
- The pin stage lists each pattern's matches in turn, and ``corr_i*`` also matches the five ``corr_index`` bits, so five slots after ``corr_i[15]`` stay empty. Those five bits are placed a second time at their first slot, and end one track (0.42 um) above it; release 1.0's layout and those of r28 and r29 all show it, and the procedure counts it.
- Before any move, every west pin must stand at its slot from this layout's top, or the stage stops. On r29's pin database (pins at release 1.0's positions) it stopped, as it must: ``pin hold: west pin corr_i[0] at 1151.64 um is not where the pin stage puts it``.
- Each pin whose position changes is drawn again with ``place_pin`` as the pin stage draws it (Metal3, 0.8 x 0.2 um), checked at its new position, and disconnected and connected again so that incremental global routing takes its net; its net loses its wires with the other changed nets.

On r28's pin database the moved pins equal r29's, box for box (all 188 ports compared).
The pin stage itself is unchanged, so every stage before the ECO repeats r28's.

::

   pin hold: ref_i[1] from 1447.32 to 1446.90 um
   ...
   pin hold: 86 of 88 west pins moved
   382 cells changed, 836 nets to route again
   [INFO GRT-0015] Inserted 4 diodes.
   [INFO DRT-0199]   Number of violations = 0.

(r30's ECO log.) The repair is r28's: the same 382 changed cells and 40 hold buffers; the pins add 78 nets to the 758 that r28 routed again.

.. list-table::
   :header-rows: 1

   * - the flow's own reports, ns
     - r28
     - r30
   * - ECO, before the repair: slow setup / fast hold
     - +0.175 / -0.040
     - +0.175 / -0.040
   * - ECO, after the repair, changed nets estimated
     - +0.253 / +0.120
     - +0.253 / +0.120
   * - final extraction: slow setup / fast hold
     - +0.225 / +0.086
     - +0.225 / +0.084

Sign-off of r30
---------------

``signoff run signoff/skylark_iqc.toml -D build=build/skylark_iqc -j 6 --out build/signoff/full --record`` on r30's layout, with r30's views in the working tree (committed in 5df1035), 30 minutes: SIGNOFF PASS, 30 passed; frozen, levels and faults not applicable; record not compared, since this run wrote it.

::

   PASS  slack        42 of 42 items passed, 304 s
   PASS  drc          3 of 3 items passed, 1781 s
   SIGNOFF PASS skylark_iqc: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0 (r15)
     - r28
     - r30
   * - setup WNS slow, func / shift
     - +0.235 / +6.942 ns
     - +0.2246 / +6.857 ns
     - +0.2246 / +6.857 ns
   * - setup WNS typical, fast (func)
     - +3.209, +3.602 ns
     - +3.222, +3.642 ns
     - +3.222, +3.641 ns
   * - hold WNS slow, func / shift
     - +0.141 / +0.141 ns
     - +0.277 / +0.277 ns
     - +0.277 / +0.277 ns
   * - hold WNS typical, func / shift
     - +0.100 / +0.100 ns
     - +0.179 / +0.159 ns
     - +0.179 / +0.159 ns
   * - hold WNS fast, func / shift
     - +0.052 / +0.052 ns
     - +0.0858 / +0.0858 ns
     - +0.0837 / +0.0836 ns
   * - TNS
     - 0
     - 0
     - 0
   * - power, clock, leakage (workload, typical)
     - 23.39, 5.98 mW
     - 23.19, 5.66, 0.067 mW
     - 23.19, 5.66, 0.067 mW
   * - IR drop over the pins, VDD / VSS
     - 0.104% / 0.110%
     - 0.1785% / 0.145%
     - 0.1785% / 0.145%
   * - placed cells, cell area
     - 49,711, 689,548 um2
     - 51,131, 708,267 um2
     - 51,131, 708,267 um2
   * - wire length, vias
     - not read
     - 2,937,025 um, 323,870
     - 2,937,175 um, 323,873
   * - clock skew, port skew
     - not read
     - 0.562, 0.296 ns
     - 0.561, 0.296 ns

The worst setup path is r28's, ``u_cmac`` ``rounded_im[18]`` to ``result[2]`` at slow; the worst fast hold is r28's too, ``u_capture`` ``ref0_write_data[9]`` into ``u_ref_bank0`` ``A_DIN[9]``, 2 ps less.
Setup at slow is 10 ps below release 1.0's, within the release's 50 ps; hold at fast is 32 ps above it.
DRC 0 (862 rules, SRAMs as black boxes), LVS passes, router violations 0, antenna 0, no pin over its slew, capacitance or fanout limit.
The spares, ties, decaps and fill are r28's, cell for cell: ``make spare-table`` finds ``doc/spare_cells.csv`` equal to the layout, and the counts of ``scripts/physical_cells.py`` equal r28's (611 spares, 188 ties, 74,092 decaps, 52,330 fill cells).

``signoff run signoff/skylark_iqc.toml -D build=build/skylark_iqc -j 4 --out build/signoff/release --release`` on the same layout after 5df1035 had committed r30's views and record: SIGNOFF PASS, 31 passed, record 16 of 16 items; frozen, levels and faults not applicable.

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS skylark_iqc: 31 passed; not applicable: frozen, levels, faults

Own checks on r30
-----------------

Run one by one (``make CHECK NUM_CORES=2``) on r30's build folder, with the scripts of 9fa3cba:

- ``make kit-drc`` alone (main rules) was not run on r30's build folder; ``make kit-drc-full`` below ran the main rules with the extra ones.
- Pass: floorplan and its failing case, clock report and its two failing cases, register-file report and its two failing cases, scan shift and its failing case, four-state reset check and its failing case, pin table with its two failing cases, long bench (256 folds, 4,660,885 cycles) and its failing case, the bench's failing cases, the kit-deck failing case, spare table and its failing case, decap capacitance and its failing case.
- ``make pin-table``: ``pin table: PASS, 157 lines of doc/integration.rst equal the tables of the abstract``.
- Clock report: ``core_clk`` slow 1.786 to 2.375 ns, mean 2.110, skew 0.589 ns; fast 0.698 to 0.954 ns, mean 0.817, skew 0.256 ns; ``cfg_clk`` skew 0.053 and 0.031 ns.
- Register file: 8,049 cells, 102,724 um2, 670 flops, worst operand slack +0.341 ns.
- Scan: 9 chains, 4,081 flops.
- IR from the chip's mesh and its failing case: VDD 1.12% (13.40 mV), VSS 0.69% (8.27 mV), as in r28. The worst VDD node is r28's, on the Metal1 rail stub beside ``u_stat2``'s halo.
- Views: ports, keep-out and integrator-side timing pass, each with its failing case; integrator-side timing on r30's Liberty gives all 284 port slacks at each corner within 0.075 ns of sign-off, the worst 0.026 ns (``ref_i[6]`` setup, slow); the model without OCV fails 120 of 284 at slow.
- ``make kit-drc-full NUM_CORES=2`` (the kit's deck, main and extra rules, density off, on r30's GDS with the SRAMs' layout merged): no marker outside the SRAMs, and in each SRAM only ``metal1_pin_Offgrid``, 512 per 512x32 and 1,024 per 512x64 macro, equal to its layout alone. The deck ran 4,927 s on the design at 2 processes, beside the other runs of this record, then once on each SRAM alone.

::

   rule                              outside
   none                                    0
   ...
   PASS kit DRC: no marker outside the SRAMs, and the 6144 markers in 8 SRAM instances match their masters alone

Noticed and left alone
----------------------

- The rail stub beside ``u_stat2``'s halo that carried r29's IR failure is in r30 too, with r28's worst VDD node (1.12% against the block's 1.5%). In r29 a clock buffer further out on the same stub gave 3.77%; no strap or via stack was added, since that changes the grid and every stage after it.
- ``flow/pin_hold.tcl`` repeats the pin stage's search for the west stack's top (``duplicates`` pairs the two loops). Sharing it would change ``flow/pin_place.tcl`` and with it the input hash of every stage from the pins on, so r28's stages could not be reused.
- The pin stage's list still holds the five ``corr_index`` bits twice; the positions that it gives are the published ones, so the list was left as it is.

.. image:: r30_routed.png
