Design review
=============

The plan of Skylark-IQC was reviewed against its requirements before design work, by working concrete cases through it.
Each row gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it.
A second reading of the plan later added rows S1 to S5, the closure of the layout rows C1 to C5, a reading of release 1.0 the rows whose id begins with G, and a reading of the main line after it the rows whose id begins with H.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - No unit shifts by a data-dependent amount, so one fixed rounding position serves only one reciprocal exponent, and a small determinant underflows when 17 bits are dropped.
     - serious
     - CMAC takes a per-issue right shift from the schedule or from a RECIP exponent, RECIP normalizes by a leading-sign count, and the solve normalizes every pair to ``A + B = 2**15`` before it forms products.
     - bench run ``solve_range`` (bin powers 40 dB apart, smallest and largest determinants, bit-exact); model self-check of the solve
   * - R2
     - Memory data has no path into or out of the register file while the units own every port.
     - minor
     - Loads share the CMAC write port through a multiplexer, stores leave through the second CADD read port, and the schedules count both as slots.
     - bench run ``calib`` bit-exact; ``workload`` fold figure
   * - R3
     - A control reset during a request clears the address and data registers while the compute side takes the request.
     - serious
     - The crossing's address, write flag and write data registers have no reset and load only on an accepted request.
     - bench run ``cfg_reset`` (reset at each cycle offset of an access in flight, every register checked)
   * - R4
     - A read acknowledged during a compute reset returns cleared data.
     - serious
     - The read data is held in a compute register without reset, and a request is not performed while the compute domain is in reset.
     - bench run ``core_reset`` (reset at each cycle offset of a read, first-cycle access after the reset)
   * - R5
     - The first fold of a run adds to whatever the statistics memories held.
     - serious
     - The first fold writes the products in place of the sums.
     - bench runs ``calib`` (two runs back to back) and ``count`` (a run after one cut by a reset); gate simulation from random memory contents
   * - R6
     - An averaging count of 0 solves without a fold.
     - minor
     - The count field holds N - 1.
     - bench run ``count`` (N = 1 and the largest count)
   * - R7
     - A compute reset inside the correction burst leaves a mixed tap set.
     - minor
     - A set takes effect only with its index-16 word, and ``corr_valid`` alone has a reset.
     - bench run ``core_reset`` (reset inside the burst)
   * - R8
     - The statistics stack barely fits under the keep-out.
     - serious
     - The fit condition is checked at the first synthesis, the stack has no halo on its top edge, the channels may narrow toward 70 um, and utilization is defined on the netlist before scan.
     - floorplan check in CI; first placed run record
   * - R9
     - A block IR drop of just under 3% fed at its own pins leaves nothing for the chip's mesh.
     - minor
     - The project's own check feeds the grid at the crossings of a chip TopMetal2 mesh and holds the block to 1.5%, and the integration notes give the chip the other 1.5%.
     - run r10: sign-off fed over the pins reads VSS 0.091% and VDD 0.072%; run r11: the own check fed from a 150 um mesh at the workload's activity (29.2 mW) reads VDD 0.24% and VSS 0.40%, under the 1.5% share
   * - S1
     - With N = 1 every pair's determinant is zero up to rounding, and a residue such as -82 is normalized into arbitrary taps that are sent as valid.
     - serious
     - The solve tests the normalized determinant against 1/64 of ``A'B'`` and against the bound of the statistics' rounding residue (row H8), gives an ill-conditioned pair zero correction bins, and ILL_PAIRS reports how many pairs failed a test.
     - bench runs ``count`` (N = 1 gives ILL_PAIRS = 511 and zero taps) and ``singular``; case ``solve_range``
   * - S2
     - The DC offset scales with N and with the number of shifted FFT stages, and neither value reaches the arithmetic.
     - serious
     - N is a load source, RECIP forms 1/N, and the shift of the LO product includes the statistics shift and the number of shifted stages.
     - case ``calib_second`` (nine shifted stages, N = 3); model self-check (equal DC for N = 16 and 32 and for 10 and 9 shifted stages)
   * - S3
     - A short compute reset after the compute side acknowledged an access, while the request level is still high, makes the access look unserved, so it is performed again.
     - serious
     - ``xack`` and both handshake synchronizers have no reset, the front end drops ``xreq`` as soon as it sees ``xack``, and the compute side drops ``xack`` only when it sees ``xreq`` low.
     - assertion ``single_access`` in the register port (an acknowledge never falls while the request is still seen), checked in every bench run; with a reset on ``xack`` it fails four runs, while the port-level checks alone did not catch it
   * - S4
     - An asynchronous reset clears the output flops of the last correction word unevenly while ``corr_valid`` is still seen high, so a wrong DC offset is taken.
     - serious
     - Only ``corr_valid`` has a reset, and index and data hold their values.
     - bench run ``core_reset`` (reset at the index-16 word)
   * - S5
     - The effect of writing run settings during a run is undefined, and a live shift schedule would scale some butterflies differently.
     - minor
     - Settings are copied into working registers at start, later writes apply to the next run, and a start while busy is ignored and flagged.
     - bench run ``registers``
   * - D1
     - After a control reset, a new request accepted at once reloads the held address and data while the compute side may still be taking the request that the reset cut.
     - serious
     - The front end accepts no request for four ``cfg_clk`` cycles after its reset ends, and then only with ``xack`` low.
     - bench run ``cfg_reset`` (request in the first cycle after each reset)
   * - D2
     - The held request fed the register bank's decode and read multiplexer directly, so about 7.4 ns of logic crossed from ``cfg_clk`` under the 8.0 ns crossing bound, and sign-off's extraction missed it by 0.408 ns (run r03).
     - minor
     - The compute side copies the held request into its own registers first and performs the access one cycle later; only a register-to-register path crosses.
     - run r04 slack; bench runs ``cfg_reset`` and ``core_reset``
   * - C1
     - The stock tree builder put 4,030 sinks 10 to 16 cells below the clock pin, with 1,321 buffers and 360 inverters as dummy loads: a binary tree under each of the 54 clock gates, a separate tree for the gates and SRAMs, and delay chains at the root (run r11: insertion 2.289 to 2.739 ns, skew 0.450 ns at the slow corner, 11.07 of 29.28 mW).
     - minor
     - The tree is built from the sinks up, 8 loads a buffer, with one buffer behind each gate, and balanced against the latest sink by sizing and delay buffers.
     - run r15 (``runs/r15_closure.rst``); the clock report in every full run
   * - C2
     - Repair buffers on wires that cross a statistics SRAM were legalized on the far side of the macro or in another macro's channel, and routed round the stack (run r09: 1,317 um to ``A_DIN[41]``, 0.791 ns against a 0.595 ns slew limit).
     - minor
     - After each repair, a driver of an SRAM input that sits in the macro's column but outside the channel in front of its pins is moved into that channel.
     - run r15: longest routed net to an SRAM pin 484.7 um, and the ECO's slew repair finds nothing at either corner
   * - C3
     - The sustained workload compared its taps only with the tap registers, a run of 256 folds had never been simulated, and DONE against BUSY was checked by polling.
     - minor
     - The interface states each capture origin and the cycle of DONE, the workload compares every calibration with the model, and ``make signoff`` runs 256 folds against the model.
     - bench runs ``workload`` and ``done_busy``; ``long-bench`` and its failing cases
   * - C4
     - The kit's density rules had never run, and the macro's share of the chip's fill was not stated.
     - minor
     - The chip's fill covers the macro outside the keep-out, and the LEF carries obstructions only where the macro has metal.
     - run r12 (densities by layer), the specification's Metal density and fill, the integration notes
   * - C5
     - The tree is balanced on placement estimates of its wires, which err by branch once routed (standard deviation about 0.08 ns at the sinks): 0.124 ns of skew at the tree stage became 0.406 ns at the slow corner after routing and extraction (run r15).
     - minor
     - Open after three attempts, and the tree of release 1.0 stays. Routing the clock on Metal4 and Metal5 gave 0.433 ns (run r18); balancing again on the extraction with delay buffers gave 0.396 ns and 0.415 ns after two passes (run r19); balancing by drive strength on the extraction gave 0.387 ns with the changed nets routed anew (run r21) and 0.291 ns slow, 0.134 ns fast with their wires kept (run r22) and 0.231 ns, 0.122 ns after a second pass, but sign-off then read 7.36 mW of clock power against 5.98 mW and +0.143 ns of setup against +0.235 ns, so it was not kept. What limits the skew is the route of the long clock nets, which is only known once the signals are routed around them and changes whenever the tree is edited. Hold and setup are met with the present tree.
     - ``runs/r18_skew_after_routing.rst``, ``runs/r21_clock_on_extraction.rst``; the clock report in every full run
   * - G2
     - The detailed-routing stage left the kit's decap cells out of the fill on the claim that they break M1.b, which no run showed.
     - minor
     - With the decaps in the fill the kit's full deck finds no marker at any standard cell (run r23), so the claim was wrong. The new layout fills every gap of four sites or more outside the SRAM channels with decaps: 74,455 cells holding 2,474 pF by simulation of the kit's netlists (``make decap-cap``; the kit gives no figure).
     - ``runs/r23_decap_drc.rst``, ``runs/r25_parted_srams.rst``; the specification (Floorplan)
   * - G4
     - The README named release 1.0 by its tag alone, and a copy of the repository need not carry tags, so the copy could not tell which commit the release is.
     - minor
     - The README names each release by its commit and gives a release table with the run of its figures and the run that rebuilt it from a clean checkout (1.0: commit 477872e, figures of r15, rebuilt by r17).
     - the README (Status); the integration notes (Views)
   * - G5
     - The register-file report read the nominal extraction at both corners, so its operand slack of +0.477 ns (runs r15 and r17) was not sign-off's, which is +0.235 ns at the slow corner on the same path (``u_regfile`` ``read_data[3]`` to ``u_cmac`` ``lower_part[47]``). The clock report read the nominal extraction in place of a missing corner file.
     - minor
     - Both reports read each corner's extraction (``6_final_slow.spef``, ``6_final_fast.spef``) and fail when one is missing. On the layout of r17, which is r15's, the register-file report gives +0.235 ns and the clock report's figures are unchanged.
     - ``make regfile-report-spef-fails`` and ``make clock-report-spef-fails``, both in ``make signoff``; the register-file report of commit 0de7c7f on the layout of run r17; the README (Targets and results)
   * - G6
     - The integration notes did not say that the macro carries no spare cells, so the chip team could plan a metal-only fix after tape-out that the macro cannot take.
     - minor
     - The new layout carries 611 spare cells in 47 groups over the logic region, with their inputs tied low and outputs open, and the integration notes list them with ``doc/spare_cells.csv``. Release 1.0 has none, and a fix there needs every mask layer.
     - ``runs/r25_parted_srams.rst``; ``make spare-table``; the integration notes (Changes after tape-out)
   * - G7
     - The README gave 97 minutes as the time of ``make signoff``, although that is the time of one run on its machine and the time depends on the machine.
     - minor
     - The README gives each time as that of one run on its machine: run r17, 97 minutes at 7 threads (306 minutes of processor time), and run r24, 209 minutes at 7 threads (716) on another machine.
     - the README (Test)
   * - G8
     - The kit's full KLayout deck, run with the SRAMs' layout for the decap question, found 1,936 M2.b markers where two pairs of SRAMs abut top edge to top edge (``u_fb_bank1`` and ``u_ref_bank0``, ``u_stat1`` and ``u_stat2``). The kit's SRAM layout ends Metal2 shapes 0.025 um inside its top edge, so abutted shapes stand 0.05 um apart against 0.21 um. Sign-off reads the SRAMs as black boxes and passed release 1.0.
     - major
     - The macros facing each other stand one row (3.78 um) apart under a hard blockage, sized from NW.b1 (row H3). The GDS of release 1.0 must not go to tape-out.
     - ``runs/r23_decap_drc.rst``, ``runs/r25_parted_srams.rst``; ``make kit-drc``
   * - H1
     - The README said that release 1.0 was tagged ``v1.0`` in the original repository, but no repository that landed carries a tag, so the tag cannot be used to find the release.
     - minor
     - Releases are named by commit alone, in the README's release table and the integration notes.
     - the README (Status)
   * - H2
     - The scripts of runs r21 to r23 were kept outside the repository and were lost with a build machine, so those records cannot be rebuilt.
     - minor
     - Every run of release 1.1 is made from a clean clone of a named commit, and its record names that commit.
     - ``runs/r25_parted_srams.rst``
   * - H3
     - The SRAM abutment of G8 came from a placement script that computed the offset of the second pair as two macro heights plus a channel, with no gap, and no check read the SRAMs' layout.
     - major
     - ``flow/macro_place.tcl`` places the gap from the widest spacing rule at the facing edges, rounded to whole rows, checks that no two macros of a stack stand closer than that rule and prints what borders every macro edge. ``make kit-drc`` runs the kit's deck on the final GDS with the SRAMs' layout, in ``make signoff``.
     - the specification (Floorplan); ``make kit-drc`` and its failing case ``make kit-drc-fails`` (two SRAMs abutted as in release 1.0)
   * - H4
     - The 6,144 ``metal1_pin_Offgrid`` markers inside the SRAMs of release 1.0 were listed but not shown to come from the kit's own SRAM layout.
     - minor
     - The same deck on each SRAM layout placed alone gives 512 such markers for the 512x32 macro and 1,024 for the 512x64 macro, and every instance in the design gives exactly its master's count, so they are the kit's own. ``make kit-drc`` passes a marker inside an SRAM only on that condition.
     - ``make kit-drc`` on release 1.0's GDS (run r25's record)
   * - H5
     - The ECO and final stages read the constraints before any parasitics, so ``at_mean_arrival`` picked the port reference on clock nets without wires, not the register that sign-off takes on each corner's extraction. The ECO's repair then left four stream inputs 0.020 ns short of hold at the fast corner in sign-off (run r26) while the flow read no miss.
     - major
     - Both stages read the extraction before the constraints and again after them, and print the reference's arrival against the mean at each corner (``flow/port_reference.tcl``, within 2 ps in run r28). The ECO's hold margin is 0.12 ns, since the SRAM data inputs lose 0.03 to 0.05 ns of hold once routed.
     - ``runs/r27_port_reference.rst``; sign-off of run r28
   * - H6
     - The pin stage spreads the west-edge pins from 20 um above the west stack's top, and parting the facing SRAMs raised that top by 3.78 um, so the layouts of runs r25 to r28 moved the stream and correction pins by 0.42 to 3.78 um from release 1.0's positions, which the integration notes publish. No check compared the abstract's pins with the published positions.
     - major
     - ``make pin-table`` fails when the abstract's pin tables differ from the integration notes (failing case: notes with one pin moved). Counting the west pins from where the stack's top stood in release 1.0 at the pin stage (run r29) passed it, but changed the whole placement, which then missed the setup target and the block's IR limit. The ECO stage now moves the west pins to release 1.0's positions on the routed design (``flow/pin_hold.tcl``), and routes only their nets again; it stops if a pin does not stand where the pin stage's slots put it before the move, or where release 1.0's put it after. Closed by run r30.
     - ``make pin-table`` on runs r28 (fails, 9 rows), r29 and r30 (pass); ``runs/r27_port_reference.rst``, ``runs/r30_pin_hold.rst``
   * - H7
     - The longest routed SRAM input net, at most 500 um in release 1.1's targets (485 um in release 1.0), was 647.7 um on the layouts of runs r28 and r30, to ``u_stat3`` ``A_DIN[31]``: a repair buffer of the global-route stage stood beside the east stack, 190 um past the macro's pin edge, where the placement stages' driver rule, which looks only inside the macro's column, left it. No check of ``make signoff`` read the net lengths.
     - major
     - The ECO stage puts every SRAM input driver that stands more than 10 um past its pin edge in front of the pin, whatever its column (``flow/sram_far_drivers.tcl``), and ``make sram-nets`` fails on any SRAM input net over 500 um (failing case: a 600 um net). Run r33: 446.1 um to ``u_stat3``, the longest 476.9 um.
     - ``make sram-nets`` on runs r30 (fails) and r33 (passes); ``runs/r33_far_drivers.rst``
   * - H8
     - With N = 1, or with one block captured in every fold, the rounding of the statistics left a normalized determinant of 1 to 9 in pairs whose bins lie 26 to 30 dB apart. That is above 1/64 of ``A'B'``, which rounds to 0 once ``A'B'`` is below ``2**20``, and the raw sums passed the test on ``AB``, so those pairs were solved from rounding residue. A 16-sample period with 3 and 100 LSB at bins 64 and 960 and N = 1 gave ILL_PAIRS 510 and 16 taps of magnitude 32, and 40 tone pairs 26 dB apart repeated over N = 4 gave ILL_PAIRS 483 and taps of up to 761 LSB. The residue grows with N and with ``2**15 / (A + B)``, not with ``A'B'``.
     - serious
     - A third test makes the pair ill-conditioned when its determinant is no larger than ``r + 2``, with ``r = 2N 2**15 / (A + B)`` from the fold count and ``RECIP(A + B)``, which lies above the residue of any singular pair (the specification, Conditioning). It adds a load, a CMAC issue and a CADD issue to each pair, and the solve takes 85 cycles a pair. Bins 40 dB or more apart within a pair are now ill-conditioned in every run, since their determinant cannot be told from the residue.
     - bench run ``singular`` (cases ``singular_one``, ``singular_twice`` and ``singular_repeat``, which fail on the previous RTL); model self-check ``conditioning`` (one block repeated over 1 to 16 folds with bins up to 50 dB apart, independent blocks at two levels 40 dB apart) and its failing case; layout run r35
   * - H9
     - The power grid joined the Metal1 rails to TopMetal1 straps every 75.6 um per rail, wherever the rail happened to cross one, so a rail that ends at the core's edge, a macro's halo or the keep-out ran up to 75.6 um beyond its last via stack: 747 rail ends lay more than 10 um beyond one. The drop at a cell on such an end depended on what the placer put there, and ``make ir-check`` read 2.30% on VDD from the chip's mesh under a clock buffer 52.8 um beyond the last stack beside ``u_stat2`` (run r35), against the block's share of 1.5%. The IR check judged only the drop of the placement at hand.
     - major
     - ``flow/pdn.tcl`` builds the regular grid, finds every rail end more than 10 um beyond a via stack of its rail, adds one strap of that rail just inside the end (nine straps), keeps their via stacks only where a rail ends, and stops if any end is still unfed (``flow/rail_feeds.tcl``). ``make ir-check`` fails on any such end, whatever the drop.
     - ``make ir-check-rail-fails`` (rails 72 to 77 um beyond their only stack, in CI); ``make ir-check`` on runs r35 (fails) and r36; ``runs/r36_rail_ends.rst``
