r35: the solve's residue test, and a layout of the changed RTL
===============================================================

With N = 1, or with one block captured in every fold, every pair's system is singular, and only the rounding of each product to an integer at the statistics shift leaves a determinant.
The solve of commit a93c98b solved such a pair whenever its two bins lay far enough apart that 1/64 of ``A'B'`` rounded to 0 and its raw sums passed the test on ``AB``.
Two inputs show it, both written to ``tests/cases/`` by ``model/gen_cases.py``:

- ``singular_one``: a 16-sample period with 3 LSB at bin 64 and 100 LSB at bin 960 (about 30 dB apart), the loopback's Q scaled by 0.9, D = 0, N = 1, STAT_SHIFT 8. ``singular_twice`` is the same block over N = 2.
- ``singular_repeat``: 40 tones of 40 LSB at bins 60 to 99 and 2 LSB at their mirrors (26 dB apart), the loopback at gain 0.5 with 3% and 2 degrees of IQ imbalance, the same block over N = 4.

Pair 64 of ``singular_one`` has ``A`` = 8, ``B`` = 10,025 and ``C`` = {275, 0}, so ``AB - |C|^2`` = 4,575 comes from rounding alone.
Normalized, ``ab`` = 26, ``c2`` = 25 and ``det`` = 1, while ``ab6`` is 0 and ``power`` is 1, so both tests passed and ``RECIP(1)`` drove ``W[960]`` to saturation, which the inverse FFT spread over every tap.

Fix
---

A third test compares ``det`` with ``r = MUL_sr({N, 0}, {Mu, 0})``, ``sr = clamp(Eu - 16, 0, 63)``, about ``2N 2**15 / (A + B)``, and makes the pair ill-conditioned when ``g = SUB(r, det)`` is -2 or more (the specification, Conditioning; design review H8).
The rounding leaves at most about ``1.21 N (A + B)`` in ``AB - |C|^2`` of a singular pair, which normalization scales to ``1.21 N 2**15 / (A + B)``, and the rounding of the normalized sums and products adds less than 2 where the first test does not apply.

In the RTL (commit 4752dec) the solve loads the fold count at step 12, issues ``r`` on CMAC at a new step 23 while ``INVERSE_AB`` still holds ``{Mu, Eu}``, and subtracts ``det`` on CADD at step 35.
The cluster gives the solve the CADD result's ``re >= -2`` beside its sign.
Every later step moved by one, ``ab6`` and ``f`` went to entry 8 to leave entry 9 to ``r``, and a pair takes 85 cycles in place of 84.
The reference model, the specification and the cases changed with it.
The register port's crossing reasons in the sign-off configuration and the func constraints now say what holds the crossing (text only).

Results before and after
------------------------

Bench run ``singular`` (new) plays the three cases and checks ILL_PAIRS = 511 and zero taps besides the model's words.

.. list-table::
   :header-rows: 1

   * - case
     - RTL of a93c98b (model of a93c98b)
     - RTL of 4752dec (model of 4752dec)
   * - ``singular_one``
     - ILL_PAIRS 510, taps 0 to 15 of magnitude 32, {32, 0} to {30, 12}
     - ILL_PAIRS 511, taps 0 to 15 zero
   * - ``singular_twice``
     - ILL_PAIRS 510, the same taps
     - ILL_PAIRS 511, taps zero
   * - ``singular_repeat``
     - ILL_PAIRS 483, tap 8 {150, 742}, components up to 761
     - ILL_PAIRS 511, taps zero

The bench built on the RTL of a93c98b with this commit's bench and cases fails run ``singular`` (BENCH FAIL, 102 mismatches, first ``MISMATCH case singular_one, correction word 0: expected 00000000, got 00200000``); on 4752dec every one of the twelve runs passes.

The other cases change where the third test catches pairs that the first two left:

