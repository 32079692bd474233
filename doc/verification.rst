Verification
============

The design is verified against a bit-exact reference model written from
:doc:`datapath` and :doc:`interface` before the RTL. The top-level
testbench, tb/whimbrel_fcc_tb.sv, was written from the same documents, with
no knowledge of the RTL beyond its ports. It compares every output word with
the model and checks every stated outcome at the ports and registers.

Reference model and cases
-------------------------

model/wfcc_model.py follows :doc:`datapath` one function per step. The
bench cannot call it, so tests/gen_cases.py runs it once and writes the
expected streams into tests/cases/, with the stimuli and the register
writes. Run ``make cases`` after changing the model or ``IFFT_POINTS``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Case
     - Content
   * - basic
     - four carriers of 4, 8 and 16 bins at mixed starts, shaped weights, a
       pilot and the loop on, 24 blocks
   * - change
     - basic with a second configuration that resizes, disables and moves
       carriers and changes weights
   * - virus
     - full-scale uncorrelated noise, four carriers of ``IFFT_POINTS`` bins
       at full weight (0x7FFF), the loop slewing every block, 48 blocks
   * - track
     - a pilot on bin 37 and an input delay that drifts by 1e-4 sample per
       sample, 48 blocks; the slope must follow the drift within 0.02
       sample from block 16 on
   * - sizes
     - every carrier size, and two 16-bin carriers (starts 40 and 91) with
       tones in odd and even bins against a direct linear-convolution
       reference, error power within 1.07e-4 of the reference's
   * - upper
     - carriers at starts 120, 150 and 196 with a 0.3-sample delay, against
       a floating-point fractional delay, error power within 1.0e-3
   * - upper_pilot
     - a pilot on bin 150 with the loop on; the slope settles within 328 of
       -19,661 (0.005 sample)

The generator also shows that each reference fails on the faults it
guards against: keeping the last half of the IFFT block gives -24 dB,
removing the block sign per odd bin gives about 0 dB, and unsigned bin
numbers give +1 to +4 dB of error power, against -51 to -54 dB for the
model.

Bench runs
----------

The bench runs under Verilator, once for each entry of design.json. All
twelve take about 4 s of simulation together.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Checks
   * - ``+test=virus``
     - the power virus against the model, no drop, and the throughput figure
       (``FIGURE cycles_per_block``)
   * - ``+test=track``
     - the stream and the slope under a drifting delay, with an odd pilot bin
   * - ``+test=sizes``
     - every size word by word, and the linear-convolution references
   * - ``+test=upper``
     - upper-half and bin-128-crossing carriers against the fractional delay,
       and the pilot above bin 127
   * - ``+test=backpressure``
     - long backpressure with whole-block drops counted in DROPn, release at
       every cycle of an output-buffer write window, resize and disable with
       blocks queued, AXI stability
   * - ``+test=apb``
     - weight and configuration changes in traffic, read-back, reset values,
       SIZE limiting, errors on unmapped addresses
   * - ``+test=reset_clk``
     - ``rst_n`` alone in traffic, at its minimum length, in each cycle of a
       bank transfer and between acknowledge and the end of an APB read;
       accesses and samples in the first cycles after it
   * - ``+test=reset_apb``
     - ``presetn`` alone in traffic, released while ``rst_n`` is low, during
       a pending weight access, at its minimum length, in each cycle of a
       bank transfer, and an access in the first cycle after it
   * - ``+test=reset_all +seed=1``, ``+seed=2``
     - the three resets together and in random order at their minimum
       lengths, from a random state, at every offset of a transfer
   * - ``+test=timeout``
     - ``clk`` stopped during a weight access, the stuck request, the late
       acknowledge not taken by the next access
   * - ``+test=bist``
     - IDCODE and BYPASS, BIST started with a packet half sent, the
       weights-valid flag after BIST, the March operations of every memory,
       a stuck-at fault in each memory in turn, and an abort by ``trst_n``

The memory models in tb/models/ have the kit's ports and behaviour, a
fault hook, and checks of the kit's rule of no access next to a
``BIST_EN`` change, of write-through on a single port and of a read of the
address being written on a two-port memory. The RTL adds assertions: one
access a cycle in every memory wrapper, the 11-cycle slope deadline, the
block length and the BIST enable order.

