Architecture
============

Whimbrel-FCC is the receive channelizer of an analog radio-over-fiber remote
unit. It takes complex ADC samples at 68.75 MS/s, transforms 256-sample
blocks that overlap by half, weights and rotates the bins, and rebuilds up
to four carriers with one shared IFFT. The phase rotation removes the
residual clock offset of the fiber link, which a loop measures on a pilot
tone. The block is built flat, as one level named ``whimbrel_fcc`` from a
top module of that name, on IHP SG13G2 at 137.5 MHz.

This chapter is the specification of the structure, the floorplan and the
clocking. :doc:`interface` specifies the ports and registers,
:doc:`datapath` the arithmetic, and :doc:`units` the signals between units.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 50

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk``
     - 7.272 ns
     - pilot-locked PLL
     - datapath, memories, memory BIST
   * - ``pclk``
     - 20 ns
     - APB system
     - configuration and status
   * - ``tck``
     - 40 ns
     - tester
     - TAP

The clocks are asynchronous to each other. Setup uncertainty is 220 ps and
hold uncertainty 50 ps on every clock. Timing is closed at the slow corner
(1.08 V, 125 C, maximum RC) for setup and at the slow and fast (1.32 V,
-40 C, minimum RC) corners for hold, in every mode, with 5% derates early
and late on cells and nets.

.. list-table::
   :header-rows: 1
   :widths: 12 25 63

   * - Mode
     - Constraints
     - What is timed
   * - ``func``
     - constraints/func.sdc
     - all three clocks at their periods, ``scan_en`` and ``scan_mode`` at 0
   * - ``shift``
     - constraints/shift.sdc
     - scan shift with ``clk``, ``pclk`` and ``tck`` at 40 ns,
       ``scan_mode`` at 1 and ``scan_en`` from the tester
   * - ``mbist``
     - constraints/mbist.sdc
     - ``clk`` at 7.272 ns with every memory's BIST pins selected

Datapath
--------

A block is 128 new samples, and samples arrive at most every other cycle,
so every unit works to a 256-cycle frame. The bin domain is where the
channelizer's work is done: after the FFT, each carrier is a run of
consecutive bins, and filtering, frequency shift and fractional delay are a
weight, a choice of bins and a phase ramp.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Unit
     - Function
     - Memories
   * - ADC capture and overlap buffer
     - registers the samples and writes them into a circular store of four
       half-blocks, even samples in one memory and odd in the other, so that
       each memory is read every other cycle and written in the free cycles
     - ``u_ovl_mem0``, ``u_ovl_mem1`` (1P 256x32)
   * - FFT
     - 256-point radix-2\ :sup:`2` single-path delay feedback pipeline,
       eight stages, three twiddle products, one bit of scaling a stage
     - ``u_fdl_mem0``, ``u_fdl_mem1`` (2P 256x32) as the 128- and
       64-sample delay lines
   * - Bin buffer
     - ping-pong, written in the FFT's bit-reversed order, read in natural
       order
     - ``u_bin_mem0``, ``u_bin_mem1`` (1P 256x32)
   * - Bin scheduler
     - reads the pilot bin, waits for the new slope, then each active
       carrier's bins
     -
   * - Weighting
     - multiplies each bin by its carrier's weight
     - ``u_wgt_mem`` (1P 256x16)
   * - Phase loop
     - detector on the rotated pilot, proportional-integral filter, slope
       register
     -
   * - Rotator
     - phase accumulator, 1024-point sine and cosine table, complex product
     -
   * - IFFT
     - shared radix-2 pipeline of up to ``IFFT_POINTS`` points; a smaller
       carrier enters at a later stage
     -
   * - Output buffers
     - keep the middle half of each IFFT block, one circular buffer and a
       queue of 16 block lengths per carrier
     - ``u_out_mem0`` to ``u_out_mem3`` (1P 256x32)
   * - Stream arbiter
     - sends whole blocks round robin through a two-entry register slice
     -
   * - APB registers
     - control, carrier table, loop gains, status and weight window
     -
   * - Memory BIST
     - March C- on all eleven memories, a collar beside each memory
     -
   * - TAP
     - IEEE 1149.1 controller with IDCODE, BYPASS and the BIST registers
     -