.. list-table::
   :header-rows: 1

   * - case
     - ILL_PAIRS before / after
     - image rejection after correction, before / after (``model/gen_cases.py``)
   * - ``calib``, ``calib_second``, ``delay0``, ``delay127``, ``count1``, ``saturate``, ``workload``
     - unchanged (62, 72, 74, 77, 511, 391, 34)
     - unchanged
   * - ``solve_range``
     - 498 / 500 (pairs 340 and 360, whose two folds differ by 18 and 16 degrees)
     - 25.9 / 25.9 dB
   * - ``workload_256``
     - 31 / 44
     - 50.0 / 49.5 dB

``model/conditioning_study.py`` counts the pairs solved with independent Gaussian blocks by the ratio of a pair's two bins, with and without the third test:

::

   folds  level  shift  largest A+B  ratio dB: solved with g / without g, of pairs
       2   4000     11       131071  0: 84/84 of 85, 10: 84/84 of 86, 20: 82/83 of 85, 30: 68/83 of 85, 35: 29/73 of 85, 40: 2/53 of 85
       4   4000     11       131071  0: 85/85 of 85, 10: 86/86 of 86, 20: 85/85 of 85, 30: 82/85 of 85, 35: 42/85 of 85, 40: 0/82 of 85
      16   4000     11       131071  0: 85/85 of 85, 10: 86/86 of 86, 20: 85/85 of 85, 30: 84/85 of 85, 35: 78/85 of 85, 40: 1/85 of 85

(three of its six lines.)
Pairs whose bins lie 40 dB apart are no longer solved: their normalized weaker sum ``A'`` is about 3, so their determinant is at most 3, which the residue of a singular pair can also reach.
The first two tests alone solved most of them, from a weaker bin whose statistic is a few LSB over N folds.

The model's self-check ``conditioning`` holds every pair ill-conditioned over one Gaussian block repeated for 1, 2, 4 and 16 folds with a pair's bins 0 to 50 dB apart at three levels and shifts, and holds that the third test makes no pair ill whose sums lie within 20 dB on independent blocks at two levels 40 dB apart (statistics shifts 13 and 0).
With the third test taken out (fault ``residue``) it fails.
The 256-fold bench run takes 4,661,396 cycles, 511 more than before (one cycle a pair).
Sign-off's bench, coverage and mutants (``make bench-signoff``): 12 runs pass, lines 99.7% (1,329 of 1,333), branches 98.4% (377 of 383), mutants 28 of 30 with the two survivors of ``signoff/pending``, control 20 of 20.

Layout run r35
--------------

The RTL change sends the design through the whole flow again, from synthesis.
r35 ran ``make views`` at 7 threads in a work tree of 4752dec with an empty build folder, then ``signoff run --record`` and ``--release`` and the own checks of ``make signoff`` on the work tree moved to e8cd32d, whose later commits change documents, the model's self-check, the views and the sign-off record only.
The flow is 0e51bc0's, so every stage ran with r33's scripts on the new netlist.
GDS and views took 175 minutes (16:29 to 19:24); global route took 110 of them, most in its hold repair, which legalized and routed again after every few of about 100 buffers.

