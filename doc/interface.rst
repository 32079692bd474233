Interface
=========

This chapter specifies what you see at every port and register of
``whimbrel_fcc``. The datapath's values are defined in :doc:`datapath`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Main clock, 137.5 MHz from the pilot-locked PLL
   * - ``rst_n``
     - in
     - async
     - Main domain reset, active low
   * - ``adc_valid``
     - in
     - ``clk``
     - ``adc_i`` and ``adc_q`` hold a sample
   * - ``adc_i[11:0]``, ``adc_q[11:0]``
     - in
     - ``clk``
     - Sample, two's complement
   * - ``m_axis_tvalid``
     - out
     - ``clk``
     - AXI4-Stream valid
   * - ``m_axis_tready``
     - in
     - ``clk``
     - AXI4-Stream ready
   * - ``m_axis_tdata[31:0]``
     - out
     - ``clk``
     - Output word, ``{re, im}``
   * - ``m_axis_tlast``
     - out
     - ``clk``
     - Last word of a block
   * - ``m_axis_tdest[1:0]``
     - out
     - ``clk``
     - Carrier number
   * - ``pclk``
     - in
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - async
     - APB domain reset, active low
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``
     - in
     - ``pclk``
     - APB3 request
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - ``pclk``
     - APB3 response
   * - ``tck``
     - in
     -
     - Test clock, 25 MHz
   * - ``trst_n``
     - in
     - async
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - ``tck``
     - IEEE 1149.1 mode select and data in, sampled on the rising edge
   * - ``tdo``, ``tdo_en``
     - out
     - ``tck``
     - Data out and its enable, changed on the falling edge
   * - ``scan_mode``
     - in
     - static
     - 1 for every scan test, 0 in functional use
   * - ``scan_en``
     - in
     - ``clk``, ``pclk``
     - 1 to shift the scan chains. It also opens every datapath clock gate.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - see below
     - Scan chains, 0 to 6 on ``clk``, 7 on ``pclk``

In functional use, tie ``scan_mode`` and ``scan_en`` to 0. ``scan_out`` is
then 0.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. Every
input is driven by a ``sg13g2_buf_4`` and every output drives 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Input delay
     - Output delay
     - Clock and modes
   * - ``adc_*``
     - 2.9 ns
     -
     - ``clk``, func and mbist
   * - ``m_axis_*``
     - 3.3 ns
     - 3.3 ns
     - ``clk``, func and mbist
   * - APB inputs and outputs
     - 9.0 ns
     - 9.0 ns
     - ``pclk``, func and mbist
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - 10 ns
     - 10 ns
     - ``tck``, func and mbist
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 10 ns
     - 10 ns
     - ``clk`` at 40 ns, shift
   * - ``scan_in[7]``, ``scan_out[7]``
     - 10 ns
     - 10 ns
     - ``pclk`` at 40 ns, shift
   * - ``scan_en``
     - 10 ns
     -
     - ``clk`` and ``pclk`` at 40 ns, shift

The test ports follow a tester at 25 MHz. A quarter of the 40 ns period is
left to the tester on each side, which covers its skew and the pad delays.
``tdo`` is launched on the falling edge, so it has half a period less. The
APB budgets leave about 2 ns for a path from an APB input to an APB output,
so ``prdata``, ``pready`` and ``pslverr`` come straight from flip-flops.

Clocks and resets
-----------------

