# Skylark-IQC

Skylark-IQC is the transmit IQ-imbalance and LO-leakage calibration engine of a multiband small-cell transceiver, one per transmit chain.
It captures the transmitted reference and the feedback-receiver loopback, transforms both with a 1,024-point FFT, folds every bin pair into seven running sums, solves each pair's 2x2 least-squares system and returns 16 complex conjugate-path taps and an I/Q DC offset for the front end's widely linear prefilter.
This repository takes it to a flat hard macro, `skylark_iqc`, on IHP SG13G2 at 122.88 MHz.

Release 1.0 is commit 477872e.
Its figures come from run r15: the flow of commit 4809934, with the views and the sign-off record that its layout gave committed in 377831b.
On that layout the full `signoff run signoff/skylark_iqc.toml` in both modes (`func`, `shift`) at the slow, typical and fast corners ends in SIGNOFF PASS, and every own check passes (`runs/r15_closure.rst`).
`make signoff` from a clean checkout of the release commit rebuilt that layout and ended in SIGNOFF PASS with every own check passing (runs r17 and r24).
Its GDS is not fit for tape-out: two pairs of SRAMs abut top edge to top edge, where the kit's full deck with the SRAMs' layout finds 1,936 M2.b markers (run r23) that sign-off, which reads the SRAMs as black boxes, does not see.
Its solve also takes a pair whose determinant is only the rounding residue of its statistics for a solvable one, so with N = 1, or with one block captured in every fold, it sends taps made of rounding residue when the two bins of a pair lie far enough apart (design review H8).

The main line builds release 1.1, which is not yet made.
It parts the facing SRAMs by one row, fills with decap cells, carries 611 spare cells, reads the constraints on the extraction in its ECO and final stages, holds the west-edge pins at release 1.0's positions and every SRAM input net to 500 um (runs r25 to r33, design review H1 to H7), and gives every Metal1 rail end a via stack to a strap of its rail within 10 um (design review H9).
Its RTL adds the solve's residue test (commit 4752dec, design review H8).
Run r36 laid that RTL out with the power grid of commit 9153087 (`runs/r36_rail_ends.rst`).
On r36's layout `signoff run` in both modes (`func`, `shift`) at the slow, typical and fast corners ends in SIGNOFF PASS, with `--release` too, and every own check of `make signoff` passes.
The committed views and `runs/signoff.csv` are r36's.
`make signoff` from a clean checkout of r36's commit has not been run, and release 1.1 needs it.
`signoff/pending` lists one known weakness of the bench and the tool row for the SRAMs' layout, for which `make kit-drc` stands in.

The RTL is frozen (see RTL freeze below).

![routed layout, run r36](runs/r36_routed.png)

## Targets and results

Release 1.1's targets against release 1.0, on r36's layout (sign-off unless marked own):

