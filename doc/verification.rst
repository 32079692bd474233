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
     - every size word by word, the linear-convolution references, and the
       idle gap before a smaller carrier to the cycle (carriers of 4, 16
       and 4 bins reach their output buffers 40 cycles apart)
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
       accesses and samples in the first cycles after it; in scan mode,
       BANK_STATUS.CLK_RESET and clk-domain accesses following ``rst_n``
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
fault hook, a record of functional write times, and checks of the kit's
rule of no access next to a ``BIST_EN`` change, of write-through on a
single port and of a read of the address being written on a two-port
memory. The RTL adds assertions: one access a cycle in every memory
wrapper, the 11-cycle slope deadline, the block length and the BIST enable
order.

Directed tests of the review findings
-------------------------------------

tb/whimbrel_fcc_eco_tb.sv is a second testbench, written from
:doc:`interface` for the faults listed in :doc:`design_review`: F1 to F3,
which the functional review of release 1.1 found and release 1.2 fixes, F4,
fixed in release 1.3, and F5, found in release 1.3 and fixed in release
1.4. The bench drives the ports alone, as the main bench does, and uses the
memory models' fault hook. Each run is stopped by a watchdog after 400 us.
signoff/whimbrel_fcc.toml lists it under ``[[extra_bench]]``, so sign-off's coverage and mutants checks run it beside
the twelve runs of design.json. ``make check-review-tests`` runs it on the
final netlist.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Run
     - Finding
     - Checks
   * - ``+test=abort_stall``
     - F1
     - Carrier 2 streams packets of 8 words from random samples. A packet
       is held by TREADY = 0 after its first word, and BIST is started on
       every memory, so the datapath stop waits for the packet. BIST is
       then aborted, in turn by a BIST_CTRL update with START = 0, by
       ``trst_n`` and by a pass through Test-Logic-Reset. STATUS.BIST_ACTIVE
       must stay 1 while the packet is held, TVALID, TDATA, TLAST and TDEST
       must hold while TREADY is 0, and the packet must end through TLAST
       once TREADY returns. The datapath then restarts without a BIST
       result or weights, BIST_STATUS reads 0, and no word leaves until the
       weights are set again. In a fourth case BIST is started on
       ``u_ovl_mem0``, aborted, and started again on every memory before
       the stop completes. The test must run on the first selection alone
       and pass, while a fault sits in ``u_out_mem3``, which only the later
       SELECT names.
   * - ``+test=pilot_zero``
     - F2
     - A tone in bin 2 with a DC offset of 100 LSB on Q, SLOPE_SET
       0xF00000, LOOP_EN = 1 and PILOT.BIN = 0. SLOPE must read SLOPE_SET
       in each of 12 blocks at KP 12 and KI 15, and in 3 more with both
       gains 0. Then, with eight tones of 240 LSB in bins 1, 2, 4 ... 128,
       each set 90 degrees ahead of its bin's phase at SLOPE_SET, one set
       bit walks through PILOT.BIN (0x01 to 0x80). For each bin SLOPE must
       leave SLOPE_SET within 4 blocks, with its first step within 8 of
       the step that the loop equations give (+3,855, and -3,855 for the
       negative bin 0x80), and PILOT.BIN = 0 must bring SLOPE back to
       SLOPE_SET two blocks after the transfer. The walk covers both
       halves of the bin test that the metal-only change builds from two
       spare clusters; with the upper half's OR held at 0 the run fails
       at 0x10.
   * - ``+test=bist_empty``
     - F3
     - With the stream running, BIST_CTRL is written with START = 1 and
       SELECT = 0 while STATUS and BLOCKS are polled over APB. BIST_STATUS
       must read 0x0001 (DONE alone) within 64 ``tck`` cycles of
       Update-DR. STATUS.BIST_ACTIVE stays 0, BLOCKS never falls back, and
       the stream goes on for four blocks with at most 384 ``clk`` cycles
       between packet ends. STATUS shows BIST_DONE with the weights still
       valid, BIST_RESULT reads 0, and BIST_STATUS and STATUS.BIST_DONE
       clear when START returns to 0.
   * - ``+test=drop_clear``
     - F4
     - Carriers 1 and 2 run with TREADY = 0, so their queues fill and every
       later block is dropped. DROPn must step by one a block. A write of
       0xFFFFFFFE to DROP2 changes nothing; a write of 1 to DROP2 and of all
       ones to DROP1 each end without PSLVERR and with PRDATA 0, read back
       0, leave the other carrier's count alone, and the counts then start
       again from 0. On the RTL, clears are then timed by a probe in the
       output buffer until one falls in the ``clk`` cycle of a drop (at most
       40 tries), and DROP2 must then read 1. Netlists have no such probe,
       so there the run makes the port checks alone and says so.
   * - ``+test=timeout_unraised``
     - F5
     - With every carrier off, ``rst_n`` is pulsed once with the clocks
       running, because a simulation that starts in reset leaves the BIST
       collars behind their closed clock gates unreset, and WEIGHT[31] to
       WEIGHT[59] are loaded. Each of 28 iterations reads a weight and stops
       ``clk`` after k of its rising edges that follow the rise of PREADY,
       for k = 0 to 6. The previous acknowledge is still high for k = 0 to
       2, so the next request waits unraised, and for k = 3 to 6 it is
       raised before the stop. A write of a fresh value to the next weight
       must then end with PSLVERR after 128 wait states, BANK_STATUS must
       show ACCESS_STUCK, and a read of SLOPE, STATUS or a weight must end
       with PSLVERR and PRDATA 0 after one wait state. ``clk`` restarts d
       after that read, where d takes four of twelve values from 0 to 40 ns
       for each k, most of them off both clock grids. ACCESS_STUCK must
       read 0 within 15 ``clk`` and 15 ``pclk`` periods of the restart
       (409 ns), and the weight must read back the written value. On the
       RTL a probe bound into the APB slave notes whether each request was
       raised at its time-out, and the run fails unless both cases occur.

