Skylark-IQC interface
=====================

This document states what is seen at the ports and registers of ``skylark_iqc``.
The function behind them is in the Skylark-IQC specification.
All port timing is in mode ``func``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - compute clock, 122.88 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - compute reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 50 MHz at most
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     - register port reset, active low
   * - ``ref_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - reference sample valid
   * - ``ref_i``, ``ref_q``
     - in
     - 12 each
     - ``core_clk``
     - west
     - reference sample
   * - ``fb_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - loopback sample valid
   * - ``fb_i``, ``fb_q``
     - in
     - 12 each
     - ``core_clk``
     - west
     - loopback sample
   * - ``corr_valid``
     - out
     - 1
     - ``core_clk``
     - west
     - correction word valid
   * - ``corr_index``
     - out
     - 5
     - ``core_clk``
     - west
     - 0 to 15 for a tap, 16 for the DC offset
   * - ``corr_i``, ``corr_q``
     - out
     - 16 each
     - ``core_clk``
     - west
     - correction word
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - south
     - access request
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``cfg_clk``
     - south
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - south
     - access acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - south
     - read data, valid while ``reg_ack`` is high after a read
   * - ``reg_irq``
     - out
     - 1
     - ``cfg_clk``
     - south
     - interrupt, active high
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - reset synchronizer bypass
   * - ``scan_in``
     - in
     - 9
     -
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     -
     - south
     - scan chain outputs, low in the RTL

Input delays are 3.66 ns on the streams and 10 ns on the register port, and output delays are 3.26 ns on the correction output and 10 ns on the register port, all against the mean clock arrival at the port registers.

Sample streams
--------------

A sample is taken in each ``core_clk`` cycle with its valid high.
The front end sends one sample in four cycles, and the capture also accepts gaps of any length and valids in consecutive cycles.
The two valids are independent.
The rules for which samples form a block are in the Capture section of the specification.
Samples outside a capture phase are ignored.

Capture phases
~~~~~~~~~~~~~~

Every capture phase opens in a cycle fixed by the START write or by the end of the previous capture, so the samples that form each block follow from the valids at the ports alone.
A valid belongs to the ``core_clk`` cycle at whose end it is sampled.

- The capture phase of the first fold opens in the second cycle after the cycle that performs the START write, which is the first cycle in which STATUS.BUSY reads 1.
  The cycle that performs a register access is given in the Register port crossing section of the specification.
- The capture phase of every later fold opens 13,393 cycles after the cycle of the sample that completed the previous capture.
  That sample is the last one written to either block, the 1,024th reference sample or the loopback sample D + 1,024 counted from the origin, whichever came later.

The forward FFT and the accumulate take the same number of cycles in every fold, whatever the data and the settings, so the second interval never changes.
A valid in the opening cycle counts, and the origin is the first cycle from the opening on with ``ref_valid`` high.
A valid in an earlier cycle is ignored, the cycle just before the opening included.

With both valids in the same cycle once every four cycles and D = 127, a fold whose origin is sample ``n`` completes its loopback block with sample ``n + 1150``.
The next capture phase opens 13,393 cycles after that sample, one cycle after sample ``n + 4498``, so the next origin is sample ``n + 4499`` and a fold takes 4 x 4,499 = 17,996 cycles.

Correction output
-----------------

At the end of a run the 17 correction words are sent on consecutive ``core_clk`` cycles with ``corr_valid`` high and ``corr_index`` counting from 0 to 16.
Indices 0 to 15 are the taps and index 16 is the DC offset.
The receiver must apply a tap set only when it has taken the word with index 16.
STATUS.BUSY falls and STATUS.DONE rises together in the third cycle after the one that sends the word with index 16.
A STATUS read performed in that cycle or later returns DONE set and BUSY clear, and one performed in an earlier cycle of the run returns BUSY set and DONE clear.
A compute reset during the burst clears ``corr_valid`` at once and leaves index and data unchanged, so the set is incomplete and is ignored.
Outside a burst ``corr_valid`` is low and index and data hold their last values (unknown before the first burst).

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``:

