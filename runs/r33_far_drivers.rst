r33: SRAM input drivers past the pin edge moved by the ECO stage
===============================================================

Release 1.1 holds release 1.0's longest routed SRAM input net, at most 500 um (485 um in run r15).
No check of ``make signoff`` held it, and on the layouts of runs r28 and r30 ``scripts/sram_pin_nets.py`` reads 647.7 um to ``u_stat3`` ``A_DIN[31]``:

::

   u_stat3/u_macro             647.7 um  u_stat3/net10444 to A_DIN[31], driven by u_stat3/wire10453 at (1215.8, 937.4)

(r30's final DEF; r28's gives the same line, and r29's longest is 473.5 um, to ``u_stat1`` ``A_WEN``.)

Cause
-----

``u_stat3/wire10453``, a ``sg13g2_buf_8``, was added by the repair of the global-route stage (it is absent from the tree stage's database and present in the global route's) at (1215.84, 937.44) um: 59 um west of the east stack and 190 um above the pin edge of ``u_stat3``, whose pins face the channel below it.
Its wire runs down beside the stack and along the channel to the pin.
``keep_sram_drivers_at_pins`` (``flow/sram_drivers.tcl``), which the repair, tree and global-route stages run, moves only drivers inside the macro's column, within 10 um of its sides, so it left this one.
A second driver stands past its pin edge the same way with a shorter wire: ``u_stat1/load_slew7642``, 40 um past the pin edge of ``u_stat1``, beside the stack.

Fix
---

``flow/sram_far_drivers.tcl`` gives the ECO stage ``bring_far_sram_drivers``, run after the repair and before the legalization.
A cell whose output reaches only one SRAM input and which stands more than 10 um past that macro's pin edge, on the macro's side, is put in front of the pin as the placement stages put their drivers, whatever its column.
The wire round the macro is then on the buffer's input.
The ECO now locks only the cells whose master and location are unchanged, so the moved drivers are legalized with the new cells, and their nets are routed again with the others.
``flow/sram_drivers.tcl`` is unchanged, so every stage before the ECO repeats r28's.

``make sram-nets`` (new, in ``make signoff``) runs ``scripts/sram_pin_nets.py --limit 500`` on the final DEF and fails when any SRAM's longest input net is over 500 um; its failing case, ``make sram-nets-fails``, gives it a DEF in which a buffer drives 600 um of wire to an SRAM input (``tests/cases/sram_nets/long_input.def``).
On r30's DEF it fails on ``u_stat3`` (647.7 um).

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - stages run
     - wall time
   * - r33
     - the flow of this record's commit (``flow/sram_far_drivers.tcl``, ``flow/eco.tcl``); every earlier stage's inputs equal to a8f4e8c's
     - r30's build folder copied, its stages up to detailed routing taken by their input hashes; ECO, final, GDS at 7 threads; views, sign-off with ``--record``, own checks
     - 20 minutes for ECO, final and GDS, beside a clean-checkout run at 7 threads

r33 ran in a work tree of 8ebe09e with the changes of this record's commit not yet committed.

::

   far driver: u_stat1/load_slew7642 to u_stat1/u_macro/A_DIN[9] moved from (1246.1, 321.3), 40.1 um past the pin edge, into its channel
   far driver: u_stat3/wire10453 to u_stat3/u_macro/A_DIN[31] moved from (1215.8, 937.4), 190.4 um past the pin edge, into its channel
   far driver: 2 SRAM input drivers moved
   pin hold: 86 of 88 west pins moved
   384 cells changed, 840 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

(r33's ECO log.) The repair is r30's (estimated slow setup +0.253 ns, fast hold +0.120 ns, 40 hold buffers); the two drivers add 2 cells and 4 nets.

.. list-table::
   :header-rows: 1

   * - longest routed input net (um), ``scripts/sram_pin_nets.py``
     - release 1.0 (r15)
     - r30
     - r33
   * - ``u_fb_bank0``, ``u_fb_bank1``
     - 234.0, 234.0
     - 227.5, 234.0
     - 227.5, 234.0
   * - ``u_ref_bank0``, ``u_ref_bank1``
     - 237.2, 247.2
     - 281.4, 258.0
     - 281.4, 258.0
   * - ``u_stat0``, ``u_stat1``
     - 416.1, 484.7
     - 409.3, 476.9
     - 409.3, 476.9
   * - ``u_stat2``, ``u_stat3``
     - 441.8, 453.2
     - 439.1, 647.7
     - 439.1, 446.1

The flow's final extraction reads slow setup +0.200 ns, 25 ps below r30's, on the same path (``u_cmac`` ``rounded_im[18]`` to ``result[2]``), and fast hold +0.084 ns as in r30.
Why that path lost 25 ps when four more nets were routed again in the ECO was not analysed.

Sign-off of r33
---------------

``signoff run signoff/skylark_iqc.toml -D build=build/skylark_iqc -j 6 --out build/signoff/full --record`` on r33's layout, with r33's views in the working tree (committed in ddcd475), 35 minutes beside other runs: SIGNOFF PASS, 30 passed; frozen, levels and faults not applicable; record not compared, since this run wrote it.

::

   PASS  slack        42 of 42 items passed, 222 s
   SIGNOFF PASS skylark_iqc: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0 (r15)
     - r30
     - r33
   * - setup WNS slow, func / shift
     - +0.235 / +6.942 ns
     - +0.2246 / +6.857 ns
     - +0.1995 / +6.857 ns
   * - setup WNS typical, fast (func)
     - +3.209, +3.602 ns
     - +3.222, +3.641 ns
     - +3.205, +3.641 ns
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
     - +0.0837 / +0.0836 ns
     - +0.0837 / +0.0837 ns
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
     - 2,937,175 um, 323,873
     - 2,937,456 um, 323,888
   * - clock skew, port skew
     - not read
     - 0.561, 0.296 ns
     - 0.561, 0.296 ns

The worst setup path is r30's, ``u_cmac`` ``rounded_im[18]`` to ``result[2]`` at slow, 25 ps less; the worst fast hold is r30's, ``u_capture`` ``ref0_write_data[9]`` into ``u_ref_bank0`` ``A_DIN[9]``.
Setup at slow is 35 ps below release 1.0's, within the release's 50 ps; hold at fast is 32 ps above it.
The fill gained three decaps where the moved drivers left rows: 64,646 ``sg13g2_decap_8`` and 9,449 ``sg13g2_decap_4``, 889,633 um2, 2,462 pF by ``make decap-cap``'s figures, 54.9 uW; 52,324 plain fill cells. The spares and their ties are r30's (``make spare-table`` passes).

``signoff run signoff/skylark_iqc.toml -D build=build/skylark_iqc -j 4 --out build/signoff/release --release`` after ddcd475 had committed r33's views and record: SIGNOFF PASS, 31 passed, record 16 of 16 items; frozen, levels and faults not applicable.

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS skylark_iqc: 31 passed; not applicable: frozen, levels, faults

Own checks on r33
-----------------

Run one by one (``make CHECK NUM_CORES=2``) on r33's build folder, with the scripts of 0e51bc0:

- Pass: floorplan and its failing case, clock report and its two failing cases, register-file report and its two failing cases, scan shift and its failing case, four-state reset check and its failing case, SRAM nets and its failing case, long bench (256 folds) and its failing case, the bench's failing cases, the kit-deck failing case, spare table and its failing case, decap capacitance and its failing case.
- Clock report: ``core_clk`` slow 1.787 to 2.376 ns, mean 2.111, skew 0.589 ns; fast 0.698 to 0.954 ns, mean 0.817, skew 0.256 ns; ``cfg_clk`` skew 0.053 and 0.031 ns.
- Register file: worst operand slack +0.341 ns.
- Scan: 9 chains, 4,081 flops.
- ``make sram-nets``: ``sram nets: PASS, the longest input net of each of 8 SRAMs is at most 500 um``.
- IR from the chip's mesh and its failing case: VDD 1.12% (13.40 mV), VSS 0.69% (8.27 mV), as in r30.
- Views: ports, keep-out and integrator-side timing pass, each with its failing case; all 284 port slacks at each corner within 0.075 ns of sign-off, the worst 0.027 ns (``ref_i[6]`` setup, slow); the model without OCV fails 120 of 284 at slow.
- ``make pin-table`` and its two failing cases pass: the 157 lines of the integration notes' pin tables equal r33's abstract.
- ``make kit-drc-full NUM_CORES=2`` (the kit's deck, main and extra rules, density off, on r33's GDS with the SRAMs' layout merged): no marker outside the SRAMs, and in each SRAM only ``metal1_pin_Offgrid``, 512 per 512x32 and 1,024 per 512x64 macro, equal to its layout alone. The deck ran 4,839 s on the design at 2 processes, beside the other runs, then once on each SRAM alone. ``make kit-drc`` alone was not run on r33's build folder.

::

   PASS kit DRC: no marker outside the SRAMs, and the 6144 markers in 8 SRAM instances match their masters alone

Noticed and left alone
----------------------

- ``flow/sram_far_drivers.tcl`` repeats the driver search of ``flow/sram_drivers.tcl`` (``duplicates`` pairs 18 lines). Sharing it would change ``flow/sram_drivers.tcl`` and with it the input hash of the repair, tree and global-route stages, so r28's stages could not be reused; the placement stages' rule still looks only inside each macro's column.
- Setup at slow is 15 ps above the release's +0.185 ns; the 25 ps lost on the CMAC result path in the ECO's routing were not analysed.

.. image:: r33_routed.png