``clk``, ``pclk`` and ``tck`` are asynchronous to each other. Each domain
has its own reset, asserted asynchronously and released through a two-stage
synchronizer in its own domain. A domain's logic is in reset from the
assertion of its reset pin until the second rising edge of its clock after
the release.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 2 ``clk`` cycles
     - Clears the datapath, the output buffers and their queues, the
       weights-valid flag, the clk copy of the configuration bank and any
       memory BIST. ``m_axis_tvalid`` is 0. ``adc_valid`` and
       ``m_axis_tready`` are ignored. APB accesses that need the ``clk``
       domain end with ``pslverr``.
   * - ``presetn``
     - 2 ``pclk`` cycles
     - Returns every APB register to its reset value and ends the APB side
       of every handshake. ``pready`` is 0 while the domain is in reset, so
       an access that starts then waits and completes normally after it.
       The ``clk`` side holds every carrier off in the blocks that start
       more than one ``clk`` cycle after the assertion, until a fresh
       configuration bank has arrived. Blocks that are queued or have
       started by then are still sent. A WEIGHTS_VALID command that has
       not reached the ``clk`` side may be lost, so write COMMAND again
       after ``presetn``.
   * - ``trst_n``
     - 2 ``tck`` cycles
     - Puts the TAP in Test-Logic-Reset with IDCODE selected, clears START
       and SELECT of BIST_CTRL, which aborts a running memory BIST, and sets
       ``tdo_en`` to 0.

The minimum lengths are set by the clock that the reset must clock through
its synchronizer. Every handshake partner sees a reset at once, because the
state of each domain's reset reaches the other domains as a level that
asserts asynchronously, so no longer reset is needed to clear a handshake.
Any combination of the three resets, of any length at or above the minimum,
leaves the block in the state that the separate resets define.

After the ``clk`` domain leaves reset, the datapath starts:

* The datapath leaves reset one edge after the rest of the domain, so the
  first sample that can be accepted is the one present at the fourth rising
  edge of ``clk`` after ``rst_n`` rises. A sample at an earlier edge is
  discarded.
* The first sample accepted is sample 0. The first FFT block is taken when
  256 samples are in the overlap buffer.
* The ``clk`` side requests the whole configuration bank and keeps every
  carrier off until it has arrived.
* The weights-valid flag is 0, so every carrier stays off until software
  sets it.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Conditions
   * - ``func``
     - ``scan_mode = 0``, ``scan_en = 0``, all clocks at their own periods,
       memory BIST off
   * - ``shift``
     - ``scan_mode = 1``, the tester drives ``clk`` and ``pclk`` at 40 ns
       and ``scan_en``; ``tck`` clocks only the TAP
   * - ``mbist``
     - functional pins as in ``func``, ``clk`` at 7.272 ns with the
       memories' BIST ports selected

``scan_mode`` takes each domain's reset straight from its pin, so the
tester controls it, and turns the BIST collars' clock gates on. The
datapath's clock gates follow ``scan_en`` instead: they are open while
``scan_en`` is 1, and in a capture cycle each passes the clock only when its
own enable is 1, as in functional use.

ADC input
---------

A sample is accepted at a rising edge of ``clk`` with ``adc_valid`` = 1, at
most one every other cycle. A sample in the cycle right after an accepted one
is discarded. Samples are discarded while the ``clk`` domain is in reset and
while memory BIST holds the datapath. A block of 128 new samples is
processed in 256 cycles, so the channelizer keeps up with a sample every
other cycle indefinitely.

Output stream
-------------

Each carrier produces one block of ``M/2`` words for every FFT block in
which it is active. A block is sent as one packet: ``m_axis_tdest`` is the
carrier, ``m_axis_tlast`` marks the last word, and the words are in time
order. The stream follows AXI4-Stream. Once ``m_axis_tvalid`` is 1, it and
the other outputs hold until a cycle with ``m_axis_tready`` = 1. From a
``clk`` reset until the first word, ``m_axis_tlast`` and ``m_axis_tdest``
are 0, so that no control output of the stream is unknown. ``m_axis_tdata``
is undefined until then.