1. The master drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises ``reg_req``.
2. ``skylark_iqc`` performs the access in the compute domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master lowers ``reg_req``. It may change the address and data from then on.
4. ``skylark_iqc`` lowers ``reg_ack`` in the next cycle. The master raises ``reg_req`` again only after it has seen ``reg_ack`` low.

At the rated clocks, ``reg_ack`` rises at the fourth ``cfg_clk`` edge after the one that first samples ``reg_req`` high, or one edge later when a synchronizer resolves late.
``reg_addr`` is a word address.
An address with no register reads as zero and ignores writes.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x00
     - CONTROL
     - [0] START
     - W
     - 0
     - writing 1 starts a run when idle; reads as 0
   * -
     -
     - [1] IRQ_ENABLE
     - RW
     - 0
     - ``reg_irq`` follows DONE when set
   * - 0x01
     - STATUS
     - [0] BUSY
     - RO
     - 0
     - a run is in progress
   * -
     -
     - [1] DONE
     - RW1C
     - 0
     - set when a run has sent its correction burst, in the cycle that BUSY falls (see Correction output)
   * -
     -
     - [2] START_IGNORED
     - RW1C
     - 0
     - set when START was written while BUSY
   * -
     -
     - [16:8] FOLDS
     - RO
     - 0
     - folds completed in the current or last run; cleared when a run starts; a fold counts from the 13,393rd ``core_clk`` cycle after the cycle of the sample that completed its capture
   * - 0x02
     - DELAY
     - [6:0]
     - RW
     - 0
     - loopback delay D in samples
   * - 0x03
     - COUNT
     - [7:0]
     - RW
     - 0
     - number of folds N minus one
   * - 0x04
     - FFT_SHIFT
     - [9:0]
     - RW
     - 0x3FF
     - forward FFT shift schedule, bit s for stage s
   * - 0x05
     - STAT_SHIFT
     - [5:0]
     - RW
     - 8
     - right shift of every accumulate product
   * - 0x06
     - ILL_PAIRS
     - [9:0]
     - RO
     - 0
     - ill-conditioned pairs found by the last solve, out of 511; keeps the previous count until this run's solve ends, then changes once, before DONE is set
   * - 0x10 to 0x20
     - TAP0 to TAP16
     - [31:16] I, [15:0] Q
     - RO
     - 0
     - correction words of the last run, index = address - 0x10

Unused bits read as zero and ignore writes.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write to DELAY, COUNT, FFT_SHIFT or STAT_SHIFT during a run
     - the register takes the value and reads it back; the run goes on with the settings copied at its start, and the new value applies to the next run
   * - START written while BUSY
     - ignored; START_IGNORED is set and the run goes on unchanged
   * - START written with DONE set
     - a new run starts; DONE stays set until cleared
   * - read of TAP0 to TAP16 while a run loads the tap registers
     - each word is either the old or the new value, never a mix; all are new once DONE is set
   * - write of 1 to DONE performed in the cycle before the one in which DONE first reads 1
     - DONE stays set; a write of 1 performed in the cycle in which DONE first reads 1 clears it
   * - two register-file writes to one entry in one cycle
     - never scheduled; CMAC wins over CADD and CADD over RECIP
   * - access during a compute reset
     - held, and performed in the first compute cycle after the reset ends, on the reset values
   * - access whose ``reg_ack`` was raised before a compute reset
     - completes with the data of that moment and is not performed again
   * - compute reset asserted in the cycle that performs an access
     - the access completes; a write may be lost to the reset and a read returns the old value or the reset value
   * - control reset during an access
     - ``reg_ack`` and ``reg_irq`` fall; a write that the compute side had already seen can still take effect
   * - request held high through a control reset
     - taken again as a new access, so a write cut by the reset may be performed twice
   * - request in the first cycle after a control reset
     - accepted four cycles later, once any access cut by the reset has finished, and completes correctly
   * - request in the first cycle after a compute reset
     - performed on the reset register values and completes correctly

Interrupt
~~~~~~~~~

``reg_irq`` is high while DONE and IRQ_ENABLE are both set, delayed by one ``core_clk`` register, a two-stage synchronizer and one ``cfg_clk`` register.
It falls after DONE is cleared by a write of 1, and during a control reset.

Resets
------

Both resets may be asserted at any time.
At power-up both must be asserted together, and each must stay low for at least four cycles of its own clock.