Mutants
-------

``signoff run --only mutants`` caught 27 of 30 mutants over all modules and
18 of 20 in control logic (commit ce515c6, and c008ff0 before it). The survivors are listed here
as open weaknesses of the bench:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Survivor
     - Why the bench misses it
   * - twiddle saturation compare after FFT stage 4, bit 3
     - no stimulus drives that product past -32768; noise stays seven
       standard deviations below it
   * - validity flag of FFT stage 3 inverted
     - not understood. Inverting that flag wherever stage 4 reads it fails
       ``+test=virus`` at once, so the surviving change is narrower than
       that, perhaps only its reset value, which the next frame overwrites
   * - one bit of the rotator's busy flag
     - it only delays ``path_idle`` by a cycle, which the BIST sequencer's
       seven idle cycles hide
   * - reset value of the scheduler's gap counter
     - it changes the first gap after reset, which the IFFT tolerates
   * - scan bypass of the clk reset level in the APB unit
     - only visible in scan mode, which the functional bench does not run

Coverage
--------

``signoff run --only coverage`` measured 98.0% of the RTL's lines and 94.3%
of its branches over the twelve runs (commit ce515c6, and c008ff0 before it). Most of what is left
is in the BIST sequencer's refusal paths and in saturation branches that the
cases do not reach. CI runs it with the bench.

Checks on the layout
--------------------

The whole sign-off of run 19 passes the twelve bench runs on the
synthesized and the final netlist, from three random starts and from all
ones (24 of 24 gatesim items), and equivalence between them. Its results
and the own checks' figures are in runs/route_signoff.rst.

``make signoff`` runs the whole sign-off on the final layout and then the
project's own checks, which cover what the sign-off command does not
measure. Each check runs to the end even when an earlier one fails, and
each prints a single PASS or FAIL line last.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - What it does
     - Seen to fail on
   * - ``check-scan-shift``
     - Traces all eight chains in the final netlist against the
       stitcher's chain file, then shifts random data through every chain
       in Verilator with cells from the kit's Liberty and checks that each
       ``scan_out`` repeats its ``scan_in`` after exactly the chain's
       length.
     - two links swapped, a cut ``scan_in``, a clock gate's test enable
       tied low, two flops reordered
   * - ``check-four-state``
     - Runs the final netlist in Icarus from an unknown state, with the
       resets at their minimum lengths, and fails on any unknown value of
       ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tdest``, ``pready``,
       ``pslverr``, ``prdata`` (in the access phase), ``tdo_en``, or
       ``tdo`` while enabled, and on an unknown memory control.
     - the reset of a state flop behind TVALID tied off; the netlists of
       runs 9 and 13, whose stream tag had no reset
   * - ``check-clock-skew``
     - Measures the spread of clock latency over every register and memory
       clock pin of each clock, at slow, typical and fast, in each mode, one
       corner to a session, on extracted wires. The limit is 0.6 ns.
     - one flop's clock pin moved to the clock root
   * - ``check-clock-drop``
     - Scales the sign-off drop map to 1.25 times the virus power and
       holds every clock-tree cell's drop on each rail to 18 mV. It also
       prints the drop of both rails together.
     - a clock buffer at 1.17 V in a copy of the map; a missing VSS map
   * - ``check-layout``
     - Holds the final layout to the floorplan and scan targets:
       utilization, outline, memory rows and orientation, keep-outs, pin
       sides, routing layers and the chains.
     - a memory turned the wrong way
   * - ``check-topmetal2``
     - Applies the kit's TM2.bR (5 um between TopMetal2 lines where one
       is wider than 5 um over a run of more than 50 um) to the GDS. The
       block draws no TopMetal2, so it finds nothing there.
     - two 6 um lines 4 um apart over 60 um

The constraints set no ``set_max_transition -clock_path``, so no own
clock-slew check is needed; sign-off's clocks check holds the clock pins to
150 ps at typical. The skew check extracts with the flow's nominal rules
at every corner, where sign-off scales them by 1.12 and 0.88.