Each carrier has an output buffer of 256 words and a queue of at most 16
complete blocks. A block is queued only when all of its words are written,
and it keeps the length it was written with. A word is free again once the
stream has read it from the buffer, and a block leaves the queue when its
last word has been read. The stream reads at most four words ahead of the
handshake. Whether a block finds room is decided when the IFFT delivers the
carrier's first value, at most 907 ``clk`` cycles after the rising edge
that accepted the last sample of its FFT block (979 with ``IFFT_POINTS`` =
32).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Situation
     - Outcome
   * - Several carriers have queued blocks
     - Whole blocks are sent in round-robin order of carriers, starting after
       the carrier sent last, or at carrier 0 after ``rst_n`` and after the
       datapath restart of memory BIST.
   * - ``m_axis_tready`` is low
     - Blocks wait in the buffers. When a new block finds fewer than ``M/2``
       free words or 16 queued blocks, the whole new block is dropped and
       DROPn counts it. A queued block is never overwritten.
   * - A carrier is disabled or resized with blocks queued
     - The queued blocks are still sent, each with its own length. The new
       setting applies from the next FFT block.
   * - The IFFT writes a buffer in the cycle that the stream would read it
     - The write takes the cycle and the read waits, so the stream can
       pause between words of a packet.
   * - Memory BIST starts during a packet
     - The packet is finished through its last word, then the stream stops.
       This holds also when the test is aborted before the stream has
       stopped. The datapath restarts after the test or the abort as after
       ``rst_n``, so blocks still queued are discarded.

APB
---

The APB3 slave has one wait state or more on every access: ``pready`` is 0 in
the first cycle with ``penable`` = 1. ``prdata`` is 0 for writes and for
accesses that end with ``pslverr``. Byte address bits ``paddr[1:0]`` are
ignored. An access to an address outside the map ends with ``pslverr`` after
one wait state and has no effect. Writes to read-only registers are ignored
without an error.

Registers in the ``pclk`` domain answer after one wait state. Reads of the
registers in the ``clk`` domain, writes to DROPn and every weight-table
access are carried to the ``clk`` domain through a four-phase handshake with
held data. Such an access ends:

* normally, once the ``clk`` side has acknowledged it;
* with ``pslverr``, after one wait state, while the ``clk`` domain is in
  reset;
* with ``pslverr``, after 128 wait states without an acknowledge, for
  example when ``clk`` is stopped;
* with ``pslverr``, after one wait state, while an earlier access that ended
  by time-out still holds the handshake (see below);
* with ``pslverr`` for a weight-table access while a memory BIST run is in
  progress (STATUS.BIST_ACTIVE).

The APB side sees the state of the ``clk`` domain's reset through a
synchronizer. It sees a reset from the ``pclk`` edge after the ``clk``
domain entered it, and sees it end up to three ``pclk`` cycles after the
``clk`` domain left it; BANK_STATUS.CLK_RESET shows that view. While it is
set, clk-domain accesses end with ``pslverr`` as above, and a write of 1 to
COMMAND.WEIGHTS_VALID ends with ``pslverr`` and has no effect.

A request is never raised before the acknowledge of the previous one has
been seen low. An access that times out keeps its request and its held
address and data. If the request has not been raised yet, it is raised once
that rule allows. The access holds the handshake until that request's
acknowledge has risen and fallen, or until the ``clk`` domain has been
reset, and BANK_STATUS.ACCESS_STUCK is 1 from the time-out until then. The
late result is discarded. This keeps a late acknowledge from being taken as
that of a new access. A write that ended by time-out still takes effect if
the ``clk`` side takes it later, so a timed-out write to DROPn or to the
weight table may or may not have been applied: read the register back once
ACCESS_STUCK is 0.

