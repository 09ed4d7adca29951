Skylark-IQC specification
=========================

Skylark-IQC estimates the transmit IQ imbalance and LO leakage of one transmit chain and computes the correction that the front end's widely linear prefilter applies: 16 complex taps on the conjugate path and an I/Q DC offset.
It is one flat hard macro, ``skylark_iqc``, on IHP SG13G2.
The compute clock runs at 122.88 MHz, four times the 30.72 Msps sample rate.
Ports, registers and the visible behaviour at them are given in the Skylark-IQC interface document.
The reference model in ``model/`` implements every rule below and is bit-exact with the RTL.

Operation
---------

A calibration run is started by writing the start bit.
The engine copies the run settings into working registers, then repeats a fold for each of N capture pairs and ends with a solve.
N is the count field plus one, so it is 1 to 256.

Each fold contains three phases:

1. Capture of one reference block and one loopback block of 1,024 samples each.
2. Forward FFT of both blocks, in place.
3. Accumulate, which folds every bin pair of the two spectra into seven running sums.

After the last fold the solve forms the image-correction spectrum and the LO estimate, the FFT engine transforms the spectrum back, 16 taps and the DC offset are extracted into the tap registers, and the taps are sent on the correction output.
The run then ends with the done flag and the interrupt.

Number formats
--------------