On release 1.1's RTL each of the first three runs ends with its finding's
symptom, on release 1.2's RTL ``drop_clear`` does, and on release 1.3's RTL
``timeout_unraised`` does in its first iteration::

   BENCH FAIL drop_clear: DROP2 reads 0x00000007 after a write of 0x00000001, expected 0
   BENCH FAIL timeout_unraised: iteration 0 (k = 0, d = 0.0 ns): BANK_STATUS reads 0x00000000 after the write to WEIGHT[32] timed out with clk stopped, ACCESS_STUCK should be 1

   BENCH FAIL abort_stall: m_axis_tvalid fell at 23577.2 ns while m_axis_tready = 0, after 1 of 8 words of the TDEST 2 packet (now TLAST 0, TDEST 0)
   BENCH FAIL pilot_zero: SLOPE reads 0x006d6000 at block 3 with PILOT.BIN = 0 and LOOP_EN = 1 (KP 12, KI 15), expected SLOPE_SET 0xfff00000
   BENCH FAIL bist_empty: BIST_STATUS.DONE still 0 84 tck cycles after START = 1 with SELECT = 0 (BIST_STATUS 0x0000)

Clock gating tests
------------------

tb/whimbrel_fcc_gating_tb.sv is a third testbench, for the clock gates of
release 1.3. A monitor is bound into every ``wfcc_clock_gate`` and keyed by
its dotted path, so it finds the gates in the RTL and in sign-off's
flattened mutants netlist, where ``[[mutants.keep]]`` keeps the wrapper
whole. It is the third ``[[extra_bench]]`` run set, after the main bench
and the review-finding bench.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - ``+test=gating_track``
     - The typical workload exactly as the main bench's ``track`` run drives
       and checks it (the same case files, configuration and output
       comparison), so the function is shown unchanged. Over 32 blocks,
       from the eighth block after the first sample, each gate's duty (the
       fraction of its clock's cycles in which the gated clock pulses) must
       be at most its ceiling in :doc:`units`, Clock gates, and every gate
       that the workload uses must pulse. A collar gate may not pulse at
       all, and a gate that the table does not list, or a table entry
       without a gate, fails. An enable held at 1 fails here.
   * - ``+test=gating_resets``
     - With the typical traffic running, at the cycle with the fewest gates
       of the domain on, each reset is applied alone at its minimum length:
       ``rst_n``, ``presetn``, then ``trst_n``. After each, the registers it
       clears must read their reset values over APB, the stream must stay
       empty or restart from sample 0, the other domains carry on, a
       COMMAND still waiting is discarded, and ``trst_n`` aborts a running
       BIST. Probes bound into the units check 45 register banks behind the
       gates in the first cycle after each reset, and every gate's enable
       over the 8 cycles after a reset in traffic must equal that after a
       reset at rest. In the flattened mutants netlist the probes have no
       unit to bind to: the run then says so and makes the port and gate
       checks alone, and fails if the gate monitors are missing too.