If the ``clk`` domain is reset between its acknowledge and the end of the
APB access, the access ends with ``pslverr`` and ``prdata`` = 0.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 10 50

   * - Address
     - Name
     - Access
     - Domain
     - Reset value
   * - 0x000
     - ID
     - RO
     - ``pclk``
     - 0x5746_0001
   * - 0x004
     - CTRL
     - RW
     - ``pclk``
     - 0
   * - 0x008
     - PILOT
     - RW
     - ``pclk``
     - 0
   * - 0x00C
     - GAIN
     - RW
     - ``pclk``
     - 0
   * - 0x010
     - SLOPE_SET
     - RW
     - ``pclk``
     - 0
   * - 0x020 + 4n
     - CARRIERn, n = 0 to 3
     - RW
     - ``pclk``
     - 0x0000_0200
   * - 0x030
     - COMMAND
     - WO
     - ``pclk``
     - reads 0
   * - 0x034
     - BANK_STATUS
     - RO
     - ``pclk``
     - see fields
   * - 0x040
     - STATUS
     - RO
     - ``clk``
     - 0
   * - 0x044
     - BIST_RESULT
     - RO
     - ``clk``
     - 0
   * - 0x048
     - SLOPE
     - RO
     - ``clk``
     - 0
   * - 0x04C
     - BLOCKS
     - RO
     - ``clk``
     - 0
   * - 0x050 + 4n
     - DROPn, n = 0 to 3
     - RW1C
     - ``clk``
     - 0
   * - 0x400 + 4i
     - WEIGHT[i], i = 0 to 255
     - RW
     - ``clk``
     - undefined

Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Register
     - Bits
     - Field
   * - CTRL
     - 0
     - LOOP_EN: the phase loop steers the slope. The loop stays off while
       PILOT.BIN is 0, and LOOP_EN still reads back as written.
   * - PILOT
     - 7:0
     - BIN: pilot bin. Bin 0 keeps the loop off whatever LOOP_EN says
       (:doc:`datapath`, Phase loop).
   * - GAIN
     - 3:0
     - KP: proportional gain, a left shift of the error
   * - GAIN
     - 11:8
     - KI: integral gain, a left shift of the error
   * - SLOPE_SET
     - 23:0
     - Slope used while the loop is off, signed, 2^-24 turn per bin
   * - CARRIERn
     - 0
     - EN: carrier enabled
   * - CARRIERn
     - 10:8
     - SIZE: log2 of the carrier's bins ``M``. A write is limited to 2 ...
       log2 ``IFFT_POINTS``, and reads return the limited value.
   * - CARRIERn
     - 23:16
     - START: first bin ``S``
   * - COMMAND
     - 0
     - WEIGHTS_VALID: write 1 to set the weights-valid flag with the next
       bank transfer. A write with bit 0 = 0 leaves a command that has not
       been carried in place.
   * - BANK_STATUS
     - 0
     - PENDING: a bank transfer is waiting or in progress
   * - BANK_STATUS
     - 1
     - CLK_RESET: the ``clk`` domain is in reset
   * - BANK_STATUS
     - 2
     - ACCESS_STUCK: an access that timed out still holds the handshake
   * - STATUS
     - 0
     - BANK_VALID: the ``clk`` side has a configuration bank
   * - STATUS
     - 1
     - WEIGHTS_VALID: the weights-valid flag
   * - STATUS
     - 2
     - BIST_ACTIVE: a memory BIST run is in progress, from the datapath stop
       to the restart
   * - STATUS
     - 3
     - BIST_DONE: the last memory BIST ran to its end, or ended at once
       because no memory was selected
   * - STATUS
     - 4
     - BIST_FAIL: a memory failed in that run
   * - BIST_RESULT
     - 10:0
     - One fail bit per memory, in the order of the memory table below
   * - SLOPE
     - 31:0
     - Slope in use, sign-extended
   * - BLOCKS
     - 31:0
     - FFT blocks processed since the datapath started, so during block
       ``b`` of :doc:`datapath` it reads ``b``
   * - DROPn
     - 15:0
     - Blocks of carrier n dropped for want of room, saturating. A write
       with bit 0 = 1 clears it (see Drop counters).
   * - WEIGHT[i]
     - 15:0
     - Weight, signed Q2.14; reads return it sign-extended. Entry
       ``64 c + j`` weights bin ``j`` of carrier ``c``.

Configuration
~~~~~~~~~~~~~

CTRL, PILOT, GAIN, SLOPE_SET, CARRIER0 to CARRIER3 and the weights-valid
command form the configuration bank. The APB copy is the master. A write to
any of them, and the end of either domain's reset, starts a transfer of the
whole bank to the ``clk`` side, which applies it at the start of the next
FFT block, so every block is processed with one consistent setting. Until the first
bank arrives, blocks are processed with the registers' reset values: the
loop is off, the slope is 0 and every carrier is off. The phase loop is
updated in every block, whether or not a carrier is active. A write
during a transfer is carried by the next transfer. With both clocks at their
rated frequencies, a write reaches the ``clk`` side within 12 ``pclk``
cycles after its access ends, and every block that starts after that uses
it. A read of BANK_STATUS that ends 18 or more ``pclk`` cycles after the
last write's access returns PENDING = 0. Both figures include the wait for a
transfer already in progress. A carrier is active in a block when the
``clk`` side has a bank, its EN is 1 and the weights-valid flag is 1.