.. list-table::
   :header-rows: 1

   * - slow setup WNS, ns (the flow's own reports)
     - r28 / r33
     - r35
   * - after the tree and its repair
     - -0.291
     - +0.045
   * - end of global route
     - -0.282
     - -0.379
   * - ECO, before the repair
     - +0.175
     - -0.276
   * - ECO, after the repair, changed nets estimated
     - +0.253
     - +0.200
   * - final extraction: slow setup / fast hold
     - +0.225 / +0.086 (r28), +0.200 / +0.084 (r33)
     - +0.179 / +0.113

::

   far driver: u_stat1/wire7697 to u_stat1/u_macro/A_DIN[15] moved from (1251.4, 302.4), 21.2 um past the pin edge, into its channel
   pin hold: 86 of 88 west pins moved
   338 cells changed, 749 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

(r35's ECO log; the repair inserted 70 hold buffers.)
The worst setup path is the register file's operand into ``u_cmac`` ``lower_part[46]``, which lost 21 ps between the ECO's estimate and the routed extraction.

.. list-table::
   :header-rows: 1

   * - sign-off (``signoff run``, r35 with ``--record``)
     - r33
     - r35
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed; ``--release``: SIGNOFF PASS, 31 passed
   * - setup WNS slow, func / shift
     - +0.1995 / +6.857 ns
     - +0.179 / +7.000 ns
   * - hold WNS slow, typical, fast (func)
     - +0.277, +0.179, +0.0837 ns
     - +0.122, +0.122, +0.113 ns
   * - removal WNS fast, shift
     - not read
     - +0.032 ns (``core_rst_n`` into ``u_core_reset`` ``second_stage``)
   * - power, clock, leakage (workload, typical)
     - 23.19, 5.66, 0.067 mW
     - 23.17, 5.64, 0.067 mW
   * - IR drop over the pins, VDD / VSS
     - 0.1785% / 0.145%
     - 0.278% / 0.116%
   * - synthesized cells, cell area
     - 41,371, 708,267 um2
     - 41,423, 707,333 um2
   * - wire length, vias
     - 2,937,456 um, 323,888
     - 2,947,265 um, 323,093
   * - clock skew, port skew
     - 0.561, 0.296 ns
     - 0.364, 0.150 ns

Own checks on r35, each with its failing case:

.. list-table::
   :header-rows: 1

   * - check
     - r35
   * - ``make kit-drc`` (main rules with the SRAMs' layout, 4 processes)
     - pass: no marker outside the SRAMs, the 6,144 markers of the 8 SRAMs equal to their masters alone
   * - ``make ir-check`` (fed from the chip's mesh)
     - fails: VDD 2.30% (27.60 mV) against 1.5%, VSS 0.64%
   * - ``make clock-report``
     - core_clk skew 0.382 ns slow (insertion 1.869 to 2.251 ns), 0.176 ns fast; cfg_clk 0.048 ns
   * - ``make regfile-report``
     - 8,042 cells, 102,610 um2, 670 flops, worst operand path +0.179 ns
   * - ``make scan-check``
     - 9 chains, 4,082 flops, shift through every chain passes
   * - ``make sram-nets``
     - pass, longest 460.4 um (``u_stat1`` ``A_WEN``)
   * - ``make pin-table``, ``make views-check``, ``make check-floorplan``, ``make xcheck``, ``make long-bench``, ``make decap-cap``
     - pass
   * - ``make spare-table``
     - failed on the committed table of r33, whose spares stood elsewhere; ``doc/spare_cells.csv`` was written again from r35's DEF by ``scripts/physical_cells.py`` and then passed

The IR miss is the weakness noted with r33: the Metal1 rail that ends at the core-side halo of ``u_stat2`` beyond its last via stack now carries ``clkbuf_core_clk_2_982`` at (1264.56, 611.85) um, and the node under it reads 1.172 V from the mesh.
r29 read 3.77% on the same rail under another clock buffer.
A strap or via stack at the rail's end, or a blockage that keeps clock buffers off it, needs a flow change and another run, and was not made.
The setup WNS is 6 ps short of release 1.1's +0.185 ns, while slack at least 0 holds at every corner in both modes.

The decaps are 64,759 ``sg13g2_decap_8`` and 9,400 ``sg13g2_decap_4`` (890,713 um2, 2,465 pF by ``make decap-cap``'s figures, 55.0 uW), with 52,223 plain fill cells; the 611 spares and 188 ties are those of every earlier layout in count, cell and area.

.. image:: r35_routed.png

Not run on r35: ``make signoff`` from a clean checkout, and the kit's extra rules (``make kit-drc-full``), which were started after sign-off and had not ended when this record was written.