scripts/gating_table.sh builds the bench, runs ``gating_track`` with
``+gating_report`` and prints each gate's measured duty with 0.03 added,
which is how the ceilings were set. On release 1.2's RTL both runs fail,
with a table entry that matches no gate for each of the 59 new gates, and
the runs were seen to fail on an enable tied to 1, a collar gate enabled
outside BIST, a synchronous clear behind a closed gate and every ceiling
halved (runs/release_1_3.rst).

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic. On the
frozen RTL (commit ce515c6) with the bench of this chapter,
``signoff run --only bench,mutants,coverage,gatesim`` catches 27 of 30
(90%) and 20 of 20 (100%), as does the whole sign-off of run 22. Run 19's
sign-off (commit f81f822) left five
survivors with the same draw. Two are now caught, and the other three are
equivalent to the RTL, which the proofs in tb/proofs/ show. The numbers are
those of sign-off's mutants.csv:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Mutant
     - Answer
     - Result
   * - 12: in the twiddle product after FFT stage 2
       (``u_fft.u_twiddle2.u_cmul``), bit 3 of ``im_shift`` inverted at the
       input of ``im_shift < -32768`` only
     - Equivalent. The compare with -2^15 depends only on bits 20 to 15 of
       the 21-bit value, so bit 3 never changes its result. A check of
       all 2^21 values finds no difference.
     - survives, equivalent
   * - 18: the valid flag of FFT stage 3 (``u_fft.u_stage3.u_frame``)
       inverted wherever it is read, its own hold path included
     - Equivalent. While it holds, the flag toggles every cycle. Stage 4
       reads it only at its own last position, which is always 17 cycles
       after stage 3 loaded it at position 32, because every FFT position
       is a fixed offset of the input counter and that counter restarts
       only at 0. After an odd number of toggles the inverted read returns
       the loaded value. The proof covers the frames from the input counter
       to stage 4 with any samples, block starts and resets.
     - survives, equivalent
   * - 19: ``valid_pipe[3]`` left out of the rotator's ``pipe_busy``
       (``u_bin_path.u_rotator``)
     - Equivalent. ``valid_pipe`` holds the carrier-bin tag of the last 11
       cycles, and carrier bins come in runs of at least four cycles
       because SIZE is at least 2. Whenever bit 3 is set, bit 2 or bit 4 is
       set too. The proof covers the bin scheduler, phase loop and rotator
       with any configuration that APB can write, from any state of the
       registers without a reset.
     - survives, equivalent
   * - 98: bit 1 of the bin scheduler's next ``gap_count`` inverted in
       every cycle without a carrier bin (its reset value is unchanged)
     - The smaller carrier after a larger one starts two cycles early. The
       IFFT tolerates that, and the stream arbiter hides it, because the
       larger carrier's packet is still leaving. ``+test=sizes`` therefore
       times the output-buffer writes of carriers of 4, 16 and 4 bins
       against the exact gap of :doc:`units`.
     - caught, ``+test=sizes`` (38 cycles, expected 40)
   * - 105: the scan-mode bypass of the clk reset level in the APB unit
       (``u_apb.u_clk_state``) inverted
     - ``+test=reset_clk`` runs in scan mode at its end, where the APB side
       must see the clk domain out of reset while ``rst_n`` is high.
     - caught, ``+test=reset_clk`` (CLK_RESET 1 with ``rst_n`` high)

The exact gap and the order of the carriers were added to :doc:`units` for
this test. Run the proofs with ``tb/proofs/prove.sh build/proofs``. Each
proof is a PDR run (yosys-abc) on a miter of the RTL and the mutated logic,
and each is shown to fail on a nearby change: stage 4 one cycle longer
fails at frame 253, and SIZE 0 or 1 allowed fails at frame 18. The proofs
and the twiddle check pass, and ``prove.sh`` prints PASS last. Sign-off's
own proof leaves all three undecided, so they still count as survivors
there. The same sign-off run also passes ``bench``, ``coverage`` (98.0% of
lines, 94.6% of branches) and ``gatesim``, so both new checks hold on the
synthesized and the final netlist, scan mode included.