The weights-valid flag is cleared by ``rst_n`` and by every memory BIST, and
set by a bank transfer that carries the WEIGHTS_VALID command. Load the
weight table first, then write COMMAND. A WEIGHTS_VALID command that has not
reached the ``clk`` side when that domain is reset is discarded.

Weight table
~~~~~~~~~~~~

An APB access to the weight table is carried out in a ``clk`` cycle in
which the bin scheduler does not read the table, so it never disturbs a
block. A weight written during a block is used from the first carrier bin
read after the write, so for consistent blocks change weights only while
the carrier is off or the weights-valid flag is clear. The contents are
undefined after power-up and after memory BIST.

Drop counters
~~~~~~~~~~~~~

DROPn counts the blocks of carrier n that found no room in its output
buffer, and stops at 0xFFFF. To clear it, write 1 to bit 0 of DROPn. The
other bits of the write are ignored, and a write with bit 0 = 0 has no
effect. The count is cleared before the write ends, so a read that follows
returns the drops since the clear. A write to DROPn is a ``clk``-domain
access, so it ends with ``pslverr`` and clears nothing while that domain is
in reset.

If the clear falls in the ``clk`` cycle in which a block of the same carrier
is dropped, the old count is cleared and the new drop is counted, so DROPn
reads 1 and no drop is lost. ``rst_n`` and the datapath restart after memory
BIST also clear every counter.

Memory BIST and TAP
-------------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register
(capture value 0b0001).

.. list-table::
   :header-rows: 1
   :widths: 15 18 12 55

   * - Code
     - Instruction
     - Length
     - Data register
   * - 0x1
     - IDCODE
     - 32
     - 0x1574_6001; selected after reset
   * - 0x8
     - BIST_CTRL
     - 12
     - bit 0 START, bits 11:1 SELECT, one bit per memory
   * - 0x9
     - BIST_STATUS
     - 13
     - bit 0 DONE, bit 1 FAIL, bits 12:2 fail bit per memory
   * - 0xF and others
     - BYPASS
     - 1
     - captures 0

BIST_CTRL captures its current value and takes the shifted value at the
rising edge of ``tck`` that leaves Update-DR. An update made while START is
1 takes START alone, and SELECT keeps its value. An update made while START
is 0 and BIST_STATUS.DONE is still 1 takes SELECT alone, so START stays 0.
``tdo`` and ``tdo_en`` change on the falling edge of ``tck``; ``tdo_en`` is
1 in Shift-IR and Shift-DR.

Of the IEEE 1149.1 instructions, the TAP implements BYPASS and IDCODE.
BIST_CTRL and BIST_STATUS are private instructions. Every code other than
0x1, 0x8 and 0x9 selects the bypass register, the all-ones code 0xF among
them. The IDCODE value holds version 0x1 and part number 0x5746, and its
manufacturer field (bits 11:1) is 0, so the chip's own IDCODE must carry
the JEDEC code.

The block has no pads, so it has no boundary-scan register. SAMPLE/PRELOAD
and EXTEST, which the standard requires of every compliant component, belong
to the chip's boundary-scan TAP, which owns the pads and their boundary
cells, as do CLAMP and HIGHZ if the chip offers them. The block's TAP is
therefore not a compliant component on its own. It is a complete controller
with its own state machine, which a chip-level TAP reaches in either of two
ways:

* In series. ``tck``, ``tms`` and ``trst_n`` are shared with the chip's
  TAP, the block's ``tdi`` takes the serial output of the chip's TAP, and
  the block's ``tdo`` drives the chip's TDO. The chain's instruction
  register is then the chip's plus four bits. The block's captures 0b0001,
  so its two bits nearest ``tdo`` hold the 01 that the standard asks of
  every instruction register. To reach BIST_CTRL or BIST_STATUS, load the
  chip's TAP with BYPASS, so that one bit is added to each data register.