The bin scheduler starts a block when the bin buffer holds a complete one.
It reads the pilot bin in the first cycle, and the new slope is in the slope
register at most 11 cycles later, which an assertion in the phase loop
checks in every block. Carrier bins are read after that, carrier by carrier.
With ``IFFT_POINTS`` = 16 a block takes at most 12 cycles for the pilot,
64 bin cycles and the gaps that the IFFT needs between blocks of
decreasing size (at most 20 cycles each), well inside 256; at 32 points it
would still fit. At 64 points the carriers alone would fill the frame.

Sizing
------

``IFFT_POINTS`` (16, 32 or 64, in ``rtl/wfcc_pkg.sv``) sets the widest
carrier and most of the IFFT's area. The kit has no full-adder cell, and
every complex product uses three real multipliers. The first synthesis
measured 65,259 logic cells at 32 points and 58,511 at 16, against a plan
of 33,000, because each of the 20 multipliers takes about 1,450 cells
instead of the estimated 900. ``IFFT_POINTS`` is therefore 16, the setting
nearest the plan, and the planned size is corrected to the measured count.
The widest carrier is 16 bins, 4.30 MHz at 268.55 kHz a bin. The counts per
unit are in runs/first_synthesis.rst.

Timing plan
-----------

The memories' clock-to-output is 5.0 to 5.4 ns at the slow corner, so every
read port is captured by a flip-flop with no logic in front of it, in the
memory wrapper beside the macro pins. Multipliers take two pipeline stages
and a complex product five. No signal runs more than about 1 mm between
flip-flops, so the frame and configuration signals that cross the strip are
registered on the way. Configuration reaches the datapath through a copy
that changes only at a block start, so no path needs a multicycle
exception.

The flow and sign-off time the block with the same Liberty at every
corner: the kit's standard cells of release 0.1.4 and the kit's memory
views, whose fast corner is characterized at -55 C. The sign-off
configuration names the cell files in its corner entries, in place of the
older copy (0.1.3) that the flow scripts' platform carries, and the
platform has no view of the 256-word memories, so sign-off already read the
kit's memory files. The kit's release is the newer characterization and
the more pessimistic one on setup. On release 1.0's layout it reads
0.142 ns less setup slack at slow (+0.571 against +0.713 ns) and 0.028 ns
less hold slack at fast (+0.021 against +0.049 ns, at ``u_bin_mem1``
``A_ADDR[7]``) than the older copy (run 24). Hold repair therefore aims at
the figures that sign-off judges.

Clock gating
------------

Most of the datapath after the FFT is idle for most of each 256-cycle
block, so its registers are clocked through clock gates. Every gate is a
``wfcc_clock_gate`` (``sg13g2_slgcp_1``, a latch and an AND), one for each
bank of eight or more flip-flops that share a load condition. The bank takes
its inputs at the rising edge that ends a cycle exactly when the gate's
enable is 1 in that cycle, as a flip-flop with an enable would. The enable
is the bank's own load condition or the OR of the valid bits that cover its
pipeline section, and it comes from registers of the gate's own clock
through a few gates. Registers that hold also hold the operands of the
multipliers and adders behind them, so the IFFT's butterflies and the
rotator's and weighting's multipliers stop toggling between blocks. The
FFT takes a point in every cycle and is not gated.

:doc:`units` lists every gate with its bank, its enable and its duty at the
typical workload. There are 59 of them, 55 on ``clk`` and 4 on ``pclk``,
beside the eleven BIST collars' gates. The phase accumulator of the
rotator, the synchronizers, the valid bits that form the enables and the
registers that ``m_axis_tready`` drives stay on the free-running clock.

Two rules keep the function unchanged:

* An enable is 1 in every cycle in which its bank must take a value,
  synchronous clears and loads included. A register with a synchronous
  clear behind a gate that is off would keep its old value.
* A gate whose bank has an asynchronous reset is also open while that reset
  is asserted. The flip-flops reset at once in silicon, but a simulation
  that starts in reset sees no reset edge and resets them only at a clock
  edge.

The gates' test enable is ``scan_en``. During shift every gate is open, and
in capture each gate follows its enable, so capture cycles test the enable
logic too. The BIST collars' gates keep ``scan_mode`` as their test enable.

A gate's clock arrives ahead of its flip-flops' clocks, by the delay of the
tree below it, so the enable path is timed to that earlier edge. The
``sg13g2_slgcp_1`` setup and hold checks at the ``GATE`` pin are ordinary
timing checks in every mode and corner, and the final report lists the
gates' enable slack beside the block's worst paths.