These three mutants belong to the draw of release 1.2's RTL. The proof
script reads a fixed list of RTL files and maps each proof to an AIG, and
release 1.3's rotator instances clock gates, which neither allows, so
``make check-proofs`` runs the script on release 1.2's RTL, taken from its
commit, among the own checks of ``make signoff``. CI no longer runs it,
because it needs the repository's history.

Release 1.3's RTL draws other mutants. Sign-off keeps ``wfcc_clock_gate``
whole in its mutants netlist (``[[mutants.keep]]``), so that the gating
bench can find the gates. In runs 37 and 40, with the three benches, 27 of 30
(90%) and 18 of 20 in control logic (90%) are caught. Sign-off sets aside
one of each as changing only a memory's pins while it is idle (19, 90) and
proves one more in control logic equivalent (108). The survivors have no
proof:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no run catches it
   * - 14: one bit of the saturation compare in ``wfcc_cmul``
     - a data path; the benches do not drive the multiplier into that
       saturation
   * - 17: the clock of the rotator's operand gate inverted at the kept
       gate's pin
     - the operands are loaded half a cycle early from the same enable
       values and held several cycles before use, so no output changes at
       zero delay; static timing would show it
   * - 18: ``u_fft.u_stage3.u_frame.out_valid`` inverted
     - release 1.2's survivor 18 again, whose proof above covers the RTL of
       the frame module, unchanged since
   * - 95: ``u_ifft.input_first`` never reset
     - the IFFT's input gate is open in reset, so the register takes 0 from
       its input anyway
   * - 110: ``u_out_buffer2.accept`` never reset
     - the first word of every block loads ``accept`` before a write; the
       reset probe of ``gating_resets`` checks it on the RTL, but the
       flattened mutants netlist has no unit to probe

Coverage
--------

Sign-off's coverage check measured 98.0% of the RTL's lines and 94.6% of
its branches over the twelve runs in run 22 (commit 9923cfb). Most of what is left
is in the BIST sequencer's refusal paths and in saturation branches that the
cases do not reach. CI runs it with the bench.

From release 1.2 on, coverage and mutants also run the three runs of the
ECO bench.

In run 30, the run of record of release 1.2, the two benches together reach
98.5% of the lines and 95.3% of the branches, and the locked bench alone,
which is what binds at a release, 98.0% and 94.6%. The mutant draw is
release 1.1's: 90% of 30 (27) and 100% of 20 in control are caught, and
the survivors are the same three equivalent mutants (12, 18 and 19).

Checks on the layout
--------------------

The whole sign-off of run 28, the run of record of release 1.1, passes the
twelve bench runs on the synthesized and the final netlist, from three
random starts and from all ones (24 of 24 gatesim items), equivalence
between them, and the proof that the final netlist matches the RTL
register for register, with the spare cells in place. Its results and the
own checks' figures are in runs/release_1_1.rst. Release 1.0 was signed
off by run 22 (runs/closure.rst) and rebuilt unchanged by run 23
(runs/release_check.rst).