| target | release 1.0 (r15) | r36 | met |
|---|---|---|---|
| setup WNS, slow, func / shift, at least +0.185 ns | +0.235 / +6.942 ns | +0.277 / +6.998 ns, TNS 0 | yes |
| hold WNS, fast, func / shift, at least +0.030 ns | +0.052 / +0.052 ns | +0.118 / +0.118 ns, TNS 0 | yes |
| hold WNS, slow and typical (func / shift) | +0.141, +0.100 ns | +0.216, +0.161 / +0.216, +0.161 ns | |
| removal WNS, fast, shift | not read | +0.014 ns (`core_rst_n` into `u_core_reset` `second_stage`) | slack at least 0 |
| power, workload, typical, at most 23.86 mW | 23.39 mW | 23.18 mW (leakage 0.067 mW, of it decaps 0.055 and spares with their ties 0.0001) | yes |
| clock power, at most 6.10 mW | 5.98 mW | 5.64 mW | yes |
| kit's main rules with the SRAMs' layout (own, `make kit-drc`) | 1,936 M2.b outside the SRAMs (r23) | none outside; 6,144 off-grid pins inside, each SRAM as its layout alone | yes |
| DRC, LVS, antenna, router markers | 0, passes, 0, 0 | 0, passes, 0, 0 | yes |
| pin positions as in release 1.0 (own, `make pin-table`) | the published tables | the published signal pins; the ECO stage moves 86 west pins back by 0.42 to 3.78 um; nine more supply straps | yes |
| IR drop over the pins / from the chip mesh (own, limit 3% / 1.5%) | 0.110% / 0.44% VDD, 0.46% VSS | 0.083% / 0.43% VDD, 0.074% / 0.15% VSS | yes |
| rail ends within 10 um of a via stack of their rail (own, `make ir-check`) | not checked | all | yes |
| longest SRAM input net, at most 500 um (own, `make sram-nets`) | 484.7 um | 448.6 um | yes |
| core_clk skew slow / fast (own, aim 0.2 ns) | 0.406 / 0.187 ns | 0.364 / 0.169 ns | slow open |
| core_clk insertion slow / fast (own) | 1.794-2.201 / 0.702-0.889 ns | 1.884-2.248 / 0.714-0.883 ns | |
| standard cells besides fill and decap, cell area | 49,711, 689,548 um2 | 51,094, 707,438 um2, with 611 spares and 188 tie cells | |
| decaps | none | 74,127 cells, 890,415 um2, 2,464 pF | |
| scan | 4,081 flops on 9 chains | 4,082 flops on 9 chains, 47 spare flops left out (own) | yes |

The table below gives release 1.0's figures.

Every figure is sign-off's unless the last column says "own check".