Clock tree
----------

Each clock gets a tree of its own from its pin, and the skew target is
0.6 ns over every register and memory clock pin of ``clk``, measured at each
corner on that corner's parasitics (``make check-clock-skew``). Leaves are
clustered by eight, since the kit's fanout limit of 8 binds clock buffers
too, and the trunk is buffered every 100 um along the strip.

The tree is built through the clock gates. Each datapath gate is placed at
the centroid of its bank's clock pins after global placement, and the tree
builder gives its bank a tree of its own, balanced against the rest by
delay buffers ahead of the gate. The builder gave the roots of some small
trees 16 loads, so every clock net over the fanout limit is then split
behind new ``sg13g2_buf_8`` buffers, one for each group of up to eight
loads from west to east. After the first global route each gate is moved
to the tap that brings the median of its bank to that of the ungated
registers, before the collars and the memories are scheduled, since a
gate's move delays the registers that the collars follow. Loads promised
to a tap count before another move chooses it.

The memories are scheduled, not balanced. Their hold time is 0.947 ns at
slow, and their inputs have more than 2.5 ns of setup to spare, while the
read paths, with 5.0 to 5.4 ns of clock-to-output, are the tightest in the
block. A memory clocked early gains on both. The memory clock pins are
therefore taken off ``clk`` while the tree is built, and each memory is then
hung on the tree through a buffer of its own (``clkbuf_<wrapper>``), first
from the tree net that puts its clock pins 0.10 ns ahead of the earliest
flip-flop that writes it on placement estimates.

The schedule is then set on routed timing in the same stage. The block is
globally routed once and timed on the global routes at slow, with the
constraints' 5% derates. The lag of a memory is the median, over its input
pins, of its clock arrival (late) minus that of the flip-flop on the pin's
worst hold path (early). The hold check takes back the clock reconvergence
pessimism of the path, the derate on the part of the tree that both clocks
share (0.15 to 0.3 ns at slow), so the schedule aims at the lag net of it.
Two moves bring the lag down:

1. Each BIST collar's clock gate is moved to a later tap, so that the
   collar flip-flops, which write the memory's BIST port, arrive with the
   median register that writes its functional port. The tree builder
   balances the collars on placement estimates, but on routes they came
   0.3 to 0.5 ns ahead of every other sink (run 22), and no memory tap
   could then lead both ports.
2. Each memory's tap is moved, in up to four passes, until its lag is at
   most -0.05 ns, or its clock reaches the floor: the latest register's
   arrival less 0.50 ns, times the late derate. A tap on a trunk net delays
   the registers below it too, so the pass with the least total positive
   lag is kept, a memory under the floor counting ten times its shortfall.
   A memory that the kept taps leave under the floor is lifted to a later
   tap, and the stage stops if one stays more than 20 ps under it. A tap is
   looked for within 500 um of the memory's buffer, and within 1,000 um when
   none nearby lands between the floor and the target (in run 31 every tap
   near ``u_bin_mem1`` and ``u_wgt_mem`` arrived 0.5 ns late).

The floor keeps the 0.6 ns skew target with 100 ps for the change from
global routes to extracted wires. In the trials of run 26 the spread moved
by 7 ps there, but a memory kept 0.1 ns under a floor of 0.55 ns gave
0.628 ns after routing. Setup and hold are then repaired on placement
estimates, because the resizer stops with EST-0104 on global routes in
this stage, with or without incremental routing (run 27). The global route
stage repairs again on its own routes.

Hold is repaired with the kit's delay cells (``sg13g2_dlygate4sd3_1``),
first in the ``func`` mode and then in the ``shift`` mode, where ``rst_n``'s
removal at its synchronizer and the paths between clocks on the tester's
common clock are timed. The ECO stage repairs on extracted wires in two
``func`` rounds and then one ``shift`` round, because the hold between
clocks follows the routed trees: ``pclk``'s registers behind the transfer
gate are clocked at about 1.6 ns at slow and ``clk``'s copy registers at
about 3.2 ns. Every repair stage judges each corner on wire capacitance
scaled as sign-off scales it: 1.12 times the extraction rules at slow and
0.88 at fast.

The table compares release 1.0 (run 23) with release 1.1 (run 28), each on
its final layout with the kit's library. The lag, the read paths and the
memory inputs come from sign-off's SPEFs (``make memory-paths``), the lag
net of the pessimism that the hold check takes back from the flow's final
extraction (``memory_lags`` in flow/common.tcl). Release 1.0's memories
shared almost no derated part of the tree with their writers, so both
measures read alike there. In release 1.1 nine memories lead their writers
net of the pessimism and ``u_out_mem3`` is level. ``u_out_mem1`` lags by
0.309 ns, because the tap that the schedule kept shares no derated part of
the tree with its writers and so takes no credit. By the measure of
release 1.0 only ``u_fdl_mem0`` leads, since a lead there needs about
0.35 ns more than the skew target leaves (review finding R11-2). Hold
repair covers the rest.

.. list-table:: Memory paths at slow, and hold at fast, in release 1.0 and 1.1
   :header-rows: 1
   :widths: 14 18 18 16 16 18

   * - Memory
     - Lag, ns
     - Lag net of pessimism, ns
     - Worst read path slack, ns
     - Worst input setup slack, ns
     - Worst input hold slack at fast, ns
   * - ``u_ovl_mem0``
     - +0.094, +0.085
     - +0.094, -0.089
     - 1.37, 1.29
     - 3.78, 3.17
     - 0.090, 0.130
   * - ``u_ovl_mem1``
     - +0.314, +0.157
     - +0.314, -0.021
     - 1.46, 1.39
     - 4.16, 4.02
     - 0.090, 0.080
   * - ``u_fdl_mem0``
     - +0.130, -0.007
     - +0.130, -0.271
     - 1.24, 1.24
     - 3.44, 4.57
     - 0.090, 0.100
   * - ``u_fdl_mem1``
     - +0.206, +0.169
     - +0.205, -0.061
     - 1.10, 1.11
     - 3.26, 3.53
     - 0.070, 0.070
   * - ``u_bin_mem0``
     - +0.177, +0.097
     - +0.163, -0.131
     - 1.29, 1.40
     - 4.15, 4.42
     - 0.090, 0.100
   * - ``u_bin_mem1``
     - +0.390, +0.159
     - +0.390, -0.084
     - 1.31, 1.43
     - 3.86, 3.94
     - 0.020, 0.100
   * - ``u_wgt_mem``
     - +0.735, +0.149
     - +0.735, -0.064
     - 1.30, 1.63
     - 3.45, 3.71
     - 0.110, 0.070
   * - ``u_out_mem0``
     - +0.074, +0.052
     - +0.074, -0.187
     - 1.27, 1.33
     - 3.23, 3.22
     - 0.090, 0.120
   * - ``u_out_mem1``
     - +0.114, +0.309
     - +0.114, +0.309
     - 1.39, 1.24
     - 4.23, 4.01
     - 0.090, 0.100
   * - ``u_out_mem2``
     - +0.399, +0.193
     - +0.399, -0.026
     - 1.12, 1.11
     - 4.27, 4.17
     - 0.090, 0.110
   * - ``u_out_mem3``
     - +0.126, +0.149
     - +0.126, +0.005
     - 1.36, 1.35
     - 2.89, 2.73
     - 0.080, 0.100

The margins that remain in the run of record:

.. include:: margins_table.rst

Test
----

Scan uses eight chains: chains 0 to 6 hold the ``clk`` domain and chain 7
the ``pclk`` domain, so no chain changes clock and none needs a lockup
latch. The tester drives ``clk`` and ``pclk`` in shift mode, and each scan
port is timed against its own chain's clock. The ``tck`` domain is not
scanned, because the TAP controls test and is tested through its own
instructions. ``scan_mode`` takes each domain's reset from its pin and turns
the BIST collars' clock gates on, and ``scan_en`` opens the datapath's gates
while the chains shift. No chain ends on a synchronizer's first stage.

Memory BIST runs March C- through the macros' BIST ports, with ``A_DLY``
and ``B_DLY`` tied to 1, on every single port and on both ports of the
two-port memories. The sequence around ``BIST_EN`` and the datapath stop is
in :doc:`interface`, Memory BIST and TAP.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - From
     - To
     - Scheme
   * - ``pclk``
     - ``clk``
     - configuration bank and APB access requests, four-phase handshake
       with held data
   * - ``clk``
     - ``pclk``
     - access response, held data riding the acknowledge; the ``clk``
       domain's reset state as an asynchronously asserted level
   * - ``pclk``
     - ``clk``
     - the ``pclk`` domain's reset state as an asynchronously asserted
       level
   * - ``tck``
     - ``clk``
     - BIST start and select, a synchronized level with the done level as
       acknowledge
   * - ``clk``
     - ``tck``
     - BIST done and results, synchronized levels stable once done is set
   * - each reset pin
     - its domain
     - two-stage reset synchronizer

Clock gates, synchronizers and memories are used only through wrappers in
rtl/ (``wfcc_clock_gate``, ``wfcc_sync``, ``wfcc_reset_sync``,
``wfcc_sram_1p``, ``wfcc_sram_2p``). In the ``func`` and ``mbist`` modes each
crossing path is bounded by a ``set_max_delay -ignore_clock_latency`` of one
``clk`` period or less, with its hold check removed. In the ``shift`` mode
the three clocks are one tester waveform, so the same paths are timed as
synchronous paths, setup and hold.

Constraints
-----------

Each mode has its own SDC in constraints/, arranged by clock and then by
interface. The three files share the clocks, derates, drivers and port
budgets. They differ in the case analyses that set the mode and in the
crossings, which ``func`` and ``mbist`` bound by one ``clk`` period and
``shift`` times as synchronous paths. ``shift`` holds no path exception, and
no file holds a multicycle path or a clock group.

Sign-off counts 44 exceptions over the three files: 6 case analyses and 38
path exceptions. In run 19 (commit f81f822) and again in run 22, the path
exceptions covered 21,876 of the 70,217 endpoints timed in the three modes
at the slow corner. In run 28, the run of record of release 1.1, they cover
22,088 of 70,538. The 107 spare flip-flops add 321 timed endpoints, three
each, and 212 more endpoints fall under the shift mode's exceptions.
An endpoint is counted once for every exception whose ``-from``,
``-through`` and ``-to`` points match its setup or hold paths, in the same
way as sign-off counts. Each bound and its hold removal cover the same
endpoints, so every endpoint except the eight scan inputs is counted twice.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Case analysis
     - Reason
   * - ``func``, ``mbist``
     - ``scan_en`` and ``scan_mode`` at 0
     - Scan is off. Only the tester drives these pins.
   * - ``mbist``
     - ``A_BIST_EN`` and ``B_BIST_EN`` of the eleven memories at 1
     - Selects every memory's BIST port. The BIST collars drive these pins,
       and only this mode holds them at 1.
   * - ``shift``
     - ``scan_mode`` at 1
     - Test mode. ``scan_en`` stays free, so that both shift and capture
       paths are timed.

The table gives each path exception with the endpoints that it covered in
run 19, by mode, and the reason for it. The ``func`` and ``mbist`` files
hold the same path exceptions, four lines apart, and ``shift`` holds none.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Exception
     - ``func``
     - ``mbist``
     - Reason
   * - ``set_false_path -setup -from scan_in[*]``
     - 8
     - 8
     - Scan data is captured only in shift mode. The case analysis holds
       ``SCE`` of the first flip-flop of each chain at 0, so its ``SCD``
       input is never captured. Hold stays checked.
   * - ``set_max_delay 7.272 -from rst_n``
     - 4
     - 4
     - The reset asserts asynchronously. The bound covers the two
       ``RESET_B`` pins of the ``clk`` reset synchronizer and the inputs of
       the ``scan_mode`` reset multiplexers, where the path ends because
       ``scan_mode`` is 0.
   * - ``set_false_path -hold -from rst_n``
     - 4
     - 4
     - The reset is released through the synchronizer. The pin has no
       input delay in these modes, so there is no hold check to remove. The
       line stands with the bound, as the sign-off rule for asynchronous
       inputs requires.
   * - ``set_max_delay 7.272 -from presetn``
     - 3
     - 3
     - As for ``rst_n``, at the ``pclk`` reset synchronizer.
   * - ``set_false_path -hold -from presetn``
     - 3
     - 3
     - As for ``rst_n``.
   * - ``set_max_delay 7.272 -from trst_n``
     - 4
     - 4
     - As for ``rst_n``, at the ``tck`` reset synchronizer. One endpoint is
       an antenna diode on the reset net.
   * - ``set_false_path -hold -from trst_n``
     - 4
     - 4
     - As for ``rst_n``.
   * - ``set_max_delay`` ``pclk`` to ``clk``, 7.272 ns
     - 120
     - 120
     - Configuration bank and weight-table access: the data is held until
       it is acknowledged.
   * - ``set_false_path -hold`` ``pclk`` to ``clk``
     - 120
     - 120
     - Hold removal of the bound above.
   * - ``set_max_delay`` ``clk`` to ``pclk``, 7.272 ns
     - 38
     - 38
     - Status and read-data handshakes, data held until acknowledged.
   * - ``set_false_path -hold`` ``clk`` to ``pclk``
     - 38
     - 38
     - Hold removal of the bound above.
   * - ``set_max_delay`` ``tck`` to ``clk``, 7.272 ns
     - 12
     - 12
     - BIST start and select, a synchronized start level with the select
       held while it is high.
   * - ``set_false_path -hold`` ``tck`` to ``clk``
     - 12
     - 12
     - Hold removal of the bound above.
   * - ``set_max_delay`` ``clk`` to ``tck``, 7.272 ns
     - 12
     - 12
     - BIST done and results, synchronized levels that are stable once
       done is set.
   * - ``set_false_path -hold`` ``clk`` to ``tck``
     - 12
     - 12
     - Hold removal of the bound above.
   * - Endpoints covered, of those timed
     - 394 of 20,456
     - 394 of 20,456
     -

No path exception in any mode covers a path between two registers of one
clock, a memory pin or a path that starts at a memory. Every bound and
hold removal runs between different clocks or starts at an asynchronous
reset pin. The false path on ``scan_in`` is the only exception inside one
clock, from a port to a flip-flop of ``clk`` (seven chains) or ``pclk``
(chain 7). It needs no further proof, because the timer itself finds
``SCE`` constant 0 at each of its eight endpoints under the mode's case
analysis. ``make check-exceptions`` reports all of this from the final
layout, one openroad session per mode at the slow corner, and fails on any
other exception inside one clock and on any memory path. The figures above
are from its run on the layout and parasitics of run 19
(runs/exceptions_run19.rst). On run 22 it gives the same totals by mode
(394, 21,088 and 394 endpoints), on run 28 394, 21,300 and 394, and it
fails on none.

Floorplan
---------

The block sits in a strip between the ADC front end to the south and the
fronthaul framer to the north, so the outline is a rectangle of about 4.5:1
with its long sides facing those neighbors. The outline is fixed at RTL
freeze from 52% utilization: synthesized cells with scan flip-flops and the
memories, before any repair, over the core area. At 33,000 to 45,000 cells
the core is about 3,350 by 750 um to 3,650 by 810 um.

The memories stand in two rows along the long edges, with their pins facing
the logic band in the middle.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Row
     - Orientation
     - Memories, west to east
   * - South
     - mirrored about x, pins up
     - ``u_ovl_mem0``, ``u_ovl_mem1``, ``u_fdl_mem0``, gap for ``clk``,
       ``u_fdl_mem1``, ``u_wgt_mem``
   * - North
     - pins down
     - ``u_out_mem0``, ``u_out_mem1``, gap for the stream pins,
       ``u_out_mem2``, ``u_out_mem3``, ``u_bin_mem0``, ``u_bin_mem1``

Each row holds about 2,500 um of memories, which leaves gaps for pins and
for the grid. The data flow folds once. The FFT runs west to east through
the south half of the band, from the overlap buffers past its delay lines
to the bin buffers at the north-east end. Weighting, rotator and phase loop
sit at the east end between ``u_bin_mem*`` and ``u_wgt_mem``. The IFFT runs
back west through the north half to the output buffers, and the stream
arbiter sits at the stream pins. The APB registers sit at the east end
with the ``clk``-side control, south of the bin path and about 3 mm from
the APB pins. The APB port is the narrowest cut between those pins and
the datapath, with 71 wires against 154 from the APB registers to the
``clk``-side control and 190 from there to the bin path. The port wires
therefore run along the strip, from pin to flip-flop within the APB
budgets. With the APB registers fenced at the west end, 151 wires of
about 2.7 mm ran between flip-flops instead, against the 1 mm rule of the
timing plan (APB placement trial, placement only, on run 19 at commit
f81f822). The TAP and the BIST sequencer are not fenced, and placement
puts them together mid-strip, since the sequencer drives the collars of
all eleven memories and the TAP has 24 wires to it against 6 pins. The
ADC pins are in a gap of the south row next to the overlap buffers, and
the clock pin is at mid-south.

Macro placement, pin placement, keep-outs and the grid are scripts in
flow/ that find memories, ports and nets by query and derive every
coordinate from the outline.

Antenna diodes at the memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's antenna check (check_antennas) takes each memory input's
gate area from the memory's LEF, but not the memory's own wire to that
gate, which the LEF gives as ANTENNAPARTIALMETALAREA: over the gate area
it is up to 81.5 of the limit of 200 (``A_ADDR[7]`` of the two-port
memory, 41%). In the GDS the memories' gates and wire are there, so a net
into a memory can pass the flow and break the rule on the mask. A new
route moves such a fault to another net, so every memory net is
protected, not only those that have failed:

* Each memory input has an ``sg13g2_antennanp`` of its own. The placement
  stage puts it, before global placement, on the free site nearest the
  pin in the rows past the halo, and fixes it there. It is named after
  its memory and pin (``edge_diode_u_bin_mem0_A_DIN_16``).
* Each gate that a memory output drives has a diode beside it. The
  placement stage adds it before legalization.
* A clock pin's diode joins the memory's own clock net in the
  global-route stage, after the tree stage has built it.
* When a repair puts a buffer ahead of a memory input, the global-route
  stage and each ECO round move the pin's diode onto the new net. A
  buffer that then drives nothing is removed.
* The same stages add a diode beside any gate on a memory output that
  has none within 30 um, before and after they legalize.
* The global-route, route, ECO and spare stages stop when a memory input's
  diode is not on its pin's net or lies more than 20 um past the halo, or
  when a gate on a memory output has no diode within 40 um. The 10 um
  between the two figures is left for later legalization, such as that
  inside repair_antennas.

A diode protects a gate only from the metal layer that joins them. Beside
the pin, the router joins it on the lowest layers. ``make
check-antenna-strict`` holds the GDS to that reading of the rule
(:doc:`verification`).

Spare cells
~~~~~~~~~~~

The placed design carries spare cells so that a functional fix after a
release can be made in the metal and via layers alone. Their types follow
the netlist's own cell mix: the eight functions below make up 88% of its
58,808 logic cells, and a small fix can be built from them without new
base layers. A drive-4 buffer is added for a long or loaded net.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Type
     - Cell
     - Cells of that function in the netlist
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 14,748 (25%, with ``nand2b``)
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 8,934 (15%), nearly all ``sg13g2_sdfrbpq_1``
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 8,160 (14%, with ``xnor2``)
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 7,474 (13%, with ``nor2b``)
   * - ``inv``
     - ``sg13g2_inv_1``
     - 6,048 (10%)
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - 3,351 (6%)
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 2,612 (4%)
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 551 (1%)
   * - ``buf4``
     - ``sg13g2_buf_4``
     - none in the logic, 5,370 buffers before repair

A cluster holds one cell of each type and three ``sg13g2_tielo`` cells,
which hold all 21 tied inputs low with at most 8 loads each, the kit's
fanout limit. The scan flip-flop lets a fix put the spare on a chain by
metal alone. Its clock pin is on the clock tree (``clk``, or the clock of
the unit that the cluster serves), because OpenSTA counts a register
with a tied clock as unclocked, and a case analysis on the pin does not
change that. Its RESET_B is on the reset net of most of that clock's
flip-flops, because a reset branch with a free load is seldom in reach of
a metal-only change (106 of the 257 ``clk`` reset nets of run 25 carried
8 loads). D, SCD and SCE are tied low, so the spare holds 0 after reset.
The tie nets are named ``spare_<cluster>_low<n>``, apart from their cells,
since a net and a cell of one name break every netlist written from the
layout. The spares stay out of the
scan chains, which are stitched before they are added, so that a fix can
take one without stitching a chain again.

The logic band, for this purpose, is the area of every placement row: the
band between the memory rows and the pin gaps between memories, 2.23 mm2.
Every point of it must lie within 150 um of a spare of each type, measured
as Manhattan distance (the routing distance) from the point to the centre
of the cell. The clusters stand on a staggered lattice over the core,
rows 120.42 um apart (7 spacings over 842.94 um) and columns 290.18 um
apart (13 over 3,772.32 um), every other row shifted by half a column.
Within the band the farthest point is then (290.18 / 2 + 120.42) / 2 =
132.8 um from a cluster point. Lattice points inside a memory or its halo
move to the nearest row, and those with no row within 135 um are dropped.
Where a point is still farther than 135 um from every cluster point, a
cluster is added on the point that brings in most of the others, until none
is left. Two stand in a pin gap of the north row and two on the south edge
of the band. The 15 um left over is for the width
of the cluster and its legalization.