* Selected by a private instruction of the chip's TAP, which passes ``tms``
  to the block and connects its ``tdi`` and ``tdo`` to the chip's pins
  only while that instruction is in force. Otherwise the block's ``tms`` is
  held at 0, so that its controller stays in Run-Test/Idle and a BIST run
  that it started goes on. Switch between TAPs only while all of them are
  in Run-Test/Idle, so that they stay in step.

In both cases, use ``tdo_en`` as the output enable of a shared TDO line or
as the select of the chip's TDO multiplexer. Drive ``trst_n`` from the
chip's TRST* pin, or from its power-on reset if the chip has none, so that
the TAP starts in Test-Logic-Reset and no memory BIST runs in functional
use. The bench's ``+test=bist`` run checks these instructions and the
memory BIST on the RTL and on the final netlist (:doc:`verification`,
Memory BIST and the TAP on the final netlist).

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Bit
     - Memory
     - Use
   * - 0
     - ``u_ovl_mem0``
     - overlap buffer, even samples
   * - 1
     - ``u_ovl_mem1``
     - overlap buffer, odd samples
   * - 2
     - ``u_fdl_mem0``
     - FFT 128-sample delay line, two ports
   * - 3
     - ``u_fdl_mem1``
     - FFT 64-sample delay line, two ports
   * - 4
     - ``u_bin_mem0``
     - bin buffer, first half of the ping-pong
   * - 5
     - ``u_bin_mem1``
     - bin buffer, second half
   * - 6
     - ``u_wgt_mem``
     - weight table
   * - 7 to 10
     - ``u_out_mem0`` to ``u_out_mem3``
     - output buffers of carriers 0 to 3

Setting START to 1 begins a test of the selected memories. The datapath is
brought to rest first: the overlap buffer and the bin scheduler stop at the
end of a block, the stream finishes its packet and stops, and the pipelines
drain. No packet begins later than 11 ``clk`` cycles after the Update-DR
that sets START. The functional enables of every memory are then held low,
and ``BIST_EN`` rises one cycle later. Each selected memory gets March C-
(w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) with all-zero and
all-one words, through port A and then port B of a two-port memory. At the
end ``BIST_EN`` falls, the enables stay low one more cycle, DONE and FAIL
are set, and the datapath restarts as after ``rst_n``. DONE and the result
stay valid while START is 1, and clear when START returns to 0.

If START is set with SELECT = 0, the test ends at once with DONE = 1,
FAIL = 0 and every fail bit 0. The datapath is not stopped, so the stream,
the memories and the weights-valid flag are left as they are and
STATUS.BIST_ACTIVE stays 0. DONE clears when START returns to 0, as after a
test.

Clearing START before DONE aborts the test without a result. START is
cleared by a BIST_CTRL update with START = 0, by ``trst_n`` and by a pass of
the TAP through Test-Logic-Reset, which keeps SELECT. An abort after the
datapath has come to rest takes the same exit sequence as the end of a test.
An abort while the datapath is still being brought to rest waits until it is
at rest, so a packet that has begun is sent through its last word, and the
datapath then restarts as after any abort. This wait lasts as long as
``m_axis_tready`` holds the stream, and STATUS.BIST_ACTIVE stays 1
meanwhile. If START is set again before the datapath is at rest, the abort
is withdrawn and the test runs on the memories that it began with, whatever
SELECT the later update carried. After an abort at rest, a START that is set
again before the restart begins a new test after it, with the SELECT then in
force. ``rst_n`` also ends a test without a result. A START that is 1 when
the ``clk`` domain leaves reset begins no test, so clear START and set it
again.

Every test of one or more memories, aborted or not, leaves the memories'
contents undefined and clears the weights-valid flag, so load the weights
again after a test. An APB weight access while STATUS.BIST_ACTIVE is 1 ends
with ``pslverr``. STATUS and BIST_RESULT show the same result over APB.