| target | specification | measured | run |
|---|---|---|---|
| compute clock, setup at slow 1.08 V 125 C, max RC, 5% OCV, 250 ps uncertainty | 8.138 ns, slack >= 0 | WNS +0.235 ns, TNS 0 (func); typical +3.209, fast +3.602 | r15 |
| hold, every corner | slack >= 0 | func: slow +0.141, typical +0.100, fast +0.052 ns; TNS 0 | r15 |
| control clock 50 MHz, register port 10 ns in and out | slack >= 0 | met at every corner (slack check, 42 of 42 items) | r15 |
| scan shift mode, 25 MHz | slack >= 0 | setup +6.942 ns slow; hold +0.141 slow, +0.100 typical, +0.052 fast | r15 |
| fold throughput at D = 127 | at most 18,432 cycles | 18,032 cycles (poll-based upper bound; 17,996 by the interface's capture timing) | r15 (bench `workload`) |
| bit-exact results | every result equals the model | every calibration of every bench run, the sustained workload included, checks the 17 words and ILL_PAIRS against the model; 256 folds in `make long-bench` | r15; long run in the bench |
| utilization at floorplan | 52% | 52.11% of the core less the keep-out (plan's definition) | r15, own check |
| outline | 1.4:1, fixed at RTL freeze | 2069.28 x 1477.98 um, 3,058,354 um2 (goal 3,058,300 to 3,058,400) | r15 |
| keep-out, north-east quarter by third | empty | no rows, cells, wires or grid; no pin or obstruction in the LEF | r15, own checks |
| routing and DRC | no overflow, no DRC | 0 global-route overflow, 0 router markers, 0 antenna violations, 0 KLayout DRC markers; the kit's full deck reads 1,936 M2.b markers at two SRAM abutments (r23, see above); the stricter antenna deck of sign-off's tool notes reads two gates at 200.4 and 201.9 against 200 (r24) | r15 |
| metal density | the kit's rules, at chip level | every layer but GatPoly below its minimum in the macro alone; the chip's fill covers the macro | r12 |
| LVS | clean | passes, SRAMs as black boxes | r15 |
| slew, capacitance, fanout | Liberty limits | none over at any corner; worst SRAM input slew 0.500 ns against 0.595 ns (slow) | r15 |
| power, workload at 122.88 MHz, typical corner | reported | 23.39 mW, of which the clock 5.98 mW | r15 |
| static IR drop, fed over the TopMetal1 pins | 3% per rail | VSS 0.110%, VDD 0.104% | r15 |
| static IR drop, fed from a 150 um chip TopMetal2 mesh | 1.5% per rail (project's share) | VDD 0.44%, VSS 0.46% at the workload's activity | r15, own check |
| clock tree | fanout at most 8 | core_clk slow insertion 1.794 to 2.201 ns, skew 0.406 ns; fast skew 0.187 ns; cfg_clk skew 0.045 ns; largest fanout 8 | r15, own check |
| cells | planned size 41,400 (trial synthesis at 12 entries), at most 1.5 times that | 41,371 synthesized, 38,064 logic cells; 49,711 placed with scan, tree, repair and tie cells | r15 |
| register file | report area and operand slack | 8,067 cells, 102,688 um2, 670 flops, worst operand path +0.235 ns | layout of r17, own check |
| scan | full scan, nine chains, no chain mixing clocks | 4,081 flops on nine chains, shift passes through every chain on the final netlist | r15, own check |
| verification | 90% of lines and branches | lines 99.7%, branches 98.4%; mutants 28 of 30, control 20 of 20 | r15 |

From commit 0de7c7f on, the register-file report reads each corner's extraction, as sign-off and the clock report do, and both reports fail when a corner's file is missing.
Run on the layout of run r17, which is r15's, it gives +0.235 ns at the slow corner, on sign-off's worst path (`u_regfile` `read_data[3]` to `u_cmac` `lower_part[47]`).
The records of r15 and r17 give +0.477 ns, read on the nominal extraction.

## Hand-off views

`make views`, which `make signoff` also runs, writes the views of the routed macro under `build/skylark_iqc/views/`:

| view | file |
|---|---|
| layout | `skylark_iqc.gds` |
| LEF abstract | `skylark_iqc.lef` |
| Liberty, mode `func`, slow and fast corners | `skylark_iqc_slow.lib`, `skylark_iqc_fast.lib` |
| netlist, without and with supply pins | `skylark_iqc.v`, `skylark_iqc_pg.v` |
| SPEF, slow and fast corners | `skylark_iqc_slow.spef`, `skylark_iqc_fast.spef` |
| SDC of each mode as the integrator applies it | `skylark_iqc_func.sdc`, `skylark_iqc_shift.sdc` |

The LEF and both Liberty files are also kept in `views/`, and sign-off holds them equal to a rebuild.
`make views-check` checks that the views agree on the ports, that the LEF leaves the keep-out and TopMetal2 free, and that an integrator's timing run on the Liberty gives sign-off's port slacks within 75 ps.
The integration notes (`doc/integration.rst`) say how the chip uses them.

## Status

Each release is named by its commit, with the run that its figures come from and the run that rebuilt it from a clean checkout.

| release | commit | run of its figures | clean-checkout run |
|---|---|---|---|
| 1.0 | 477872e | r15 (flow 4809934, views and sign-off record 377831b) | r17 |
| 1.1 | not made | r36 (RTL 4752dec, flow 9153087, views and sign-off record 0383868): SIGNOFF PASS, every own check passing | not run for r36; r31 rebuilt r30's commit 8ebe09e |

Release 1.0. Closed: specification, interface, design review, reference model, full RTL, self-checking bench with coverage and mutants in CI, the workload compared with the model and a 256-fold run, constraints for both modes, the flow from synthesis through an ECO on sign-off's extraction to GDS with its own clock tree, full sign-off in both modes (SIGNOFF PASS, run r15), the hand-off views and their checks, the scan shift check through all nine chains, the four-state reset check, and RTL freeze.
Open, listed in `signoff/pending`: two mutants that change nothing at the ports, and the tool row for the SRAMs' layout, which sign-off's DRC does not read and `make kit-drc` checks instead (design review G8, H3).
Open, not in sign-off: the clock skew of 0.41 ns at the slow corner (0.19 ns fast) is above the aim of 0.2 ns after routing, although the tree read 0.12 ns before routing (run r15), and on r36's layout it is 0.364 ns slow and 0.169 ns fast.
Three attempts missed it and none was kept: the clock on Metal4 and Metal5 (run r18, 0.43 ns), balancing the routed tree again with delay buffers (run r19, 0.40 ns), and balancing it by drive strength on its own extraction in passes (runs r21 and r22), whose best, 0.231 ns slow and 0.122 ns fast, read 7.36 mW of clock power against 5.98 mW and +0.143 ns of setup against +0.235 ns in sign-off after the ECO, and missed removal in shift mode by 0.002 ns.
What limits it is the route of the long clock nets, known only once the signals are routed around them and changed by every edit of the tree (`runs/r18_skew_after_routing.rst`, `runs/r21_clock_on_extraction.rst`).
Not checked in sign-off: the inside of the SRAMs, which its DRC and LVS take as black boxes, and metal density after the chip's fill. The kit's full DRC deck was run once with the SRAMs' layout (run r23).

## RTL freeze

The RTL was frozen at commit f05f389, the RTL of runs r04 to r33.
It has changed once since, at commit 4752dec, which adds the solve's residue test (design review H8); runs r35 and r36 are its layouts.
The die is 2069.28 x 1477.98 um (3.058 mm2), which gives 52% utilization by the plan's definition, and it is fixed from now on.
A later change to `rtl/` needs a reason from a report, a review item or a failing test.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, with the IHP SG13G2 PDK.

## Test

    make ci

runs the checks of continuous integration (on a clean clone of c756c6c it took 4 minutes 54 seconds on one machine, of a3108bd 13 minutes on the machine of run r24, and of ccdada4 7 minutes 22 seconds on the machine of run r36): the model's self-checks, the bench with coverage and mutants through `signoff run signoff/skylark_iqc.toml --only lock,design,bench,coverage,mutants`, the four-state reset check in Icarus and its failing case, the IR check's failing case for rail ends beyond their last via stack, the flow through global placement with its own failing checks and the floorplan check, and `signoff run --early` on the placed database.

`make signoff` rebuilds every result to GDS from a clean checkout, builds the hand-off views, runs the full `signoff run` and then the project's own checks: the kit's main DRC rules with the SRAMs' layout (`make kit-drc`, about 46 minutes at 4 processes in run r26), the spare table and the decap capacitance, the pin tables of the integration notes against the built abstract (`make pin-table`), the longest routed input net of each SRAM against 500 um (`make sram-nets`), floorplan, the clock report (skew and insertion delay by level) and the register-file report on each corner's extraction, IR drop fed from the chip's mesh with the rail-end test, the scan shift through every chain, the four-state reset check, the checks of the views, and the bench's 256-fold run against the model (`make long-bench`), each with its failing case.
The 256-fold run takes 4,661,396 cycles of the design, 16 s of simulation after about 3 minutes of Verilator build (run r35's own checks).
The flow's results repeat exactly at a fixed thread count, and every run record names its own. The default is 7 threads (`NUM_CORES`), the count of run r15, whose views and record are committed; at another count the layout differs and sign-off's rebuilt and record checks fail.
The time of `make signoff` depends on the machine, and each time here is that of one run on its machine.
In run r17, from an empty build folder at 7 threads, it took 97 minutes (306 minutes of processor time): 66 to GDS, 1 for the views, 22 for the sign-off run and 9 for the own checks.
In run r24, on another machine, it took 209 minutes (716 minutes of processor time): 141 to GDS, 2 for the views, 54 for the sign-off run and 13 for the own checks.
In run r31, on this project's present machine and with other runs beside it, it took 191 minutes (681 minutes of processor time): 121 to GDS, 36 for the views and the sign-off run and 34 for the own checks, of which 18 for `make kit-drc`.
The record of r17 gives the thread count but not the machine's number of cores.
The IR check fed from the chip's mesh reads the workload's switching activity that the sign-off run writes (`build/signoff/full/activity/activity.tcl`), so it runs after sign-off.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |
