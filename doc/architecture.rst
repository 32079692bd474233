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

Test
----

Scan uses eight chains: chains 0 to 6 hold the ``clk`` domain and chain 7
the ``pclk`` domain, so no chain changes clock and none needs a lockup
latch. The tester drives ``clk`` and ``pclk`` in shift mode, and each scan
port is timed against its own chain's clock. The ``tck`` domain is not
scanned, because the TAP controls test and is tested through its own
instructions. ``scan_mode`` forces every clock gate on and takes each
domain's reset from its pin. No chain ends on a synchronizer's first stage.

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
``wfcc_sram_1p``, ``wfcc_sram_2p``). Each crossing path is bounded in the
constraints by a ``set_max_delay -ignore_clock_latency`` of one ``clk``
period or less, with its hold check removed.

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
arbiter sits at the stream pins. APB, TAP, BIST sequencer and the crossings
sit at the west end beside their pins. The ADC pins are in a gap of the
south row next to the overlap buffers, and the clock pin is at mid-south.

Macro placement, pin placement, keep-outs and the grid are scripts in
flow/ that find memories, ports and nets by query and derive every
coordinate from the outline.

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