The whole sign-off of run 30, the run of record of release 1.2, passes the
same checks on the changed layout, with the release 1.2 synthesis as
files.synth: equivalence with it (8,934 registers), the proof against
release 1.2's RTL (9,128 registers), gatesim (24 of 24), and ``frozen``
(13 of 13 items) and ``goals`` (no cell added, removed, resized or moved,
41 nets rerouted) against the rebuilt release 1.1. Every own check passes,
the release 1.2 bench on the final netlist and its failing runs on
release 1.1's netlist and RTL among them (runs/release_1_2.rst).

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
   * - ``check-floorplan``, ``check-layout``: spare cells
     - Counts the spare cells of each type by instance name and cell, one
       of each in every cluster, with every control unit's cluster present
       and free spares at least 1% of the logic cells. Checks that every
       input of a free spare but a flip-flop's clock and reset is on a tie
       cell of its own cluster, that every output is open, that free gates
       and ties, but not flip-flops, are dont_touch, and that no net has the
       name of a cell. Measures the Manhattan distance from the rows to the
       nearest free spare of each type, against 150 um, every 10 um and at
       each row corner, and every 1 um near the limit.
     - the placed database without spares; a copy with cluster ``g40``
       deleted (223.7 um against 150); a copy with ``spare_g10_nand2/A``
       on ``adc_valid``; a copy with ``spare_g12_inv`` driving
       ``spare_g12_mux2/S``; the placed database of run 25, whose 321 tie
       nets had the names of their cells
   * - ``check-views``: spare table
     - Holds build/views/whimbrel_fcc_spares.csv to the spare and tie
       cells of the final DEF: the same names, cells, positions and
       orientations.
     - a table without ``spare_g40_flop`` and with ``spare_g12_inv`` moved;
       a missing table
   * - ``check-layout``, ``check-views``: used spares
     - With SPARES_USED set to build/eco/7_spares_used.txt,
       ``check-layout`` reads the list (finding, spare, cell, centre and
       the pins with their reach on each line) and fails on a line that it
       cannot parse, on a name that is no spare, and on another cell or
       place. Every used spare must have no input on a tie and a load on
       its output, and every spare that is wired into the logic must be
       listed. The spare checks of the row above then count free spares
       only.
       ``check-views`` holds the used rows of the spare table to the list,
       and every state in the table to the wiring of the final DEF.
     - a list with one line dropped (``spare_bist_inv`` of a development
       patch named as wired but not listed); a broken coordinate; a tie
       listed; a spare listed at a wrong place; a missing list; two unwired
       spares listed, which fail and raise the ``nand2`` reach to 225.6 um;
       for ``check-views``, table, list and DEF that disagree, each way
   * - ``check-review-tests``, ``check-review-faults-rtl``
     - scripts/check_eco_tests.sh writes cell models from the kit's
       typical Liberty with yosys, compiles a netlist with the
       review-finding bench in Verilator, and runs the named runs side by
       side, each limited to 600 s. ``check-review-tests`` runs all five on
       the final netlist from random flip-flops, memory words and bench
       variables, and passes when every run ends BENCH PASS without an
       error line. ``check-review-faults-rtl`` takes release 1.2's RTL
       (6a5542f) and release 1.3's RTL (37936a1) from their commits by
       ``git archive``, reads each as one file, and runs ``drop_clear`` on
       the first and ``timeout_unraised`` on the second with
       ``--expect-fail``: each passes only when the run ends with a BENCH
       FAIL line of its own test, and then prints
       REVIEW TESTS FAIL AS EXPECTED last. A time-out, a crash, an error
       line or a failure outside the test's own checks is never an expected
       failure. The RTL starts from zeros, because its assertions hold only
       from a reachable state.
     - a missing netlist; a file that is not a netlist; yosys missing from
       PATH; release 1.1's netlist without ``--expect-fail``; a run limit
       of 1 s (time-outs); release 1.2's netlist with ``--expect-fail``
   * - ``check-power-typical``
     - Runs sign-off's power check on a copy of the configuration with the
       typical workload (``make power-typical``) and reads the total from
       its report. It fails above 115.9 mW, 15% below release 1.2's
       136.3 mW, and on a report without the figure.
     - a limit of 1 mW; a report with the figure removed
   * - ``check-topmetal2``
     - Applies the kit's TM2.bR (5 um between TopMetal2 lines where one
       is wider than 5 um over a run of more than 50 um) to the GDS. The
       block draws no TopMetal2, so it finds nothing there.
     - two 6 um lines 4 um apart over 60 um
   * - ``check-antenna-strict``
     - scripts/check_antenna_strict.sh runs the kit's KLayout antenna
       deck, made strict at run time, on the final GDS, which holds the
       memories' own gates and wire. In the strict copy, a net is never
       taken as protected as a whole. Each layer's metal (or via) over gate
       area counts only while no diffusion over 0.16 um2 is joined to the
       gate by that layer or a lower one, and the sum must stay under
       Ant.b's 200 (Ant.d's 20 for vias). The kit's deck takes a net as
       protected whenever a diffusion is on it, even where only a higher
       metal joins the two. The copy is made by four ``sed`` edits in
       build/checks/antenna_strict, and the script fails when they do not
       each fit once. It also fails when KLayout stops or does not reach
       the deck's last rule, and when the report lacks one of the deck's
       31 rules or has a value it cannot read. A gate that breaks Ant.b
       alone, with a ratio of at most 220, stands and is listed: the copy
       takes gate areas from the drawn poly, and its acceptance allows 220
       against the limit of 200. Any other reported gate fails it.
       scripts/antenna_report.py lists each gate with its verdict, its
       ratios by layer and the instance over it from the final DEF.
       It takes about 15 minutes at 4 threads.
     - the layouts of ``check-antenna-cases``; run 46's GDS, the flow of
       release 1.4 rebuilt whole from commit 5ce2c47: ``u_out_mem3``'s
       ``A_ADDR[7]`` at 251.0 fails, and a ``u_out_mem0`` input at
       209.9 stands (runs/release_1_5.rst)
   * - ``check-antenna-cases``
     - scripts/antenna_test_gds.py draws four one-gate layouts, three
       with a Metal2 plate at a ratio of 336.5. The check must fail on the
       one with no diffusion and on the one whose diffusion joins the
       plate only on Metal3, which the kit's own deck passes, and must pass
       the one joined on Metal1. The fourth has no diffusion and a ratio of
       208.7: the check must pass it and list it as standing. A failure
       counts only when it comes from the deck's report. CI runs it.
     - the strict check's own failures are the cases; a run that could not
       be made counts as an error, not as an expected failure
   * - flow stages: memory diodes
     - flow/diodes.tcl's ``check_edge_diodes`` stops the global-route,
       route, ECO and spare stages when a memory input's own diode is not
       on the pin's net or lies more than 20 um past the halo, or when a
       gate on a memory output has no diode within 40 um.
     - run 47, whose diodes were added after the tree stage and
       legalized: 184 of 2,338 pins, up to 110 um away (at 30 um for
       gates, as then); runs 48 and 51 at 30 um for gates: 2 and 1 gates,
       31.7 to 32.8 um away
   * - ``check-exceptions``
     - Lists every path exception of each mode with the endpoints that it
       covers, at the slow corner, and fails on an exception over a path
       between two registers of one clock, over a memory pin or a path
       from a memory, or on a false or multicycle path from a port inside
       one clock whose endpoint no held scan enable explains
       (:doc:`architecture`, Constraints).
     - a false path between the two flip-flops of a reset synchronizer, a
       multicycle path to a memory address pin, a setup false path from
       ``adc_valid``; a clock group it cannot read
   * - ``eco``: base fingerprint
     - scripts/base_fingerprint.tcl reduces a database to the instance
       count, the die, the core, the row count, for each cell the count
       and a SHA-256 digest of its instances' names, places, orientations
       and placement status, and for each layer from Via3 up the count and
       digest of every drawn box of wires, special wires and pins, and
       compares them with eco/release_1_1.fingerprint, written from run
       28's database. It checks the rebuilt release 1.1 database and the
       final release 1.2 database, so the masks above Metal3 are held to
       the released ones, not only to the rebuild. It names the cells and
       layers that differ, and fails on a line that it cannot read.
     - a filler moved by 480 dbu; a spare ``sg13g2_nand2_1`` swapped for
       ``sg13g2_nand2_2``; one Metal4 segment moved by one track; one
       Via3 deleted; an unreadable count line, a corrupt digest and a
       repeated line; a missing database
   * - ``eco``: route self-checks
     - flow/eco_route.tcl compares the routed database with the patched
       one, both read back from their files: every instance, port,
       obstruction and via, and the connections and wires of every held
       net. Each changed net must carry the router's wire, or its old wire
       with the branch added, with every pin in one group, new shapes on
       Metal1 to Metal3 only and no old shape lost above Metal3. A router
       marker fails too, and so does a missing marker report, since the
       router writes one even when clean.
     - a moved instance, a destroyed held wire, a routed wire cut in half
       and a branch left out (2 differences, 4 failures); the first route
       of the release 1.2 patch, before the cut-back was added, on
       ``u_bist/start_held`` (3 Metal4 and 2 Via3 shapes lost)
   * - ``eco``: rule check around the change
     - flow/eco_check.tcl reads the routed database, boxes every changed
       net by its pins and wire with 10 um around, merges the boxes, and
       runs the router's rule checker in each box and the antenna check on
       every changed net. Each box must write a report, and one marker or
       antenna violation fails. It covers the kept and cut-back wires and
       their joints with the branches, which the route holds as blockages
       and so never checks.
     - the routed database with one Via2 added on ``u_bist/start_held``
       where its cut-back left a stub (one Min Area marker on Metal2, as
       sign-off's routing check found on an earlier route)
   * - ``eco``: GDS layer comparison
     - scripts/gds_layer_diff.py flattens release 1.1's and the new GDS and
       compares every layer and purpose by shape count, XOR area and
       texts, and the cells that the top cell places. It fails on a change
       outside Metal1, Via1, Metal2, Via2 and Metal3, on a placed cell
       added or removed, and on a file that it cannot read
       (build/eco/layers.rpt).
     - a GDS with one Metal4 box added and one Via3 box removed (both
       layers named); a truncated GDS

The base fingerprint, the route self-checks, the rule check and the layer comparison run
in ``make metal-eco`` and stop it when they fail, so ``make signoff`` does not
reach sign-off on a layout that fails them.

Every flow stage and report script that reads a SPEF stops on a name
that the timer cannot resolve, as the skew check does, because such a net
or pin keeps no wires and the stage would time it without them. The check
read run 23's final SPEFs without a warning, and stopped on a copy with one
name renamed (10 warnings) and on run 25's routed SPEF, whose spare tie
nets had the names of their cells (1,001 warnings at the first ECO round).

The constraints set no ``set_max_transition -clock_path``, so no own
clock-slew check is needed; sign-off's clocks check holds the clock pins to
150 ps at typical. The skew check extracts with the flow's nominal rules
at every corner, where sign-off scales them by 1.12 and 0.88.

Memory BIST and the TAP on the final netlist
--------------------------------------------

Memory BIST and the TAP must be shown passing in simulation on the final
netlist. Sign-off's gatesim check runs every bench run, ``+test=bist``
among them, on the netlist that it writes from the routed database, with
the kit's cells and no delays, and with the memories replaced by the
bench's models and their fault hook. Each run starts three times from
random state and once from all ones. In the whole sign-off of run 22
(commit 9923cfb), the run of record, all four ``+test=bist`` runs on the
final netlist passed with 109 checks each. runs/bist_final_netlist.rst
keeps their lines. Run 28 repeats them on release 1.1's final netlist
(``make bist-record`` passes).

Run 30 repeats them on release 1.2's final netlist: the four
``+test=bist`` runs pass with 109 checks each, 11 of 11 faults found
(``make bist-record GATESIM_OUT=build/signoff/whimbrel_fcc/gatesim/final``
passes).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Part of the run
     - What the bench does
     - Run 22, final netlist
   * - TAP instructions
     - reads IDCODE after ``trst_n``, then shifts BYPASS (0xF), the
       unused code 0x5, IDCODE (0x1), BYPASS, a reset by TMS, and then
       BIST_CTRL (0x8) and BIST_STATUS (0x9) throughout
     - IDCODE 0x1574_6001 after ``trst_n``, after the instruction and after
       the TMS reset, instruction capture 0b0001, one bit of delay in
       BYPASS and for 0x5, both BIST registers 0 after reset
   * - March C-
     - starts BIST on all eleven memories while TREADY holds a packet,
       and counts each model's BIST operations
     - 2,560 operations (ten for each of 256 words) on every port of every
       memory, port A first
   * - A fault in each memory
     - eleven more runs, each with one stuck-at bit in one memory
     - each run flags exactly the faulty memory in BIST_STATUS, STATUS
       and BIST_RESULT
   * - Abort by ``trst_n``
     - pulses ``trst_n`` while BIST runs
     - BIST_ACTIVE falls, DONE stays 0, START is cleared, and the stream
       matches the model again after new weights
   * - Result
     -
     - BENCH PASS on all four starts

The bench also prints each memory's operation count and how often each
instruction was shifted: in run 22, IDCODE once, the unused code 0x5 once,
BYPASS twice, BIST_CTRL 27 times and BIST_STATUS 423 times. ``make bist-record``
takes the lines from the gatesim folder of the last whole sign-off
(``GATESIM_OUT=`` for another) and fails when a run did not pass or lacks
the IDCODE, BYPASS, BIST register, March C-, abort or fault line of any
memory. It fails on a log with one memory's fault line removed.

The gate-level runs have no delays, so the timing of the BIST paths rests
on the ``mbist`` mode of static timing. The memories are the bench's
models of the kit's macros.