A functional fix is most likely in the control logic, so the control units
get one more cluster each, at the centre of their placed cells: the bin
scheduler (``u_bin_path/u_scheduler``), the phase loop
(``u_bin_path/u_phase_loop``), the stream arbiter (``u_output/u_arbiter``),
APB (``u_apb``, flop on ``pclk``), clk control (``u_clk_ctrl``), BIST
(``u_bist``) and the TAP (``u_tap``, flop on ``tck``).

The count follows from the reach rather than from a share of the cells.
A diamond of 150 um covers 0.045 mm2, so even a perfect lattice needs 50
clusters for the 2.23 mm2 of rows, and the band's edges and the pin gaps
add the rest. 1% of the logic cells would be 65 clusters. Gates and tie
cells are dont_touch, so that repair leaves them alone. The flip-flops
are not, because the clock tree builder stops on a dont_touch register
(ODB-0370). flow/spares.tcl adds the spares after global placement and
scan stitching, before repair and detailed placement, and the settings
are in the spare-cell group of flow/config.tcl. Later repairs push spares
aside, so flow/spare_reach.tcl measures the reach again after the ECO
stage, as the layout check does, and moves the nearest spare of a type
whose reach is over 149 um back toward the farthest point.

.. list-table:: Spare cells on the placed design
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Clusters
     - 107: 96 on the lattice, 4 added, 7 at control units
   * - Spare cells
     - 963 (107 of each type), 15,920 um2, and 321 tie cells
   * - Share of the 58,808 logic cells
     - 1.64%
   * - Worst distance to a spare, limit 150 um
     - ``nand2`` 143.6, ``nor2`` 140.2, ``oai21`` 139.9, ``inv`` 139.4,
       ``buf4`` 138.9, ``xor2`` 137.6, ``mux2`` 137.4, ``aoi21`` 136.6,
       ``flop`` 136.4 um
   * - Utilization of logic and memories
     - 52.3% (51.9% without spares)
   * - Utilization with buffers and ties
     - 55.6% (55.1% without spares)
   * - Worst setup slack after placement, ``func``
     - +0.16 ns, as without spares

``make check-floorplan`` holds the placed design to these rules, and
``make check-layout`` the final layout: each type once in every cluster on
its own cell, every unit cluster present, at least 1% of the logic cells,
every input but a flip-flop's clock and reset on a tie cell of its own
cluster, every output open, no net named as a cell, and the reach of each
type. The reach is sampled every 10 um and at every row corner, and again
every 1 um around each sample within 10 um of the limit, since a point
between samples can lie up to one step farther than its nearest sample.

Power grid
----------

The grid uses Metal1 to TopMetal1 and nothing above, and signals route on
Metal2 to Metal5. The chip's TopMetal2 straps cross the strip at 10, 30, 50,
70 and 90% of the die width, and each gives one tap per rail at
mid-height. The block's TopMetal1 straps run north to south, with a wide
VDD and VSS pair under each crossing. Metal5 straps run east to west, each
centred on a rail of its own net, and carry current from the tap columns
along the strip; they also cross the memories' Metal4 supply pins in macro
grids. The wide pairs join only the Metal5 straps, because via stacks down
to every rail across 20 um would leave the cells beneath without tracks;
the regular 4 um pairs carry the stacks to the Metal1 rails, which follow
the rows.
``VDDARRAY!`` of every memory joins VDD.

The static drop on each rail stays at or below 24 mV (2% of 1.2 V) at 1.25
times the power of the power virus, which is 1.6% at the virus power. No
clock-tree buffer sees more than 18 mV at 1.25 times that power, because
droop there turns into skew. A first estimate of about 100 mW at the virus
load gives 13 to 17 mV at 1.25 times that power at the east tap, with 20 um
TopMetal1 pairs under the taps and about 13% of Metal5 in straps. The
hottest logic (FFT butterflies, rotator, IFFT) is placed near the tap
columns, and the strap pitch there follows the first drop map.