All data is two's complement.
A complex value is written ``{re, im}``.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - stream sample
     - 12 + 12 bits
     - integer
   * - block sample, FFT bin, correction bin in the banks
     - 16 + 16 bits
     - a sample is stored as ``{ref_i, 4'b0000}``, so the 12-bit value is left-justified
   * - register-file entry, sum, product
     - 18 + 18 bits
     - integer or Q15, as stated for each step
   * - twiddle factor
     - 16 + 16 bits
     - Q15
   * - tap
     - 16 + 16 bits
     - Q15
   * - DC offset
     - 16 + 16 bits
     - the units of a block sample

Three operators are used throughout.

``rne(v, n)``
   Convergent rounding of the integer ``v`` divided by ``2**n``: the nearest integer, with ties to the even one.
   ``rne(v, 0)`` is ``v``.
``satW(v)``
   Saturation to a W-bit signed range, ``-2**(W-1)`` to ``2**(W-1) - 1``.
``parity(n)``
   The XOR of the ten bits of an index.

Operations on a complex value apply to each component separately unless a product is taken.
Products are exact before rounding.

Capture
-------

The capture phase of a fold opens when the sequencer enters it.
The first cycle in that phase with ``ref_valid`` high is the capture origin.
Reference samples are taken at the origin and at every later ``ref_valid`` until 1,024 are written.
Loopback samples are counted from the origin, with a ``fb_valid`` in the origin cycle counted first.
The first D of them are skipped and the next 1,024 are written, where D is the delay setting (0 to 127).
A valid before the origin is ignored.
The streams may pause for any number of cycles and valids may come in consecutive cycles.
The phase ends when both blocks are complete.

Sample ``n`` (0 to 1023) of a block is written to bank ``parity(n)`` of its bank pair, at word ``n[9:1]``.
The two operands of every radix-2 butterfly then lie in different banks.
Bins ``k`` and ``1024 - k`` of a pair share a bank in 170 of the 511 pairs, so the accumulate reads them in separate cycles.

FFT
---

The FFT engine transforms a block in place with a radix-2 decimation-in-frequency algorithm of ten stages.
Stage ``s`` (0 to 9) has the span ``L = 512 >> s``.
For every group start ``g`` (a multiple of ``2L``) and every ``j`` from 0 to ``L - 1`` it takes the positions ``i0 = g + j`` and ``i1 = i0 + L`` and the twiddle exponent ``e = j << s``.
With ``a`` and ``b`` the values at ``i0`` and ``i1``, ``h`` the shift bit of stage ``s`` and ``w`` the twiddle factor, the butterfly writes:

.. code-block:: text

   x[i0] = sat16(rne(a + b, h))
   x[i1] = sat16(rne((a - b) * w, 15 + h))

The sum and difference are 17 bits wide and the product is exact.
With every stage shifted, the first stage saturates only when both components of a sample exceed about 1,448 at the 12-bit input, because the rotation can bring one component to the square root of two times full scale.
In the forward transform the shift bits come from the working copy of the shift schedule (bit ``s`` of the setting is stage ``s``).
The inverse transform shifts in every stage, which makes it the exact inverse DFT in scale.

The output is in bit-reversed order, so bin ``k`` is at position ``bitrev10(k)``.
Because bit reversal keeps the parity, bin ``k`` lies in bank ``parity(k)`` at word ``bitrev10(k)[9:1]``.

Twiddle factors
~~~~~~~~~~~~~~~

For ``e`` from 0 to 511 the table holds

.. code-block:: text

   c[e] = min(32767, round(32768 * cos(2 * pi * e / 1024)))
   s[e] = min(32767, round(32768 * sin(2 * pi * e / 1024)))

rounded to the nearest integer.
No entry lies within 0.001 of a tie.
The forward transform uses ``w = {c[e], -s[e]}`` and the inverse uses ``w = {c[e], s[e]}``.
The RTL computes the table at elaboration by a constant function, and the model checks each entry.

Arithmetic units
----------------

The execution cluster contains a register file of 12 entries (RF_ENTRIES, which may be 12 to 24) of 36 bits, each an 18-bit real and an 18-bit imaginary part, with three units around it.
Twelve entries, the smallest size allowed, bring the netlist nearest to the estimate of about 32,000 cells (runs r01 and r02).
The planned size is therefore the trial synthesis at 12 entries, 41,400 cells (41,371 in runs r10 and r11, 38,064 of them logic cells and the rest buffers and tie cells from synthesis), and the synthesized netlist may have at most 1.5 times as many.
The solve's entry allocation holds for any size from 12 to 24, and the last entry keeps the DC offset until the tap extraction.

CMAC
~~~~

CMAC takes operands ``a`` and ``b``, an accumulator ``c`` and a shift ``n`` from 0 to 63, and forms a product ``p`` in one of three modes:

.. list-table::
   :header-rows: 1

   * - mode
     - ``p.re``
     - ``p.im``
   * - MUL
     - ``a.re*b.re - a.im*b.im``
     - ``a.re*b.im + a.im*b.re``
   * - MULC (``a`` times the conjugate of ``b``)
     - ``a.re*b.re + a.im*b.im``
     - ``a.im*b.re - a.re*b.im``
   * - MAG2 (two squared magnitudes)
     - ``a.re*a.re + a.im*a.im``
     - ``b.re*b.re + b.im*b.im``

The product is rounded and saturated to 18 bits, ``q = sat18(rne(p, n))``.
With accumulation the result is ``sat18(c + q)``, otherwise it is ``q``.
In the text below, ``MUL_n(a, b)`` stands for ``sat18(rne(a*b, n))`` and likewise for the other modes.
A dependent CMAC issue can follow six cycles after the issue that produces its operand.

The shift comes either from the schedule or from the exponent ``E`` of a RECIP result, as ``clamp(E + k, 0, 63)`` with a signed constant ``k`` of the schedule.
A RECIP result holds ``E`` in its imaginary part, so when it is the ``b`` operand of such an issue CMAC takes its imaginary part as zero, and the product is ``MUL(a, {M, 0})``.

CADD
~~~~

CADD forms ``ADD(a, b) = sat18(a + b)``, ``SUB(a, b) = sat18(a - b)``, ``CONJ(a) = {a.re, sat18(-a.im)}`` and ``NEG(a) = sat18(-a)``.

RECIP
~~~~~

RECIP takes the real part ``x`` of its operand and returns a mantissa ``M`` and an exponent ``E`` with ``1/x`` close to ``M * 2**-E``.

- For ``x`` from 1 to 131071, the leading-sign count ``z`` is the left shift that places the leading one of ``x`` at bit 16, so ``x * 2**z`` lies in ``[2**16, 2**17)``.
  Then ``M = floor((2**33 - 1) / (x * 2**z))`` and ``E = 33 - z``.
  ``M`` lies in ``[65536, 131071]`` and ``E`` in ``[17, 33]``.
- For ``x`` of zero or below, ``M = 0`` and ``E = 0``.

The result is written as ``{M, E}``, the exponent zero-extended in the imaginary part.

Register file
~~~~~~~~~~~~~

The register file has six read ports (three for CMAC, two for CADD, one for RECIP) and three write ports (one for each unit).
An operand read takes one cycle and includes the bypass from the three units' results.
Loads from the bank read registers, the statistics read register and the constants enter through a multiplexer on the CMAC write port.
Stores to the banks and to the tap registers leave through the second CADD read port.
When two write ports address the same entry in one cycle, CMAC wins over CADD and CADD over RECIP.
The sequencer's schedules never do this.

Accumulate
----------

Pair ``p`` (0 to 511) holds bins ``k = p`` and ``m = 1024 - p``, except that pair 0 holds bins 0 and 512.
``X`` is the reference spectrum and ``Y`` the loopback spectrum, each bin sign-extended to 18 bits.
With ``n`` the working statistics shift, each fold forms seven products:

.. list-table::
   :header-rows: 1

   * - sum
     - product
   * - A
     - ``{MAG2_n(X[k], X[m]).re, 0}``
   * - B
     - ``{MAG2_n(X[k], X[m]).im, 0}``
   * - C
     - ``MUL_n(X[k], X[m])``
   * - P
     - ``MULC_n(Y[k], X[k])``, and in pair 0 ``MUL_n(Y[0], {32768, 0})``
   * - Q
     - ``MUL_n(X[m], Y[k])``
   * - S
     - ``MULC_n(Y[m], X[m])``
   * - T
     - ``MUL_n(X[k], Y[m])``

A and B come from one MAG2 issue, so a pair takes six CMAC issues.
In the first fold of a run each sum is set to its product.
In every later fold the product is added with 18-bit saturation of each component.
So a run never depends on what the statistics memories held before it.

The seven sums of pair ``p`` form one 256-bit word at address ``p`` across the four statistics memories.
Sum ``j`` (A = 0, B = 1, C = 2, P = 3, Q = 4, S = 5, T = 6) occupies bits ``36j + 35`` to ``36j``, with the real part in the upper 18 bits.
Bits 255 to 252 are zero.
Memory ``u_stat0`` holds bits 63 to 0, ``u_stat1`` bits 127 to 64, and so on.

Solve
-----

The solve runs once, after the last fold, over the pairs in order from 0 to 511.
It finds the image-correction bins ``W[k] = -G[k] / H[k]``, where ``H`` and ``G`` are the least-squares coefficients of the loopback on the reference and on the conjugate of its mirror:

.. code-block:: text

   Y[k] = H[k] X[k] + G[k] conj(X[m])

The normal equations of bin ``k`` have the matrix ``[[A, conj(C)], [C, B]]`` and the right-hand side ``[P, Q]``, and those of bin ``m`` have ``[[B, conj(C)], [C, A]]`` and ``[S, T]``.
The determinant cancels in the ratio, but it decides whether the pair is solved at all.

Pair normalization
~~~~~~~~~~~~~~~~~~

Every sum of pair ``p`` (1 to 511) is first scaled so that ``A + B`` becomes ``2**15``.
This keeps each pair's precision whatever its power.

.. code-block:: text

   u       = ADD(A, B)
   Mu, Eu  = RECIP(u)
   Z'      = MUL_su(Z, {Mu, 0})     for Z in A, B, C, P, Q, S, T,  su = clamp(Eu - 15, 0, 63)

Conditioning
~~~~~~~~~~~~

.. code-block:: text

   ab      = MUL_15(A', B')
   c2      = MAG2_15(C', C')
   det     = SUB(ab, c2)
   ab6     = MUL_21(A', B')
   f       = SUB(ab6, det)
   power   = MUL_16(A, B)
   floor   = NEG(power)
   r       = MUL_sr({N, 0}, {Mu, 0})    sr = clamp(Eu - 16, 0, 63)
   g       = SUB(r, det)

The pair is ill-conditioned when ``f.re`` or ``floor.re`` is zero or positive, or when ``g.re`` is -2 or more.
Only the real parts of ``det``, ``f``, ``floor`` and ``g`` are used.
The first test finds a normalized determinant no larger than 1/64 of ``A'B'``, a pair whose reference bins were nearly proportional from fold to fold.
The second finds pairs whose raw sums have ``AB`` of ``2**15`` or less, too coarse to solve.
The third finds pairs whose determinant the rounding alone can explain.
When every fold captures the same block, and always with N = 1, ``AB - |C|^2`` is zero but for the rounding of each product to an integer at the statistics shift, which leaves at most about ``1.21 N (A + B)`` in it.
Normalization scales that to ``1.21 N 2**15 / (A + B)``, and the rounding of the normalized sums, of ``ab`` and of ``c2`` adds less than 2 where the first test does not already apply.
``r`` is ``2N 2**15 / (A + B)`` rounded, so ``r + 2`` lies above both, and every pair of such a run is ill-conditioned whatever the ratio of its two bins.
A pair whose blocks are independent keeps a determinant near ``ab (1 - 1/N)``, and it is solved when that stands above ``r + 2``.
With the statistics shift set so that the largest sums come near ``2**17``, this holds for most pairs whose bins are up to 30 dB apart.
A pair whose weaker bin lies 40 dB or more below its mirror has ``A'`` of about 3 and ``det`` of at most 3, which the residue can reach, so with ``A + B`` below ``2**17`` it is ill-conditioned in every run.
An ill-conditioned pair gets ``W[k] = W[m] = 0`` and is counted in the ill-pair count, which the status registers report.
Otherwise the determinant's reciprocal is formed:

.. code-block:: text

   Md, Ed  = RECIP(det)             sd = clamp(Ed - 15, 0, 63)

Bin solution
~~~~~~~~~~~~

For bin ``k``:

.. code-block:: text

   N       = SUB(MUL_15(C', P'), MUL_15(A', Q'))
   D       = SUB(MUL_15(B', P'), MULC_15(Q', C'))
   H       = MUL_sd(D, {Md, 0})
   G       = MUL_sd(N, {Md, 0})
   h2      = MAG2_15(H, H)
   Mh, Eh  = RECIP(h2)              sh = clamp(Eh - 15, 0, 63)
   w0      = MULC_15(G, H)
   W[k]    = MUL_sh(w0, {Mh, 0})

For bin ``m`` the same steps use ``N = SUB(MUL_15(C', S'), MUL_15(B', T'))`` and ``D = SUB(MUL_15(A', S'), MULC_15(T', C'))``.
``H`` is the loopback gain in Q15 and ``G`` is the negated image coefficient in Q15, so ``W`` comes out in Q15.
The loopback gain must stay below 2 (6 dB) for ``h2`` to fit, which the front end's loopback attenuator guarantees.

Each correction bin is written as ``{sat16(W.re), sat16(W.im)}`` to the reference bank pair at its natural position, bank ``parity(k)`` and word ``k[9:1]``.

Pair 0 and the LO estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~

Bins 0 and 512 are their own mirrors and carry no image information, so the solve writes ``W[0] = W[512] = 0``.
Pair 0's sums other than P are formed like those of every pair and are not used.
Pair 0's sum P holds the loopback's bin 0 scaled by ``2**15``, from which the LO estimate is taken.
With ``N`` the number of folds, ``n`` the statistics shift and ``ns`` the number of shifted stages in the forward shift schedule:

.. code-block:: text

   Mn, En  = RECIP({N, 0})
   lo      = MUL_s0(P, {Mn, 0})     s0 = clamp(En + 25 - n - ns, 0, 63)
   dc      = NEG(lo)

``lo`` is the mean of the loopback samples in block-sample units, independent of N and of the shift schedule.
The DC offset is ``{sat16(dc.re), sat16(dc.im)}``, the LO leakage estimate negated and referred to the loopback.
The front end divides it by its own loopback gain before it adds it to the transmit path.
The reference stream is taken to have no DC content.
Pair 0's P saturates unless N times the loopback's bin 0 stays below ``2**(n + 2)`` block-sample units, which sets a lower bound on the statistics shift for a given leakage.

Inverse FFT and taps
--------------------

The FFT engine then transforms the correction spectrum in the reference bank pair with the inverse twiddles and a shift in every stage.
The time response ``w[t]`` ends at position ``bitrev10(t)``.
Tap ``i`` (0 to 15) is ``w[(i - 8) mod 1024]``, the conjugate-path coefficient at lag ``i - 8``, so the prefilter's direct path carries a delay of 8 samples.
Index 16 is the DC offset.
The 17 words are loaded into the tap registers in index order and then sent on the correction output.

Schedule and throughput
-----------------------

A fold must take at most 18,432 ``core_clk`` cycles with the streams at one sample in four cycles and D = 127.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - capture, D = 127
     - (1024 + 127) x 4 = 4,604
   * - forward FFT of both blocks, one butterfly a cycle, stage drains
     - 10,240 + at most 200
   * - accumulate, six cycles a bin pair, pipeline fill
     - 3,072 + at most 50
   * - sequencer transitions
     - at most 50
   * - total
     - at most 18,216

The two blocks are transformed together: while the butterfly reads one bank pair it writes the other, so each single-port bank makes one access a cycle.
In the accumulate each pair has a fixed six-cycle slot with its six CMAC issues.
Its four bank reads are scheduled statically even when ``k`` and ``m`` fall in one bank, and its statistics word is read once and written once.
The sums go from the statistics read register through CMAC to the statistics write register without passing through the register file.

The solve, the inverse FFT and the tap extraction run once a calibration and have no throughput target.
Their length is stated by the RTL's schedule and measured by the testbench.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func period
     - shift period
     - contents
   * - ``core_clk``
     - 8.138 ns
     - 40 ns
     - capture, FFT, cluster, sequencer, register bank, taps, SRAMs
   * - ``cfg_clk``
     - 20 ns
     - 40 ns
     - register port front end

The SDC period of ``core_clk`` is 8.138 ns, slightly faster than 122.88 MHz.
The clocks are asynchronous.
Each has an active-low reset, asserted asynchronously and released through a two-stage synchronizer in its own domain.
In ``test_mode`` the synchronizer is bypassed so that the pin controls the reset.

A compute reset (``core_rst_n``) aborts a run and returns the register bank, the working settings, the status, the tap registers and ``corr_valid`` to their reset values.
The memories keep their contents, which no later run reads before writing.
The correction output's index and data keep their last values, so a receiver that samples them while the reset asserts sees one whole word or ``corr_valid`` low.
A control reset (``cfg_rst_n``) clears only the register port front end and ``reg_irq``.
A run in progress continues.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The front end turns a four-phase access on the register port into a request level ``xreq`` towards ``core_clk``.
The compute side answers with an acknowledge level ``xack``.
The address, write flag and write data are held in ``cfg_clk`` registers without reset that load only when a request is accepted, and the read data is held in a ``core_clk`` register without reset that loads only when a read is performed.
Both synchronizers of the handshake have two stages and no reset, and neither has ``xack``.

- The front end accepts a request when ``reg_req`` is high, it is idle and its synchronized ``xack`` is low.
  It then raises ``xreq``.
- The compute side copies the held request into its own registers when it sees ``xreq`` high and ``xack`` low and its reset is released, performs the access in the next cycle, and raises ``xack`` at the end of that cycle.
  The copy keeps the register bank's decode and read multiplexer out of the crossing, so only a register-to-register path crosses.
- The front end drops ``xreq`` as soon as it sees ``xack``, takes the read data into its own register and raises ``reg_ack``.
- The compute side drops ``xack`` when it sees ``xreq`` low, whether or not it is in reset.
- ``reg_ack`` falls when ``reg_req`` is low.

A compute reset leaves ``xack`` as it was, so an access acknowledged before the reset completes with the data of that moment and is never performed twice.
A request that arrives during a compute reset is held and performed in the first cycle after the reset ends.
A control reset drops ``xreq`` and ``reg_ack``.
A request that the compute side had already seen can still be performed, with the held address and data, and its acknowledge is then lost.
After a control reset the front end accepts no request for four ``cfg_clk`` cycles, which covers the compute side's answer to a request cut by the reset, and then waits for ``xack`` to be low.
A request raised in the first cycle after the reset is therefore served correctly, only later.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - 122.88 MHz and 50 MHz
   * - ``shift``
     - 1
     - 1
     - both 25 MHz

Every flip-flop except a synchronizer's first stage is replaced by a scan flip-flop.
Chains 0 to 7 are on ``core_clk`` and chain 8 is on ``cfg_clk``.
Clock gates are instantiated through one wrapper with the test enable on ``scan_en``: one gate per register-file entry, per unit pipeline, per SRAM capture register and per register group that loads on an enable.

Floorplan
---------

The die is 2069.28 x 1477.98 um (3.058 mm2), a rectangle of 1.4:1, fixed at RTL freeze.
It was sized so that the frozen netlist fills 52% of the core less the keep-out.
Utilization is the area of the synthesized cells before scan replacement, without the buffers that synthesis inserts, plus the macro area, over the core area less the keep-out.
The keep-out takes the north-east quarter of the die's width by a third of its height, so the usable core is close to 11/12 of the core.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area, frozen netlist
     - 507,517 um2
   * - macro area, four 512x32 and four 512x64
     - 4 x 79,720 + 4 x 150,102 = 919,289 um2
   * - die
     - 2069.28 x 1477.98 um, with the core 10.08 um in from the sides and 11.34 um from the top and bottom
   * - core
     - 2049.12 x 1455.30 um, 2,982,084 um2
   * - keep-out
     - x from 1551.96 um, y from 985.32 um
   * - core less keep-out
     - 2,737,940 um2
   * - utilization at floorplan
     - 52.1%

The four reference and loopback banks form a stack on the west edge and the four statistics memories a stack on the east edge, each with its pin edges facing a channel that opens toward the centre.
From the bottom a stack is MX, channel, R0, a gap, then MX, channel, R0, so that the second and third macros face each other with their top edges.
The channels start at 80 um and are narrowed until their pin edges clear the supply rails of the rows, which gives 78.56 um for the lower and 79.38 um for the upper channel.
With the gap of 3.78 um a stack is 4 x 191.34 + 78.56 + 79.38 + 3.78 = 927.08 um high.
The east stack must fit under the keep-out, which needs two thirds of the die height to be at least the core's bottom margin plus the stack plus 10 um, that is 948.42 um against the 985.32 um that the die gives.
The stacks have no halo on their top edges, which carry no pins, and a 4 um hard halo on the edge that faces the core.

Two macros that face each other across an edge without pins stand apart by at least the widest spacing rule between the shapes that the kit's SRAM layout puts at that edge, rounded up to a whole number of rows.
The layout ends NWell at its top edge and Metal2 0.025 um inside it, so NW.b1 (1.80 um of PWell between NWells) is the widest rule there, and the gap is one row, 3.78 um.
A whole number of rows leaves the upper pin edge as clear of the rails as without the gap.
A hard blockage covers each gap, and no row reaches into it.
Release 1.0 abutted these edges, where the kit's full deck found 1,936 M2.b markers (run r23, design review G8).

The A_DOUT capture flip-flops and the SRAMs' tie cells are placed in the channels at the pins that they serve.
The execution cluster sits in the centre with the register file in its middle, and the FFT butterfly between the cluster and the west stack.
The stream and correction pins are on the west edge above the west stack, and the register port, clocks, resets and test pins on the south edge between the stacks.
The pins keep release 1.0's positions, which the integration notes publish: the west pins stand as they did when the west stack was one row lower, and a change to the stacks moves no pin.

The power grid uses Metal1 rails and vertical TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um, which are also the block's VDD and VSS pins.
Where a rail ends at the core's edge, a macro's halo or the keep-out more than 10 um beyond a via stack of its rail, one more strap of that rail stands just inside the end, with via stacks only to the rails that end there, so that no cell sits on a rail end fed along the rail alone.
Metal5 straps cross the SRAMs' Metal4 supply pins.
Signals use Metal2 to Metal5, and TopMetal2 is left to the chip.
The fill is the kit's decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) wherever one fits, with plain fill cells in the rest, and it is placed before detailed routing.
The channels take plain fill only, so that the capture flip-flops and hold buffers there keep their pin access.

Spare cells are placed in 47 groups on a grid of 160 x 190 um over the logic region, outside the stacks with their channels and halos, the mouths of the east channels and the keep-out.
A group holds two ``sg13g2_inv_1``, one ``sg13g2_inv_2``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_nand3_1``, one ``sg13g2_a21oi_1``, one ``sg13g2_o21ai_1``, one ``sg13g2_mux2_1``, one ``sg13g2_xor2_1`` and one ``sg13g2_sdfrbpq_1``, the scan flip-flop of the design.
Every input, the flip-flop's clock and reset included, is tied low through four ``sg13g2_tielo`` cells of the group, each driving at most eight pins, and every output is open.
The spares are about 1.4% of the logic cells, for a functional fix in metal alone.

Metal density and fill
----------------------

The kit's density rules are global rules of the chip and rules over 800 x 800 um windows of it, and the macro is not filled.
Run r12 measured the routed layout of run r11 against them, with the macro's outline as the chip.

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

Every layer but GatPoly is below its minimum, and no layer is over its maximum.
Fill inside the macro could raise Metal1 to Metal5, but not TopMetal2, which belongs to the chip, nor TopMetal1 without crowding the straps of the grid, and Activ would need fill cells in every free row.
The macro therefore leaves fill to the chip, whose fill covers the macro on every layer but never enters the keep-out.
The LEF abstract carries obstructions only where the macro has metal, so the fill tool sees the free space, and the integration notes give these densities.
The full sign-off run does not check density, since the macro alone cannot meet the global rules on TopMetal2.

Clock tree
----------

Both trees are built under the kit's fanout limit of 8.
Clock gates are instantiated through ``iqc_clock_gate`` with the test enable on ``scan_en``.

The flow builds each tree from its sinks up.
The sinks of one height are grouped eight at a time by bisecting their positions, and each group gets a buffer at its centre, so that a leaf spans at most 200 um.
Each clock gate is moved to the centre of its subtree and drives a single buffer beside it, since ``sg13g2_slgcp_1`` is of the smallest drive.
A gate then enters the tree above it at the height of its own subtree, so that every register lies the same number of cells below the clock pin.
The pin drives one root buffer beside it.
Branches that reach their latest sink early are then slowed, from the root down, by a smaller buffer or a delay buffer at their input, until no branch is more than 30 ps early or no step helps.
The balancing reads the wires from placement estimates. Once routed and extracted, those estimates prove wrong by an amount that differs from branch to branch (about 0.08 ns, one standard deviation, at the sinks), so the 0.12 ns of skew at the tree stage reads 0.41 ns at the slow corner after routing (run r15).
Neither fixing the clock's layers (run r18) nor balancing once more on the extraction (run r19) lowered it.
Balancing the routed tree by drive strength on its own extraction (runs r21 and r22) gave 0.29 ns only with the changed nets' wires kept, at a longer insertion delay and with less setup margin, so the flow keeps the tree as described (design review item C5).

The stock tree builder is not used.
It built a binary tree under each of the 54 clock gates, took the gates as sinks of a separate tree and padded the faster tree with delay chains at the root, which gave 1,321 buffers on up to 16 levels (run r11).

RTL freeze
----------

The RTL was frozen at the register-port copy stage of design review item D2 (commit f05f389, the RTL of runs r04 to r33), with the die given under Floorplan.
The full sign-off runs r09 and r10 in both modes found no miss whose fix needs an RTL change.
It has changed once since, at commit 4752dec, which adds the solve's residue test (design review item H8).
A later change to ``rtl/`` needs a reason from a report, a review item or a failing test, and the design review records it with that reason.
