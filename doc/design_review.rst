Design review
=============

The plan was reviewed against the requirements before design work began,
and again later by working concrete cases through it. Every finding below
was accepted and fixed in the specification. Each row names the bench run,
assertion or flow run that fails on the fault. Bench runs are named by their
plusargs (``+test=...``) and listed in :doc:`verification`.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The weights are real, so each carrier's filter has zero phase and
       circular convolution corrupts both ends of the IFFT block. Keeping the
       second half leaves about -15 dB of wrapped error in the last sample.
     - high
     - Keep samples ``M/4`` to ``3M/4 - 1`` (:doc:`datapath`, Kept
       samples).
     - ``+test=sizes``: a 32-bin carrier against a direct linear-convolution
       reference within the tolerance stated in the case. The generator
       shows that the wrong half fails it.
   * - R2
     - The decimation-in-frequency IFFT emits samples in bit-reversed order,
       so taking the last positions takes the wrong samples in the wrong
       order.
     - high
     - Keep by ``bitrev(p)``, write at ``base + bitrev(p) - M/4``, queue
       after position ``M - 1``.
     - ``+test=sizes``: carriers of every size from 4 to ``IFFT_POINTS``,
       checked word by word against the model.
   * - R3
     - Bins 128 to 255 are negative frequencies. An unsigned bin number gives
       a carrier at bin 248 about 18 degrees of ramp error at 0.05 sample of
       delay, a step inside a carrier that crosses bin 128, and a wrong
       settled slope for a pilot above bin 127.
     - high
     - ``signed(k)`` everywhere in the bin domain, incremental phase with a
       correction at the 127 to 128 crossing.
     - ``+test=upper``: carriers above bin 127 and one across bin 128
       against a floating-point fractional delay, and a pilot above bin 127.
       The generator shows that unsigned bins fail the tolerance.
   * - R4
     - ``presetn`` released while ``rst_n`` is low leaves ``pready`` low
       for ever; a lone ``presetn`` pulse lets a stale acknowledge complete
       the next write; ``rst_n`` between acknowledge and sampling returns
       mixed bits.
     - high
     - The ``clk`` reset state reaches ``pclk`` as an asynchronously
       asserted level, clk accesses end with ``pslverr`` while it is set or
       after a time-out, no request before the previous acknowledge is seen
       low, held data without asynchronous reset.
     - ``+test=reset_apb`` and ``+test=reset_clk``: each of the three
       sequences with the outcome of :doc:`interface`, APB.
   * - R5
     - With backpressure released as the IFFT starts writing a carrier, the
       stream reads the same single-port buffer in the cycle it is written.
     - medium
     - IFFT writes have priority, reads use free cycles, the read pipeline
       and register slice hold.
     - Assertion in ``wfcc_sram_1p`` (never a read and a write in one
       cycle), and ``+test=backpressure``, which releases ``m_axis_tready``
       at each of 61 consecutive cycles around the widest carrier's buffer
       writes.
   * - R6
     - An odd pilot bin reads P and -P on alternate blocks, so the
       proportional path kicks the slope every block.
     - medium
     - Remove the block sign from an odd pilot bin with the block counter
       that the carriers use.
     - ``+test=track``: loop tracking with the pilot on bin 37, checking that
       the slope settles.
   * - R7
     - After ``rst_n`` alone the clk copy of the configuration returns to
       all carriers off while APB reads back four enabled, and a reset during
       a bank transfer leaves mixed bits.
     - medium
     - Held data has no asynchronous reset; after either domain leaves
       reset the clk side requests the whole bank and keeps carriers off
       until it arrives.
     - ``+test=reset_clk`` and ``+test=reset_apb``: each reset in
       mid-traffic and in every cycle of a bank transfer, then the stream
       against the configuration that APB reads back.
   * - R8
     - With ``m_axis_tready`` low, a full buffer is overwritten while its
       first words sit in the slice, and a resize reframes queued blocks.
     - medium
     - A queue of block lengths per carrier, framing from the queue, a whole
       new block dropped and counted when there is no room.
     - ``+test=backpressure``: long backpressure, a resize and a disable
       with blocks queued, checking framing, DROPn and the queued blocks.
   * - R9
     - Memory BIST starts and ends while the datapath accesses the memories,
       against the kit's rule of no access next to a ``BIST_EN`` change,
       and leaves zero weights in use silently.
     - medium
     - Stop the datapath at a block end, hold the functional enables low,
       ``BIST_EN`` a cycle later, the reverse at the end, restart as after
       ``rst_n``; BIST erases the memories.
     - ``+test=bist``: BIST started in mid-traffic and aborted by
       ``trst_n``, with assertions in the sequencer on the hold and
       ``BIST_EN`` order.
   * - R10
     - 26 real multipliers of about 900 cells each and 3,000 delay-line
       flip-flops put the plan near 45,000 cells against 33,000.
     - medium
     - Three-multiplier complex products and ``IFFT_POINTS`` set from the
       first synthesis.
     - The first synthesis with its cell count per unit, in
       runs/first_synthesis.rst (runs 1 to 3).
   * - R11
     - ``tck`` as every scan clock gives about 3.4 ns of insertion at the
       scan flip-flops against 0.5 ns at the TAP.
     - medium
     - The tester drives ``clk`` and ``pclk`` in shift mode, ``tck`` clocks
       only the TAP, no scan-clock multiplexer, each scan port against its
       own chain's clock.
     - The ``shift`` mode of the whole sign-off run (constraints/shift.sdc).
       Run 19 passes setup, hold, port budgets and clock checks in that
       mode at every corner (runs/route_signoff.rst).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Removing ``(-1)^(k b)`` from each odd carrier bin makes every block
       of a tone in bin 1 identical, so the rebuilt tone inverts every
       ``M/2`` output samples. The IFFT's own hop needs ``(-1)^(j b)``.
     - high
     - Negate the whole carrier when its start bin and the block are both
       odd; keep the per-bin rule for the pilot (:doc:`datapath`, Carrier
       bins).
     - ``+test=sizes``: reference carriers at an odd and an even start with
       tones in odd and even bins, against the linear-convolution reference.
       The generator shows that the old rule fails it.
   * - S2
     - After memory BIST or ``rst_n`` the carriers restart with the bank's
       enables on a destroyed or corrupted weight table.
     - medium
     - A weights-valid flag in the ``clk`` domain, cleared by ``rst_n`` and
       every BIST run, set by the WEIGHTS_VALID command; carriers stay off
       while it is clear.
     - ``+test=bist`` and ``+test=reset_clk``: the stream stays empty after
       the test or reset until the command is written.
   * - S3
     - Starting BIST while a packet waits on ``m_axis_tready`` sends stale
       words or drops ``m_axis_tvalid`` without a handshake and never sends
       ``m_axis_tlast``.
     - medium
     - The stream finishes the packet through its last word and empties the
       slice before the memories are taken; queued blocks are discarded at
       the restart.
     - ``+test=bist``: BIST started with a packet half sent and
       ``m_axis_tready`` low, with the AXI stability checker on.
   * - S4
     - After an APB time-out the next request can be taken for the
       abandoned one when ``clk`` resumes, so a write is lost without an
       error.
     - medium
     - The timed-out request and its data stay raised until its acknowledge
       has risen and fallen or the ``clk`` domain is reset; other clk
       accesses end with ``pslverr`` meanwhile.
     - ``+test=timeout``: ``clk`` stopped during a weight access, a second
       access while the first is stuck, and the write read back after
       ``clk`` resumes.
