Power of release 1.2 and the gating plan of release 1.3
=======================================================

Release 1.2 (run 30, commit 6a5542f) was measured before any clock gate was
added. The figures below come from sign-off's per-instance power of run 30
at the typical corner, with the typical workload (``+test=track``, from
``make power-typical``) and the virus (``+test=virus``), grouped by
``scripts/power_table.py``. The register-bank duties come from an RTL
simulation of the same two tests, read by ``scripts/bank_duty.sh`` against
the registers of run 30's synthesized netlist. Both tables are generated
files: runs/power_1_2_groups.rst and runs/power_1_2_banks.rst.

Where the power goes
--------------------

.. list-table:: Power by group at the typical corner, run 30
   :header-rows: 1
   :widths: 24 14 14 14

   * - Group
     - Cells
     - Typical (mW)
     - Virus (mW)
   * - Clock tree
     - 2,087
     - 34.3
     - 34.3
   * - Registers
     - 9,041
     - 62.6
     - 64.5
   * - Logic
     - 65,979
     - 17.6
     - 20.3
   * - Memories
     - 11
     - 21.7
     - 21.7
   * - Total
     -
     - 136.3
     - 140.8

Registers and the clock tree are 71% of the block's power at both loads, and
the typical load is only 3% below the virus, because every register except
the BIST collars' is clocked in every cycle. A register that holds its value
still costs about 5.9 uW in its clock pin (``u_clk_ctrl``: 260 flip-flops,
1.53 mW, with almost no data activity), and the clock tree adds about
3.8 uW for every sink.

The FFT is busy in every cycle. At 50% overlap it takes one point a cycle,
and its delay lines, twiddle multipliers and butterflies change in 90 to 96%
of the cycles at both loads. Together with its two delay-line memories it
draws about 55 mW, which clock gating cannot recover.

The rest of the datapath is idle for most of each 256-cycle block:

.. list-table:: Units that gating can reach, virus load, run 30
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Unit
     - Flip-flops
     - Registers (mW)
     - Logic (mW)
     - Busy
   * - ``u_output/u_ifft``
     - 1,073
     - 8.62
     - 3.51
     - 4 x 16 points a block, 27% of cycles per stage
   * - ``u_output/u_out_buffer0`` to ``3``
     - 576
     - 3.09
     - 0.05
     - a write per IFFT output, a read per stream word
   * - ``u_output/u_arbiter``
     - 168
     - 0.87
     - 0.07
     - while a packet drains
   * - ``u_bin_path/u_rotator``
     - 728
     - 5.31
     - 2.81
     - carrier bins and the pilot, 65 of 256 cycles
   * - ``u_bin_path/u_weighting``
     - 338
     - 1.81
     - 0.19
     - the same bins, and weight-table accesses
   * - ``u_bin_path/u_scheduler``
     - 273
     - 1.56
     - 0.01
     - per-block settings change once a block
   * - ``u_bin_path/u_phase_loop``
     - 139
     - 0.89
     - 0.28
     - one update a block
   * - ``u_clk_ctrl``
     - 260
     - 1.53
     - 0.00
     - bank transfers and accesses only
   * - ``u_apb`` (``pclk``)
     - 264
     - 0.57
     - 0.01
     - APB writes only
   * - ``u_bist``
     - 121
     - 0.75
     - 0.01
     - memory BIST only
   * - ``u_capture``
     - 270
     - 1.68
     - 0.48
     - a sample every other cycle

Register-bank duty
------------------

runs/power_1_2_banks.rst lists every register bank of eight or more
flip-flops (287 banks, 8,457 of the 8,934 flip-flops of the synthesized
netlist) with the fraction of its clock's cycles in which at least one bit
changes. That is the least duty of an enable that could gate it. The windows
run from the first ADC sample to the last output word, 13,432 ``clk`` cycles
at the typical load and 13,352 at the virus. Configuration is written before
the window, so configuration banks read 0.

In summary, 1,314 flip-flops sit in banks that change in under 1% of cycles
at both loads, 1,928 under 10% and 2,716 under 50%. Only 1,282 flip-flops
have an enable from synthesis today. Some banks change far more often than
their data is used: the IFFT's stage-0 loop (``tail``) changes in 89% of
cycles, and the rotator's multiplier stages in 89 to 91%, because their
loops and pipelines run on stale data between blocks.

Gating plan
-----------

Each bank below gets one ``wfcc_clock_gate``, placed beside it. Its enable is
the bank's own load condition or a window of the valid bits that cover its
pipeline section, from registers through a short cone. Registers that stop
also hold the operands of the multipliers and adders behind them, so the
IFFT's butterflies and twiddle multiplier and the rotator's multiplier stop
toggling between blocks.

.. list-table:: Planned gates and their estimated saving at the virus load
   :header-rows: 1
   :widths: 26 26 12 10 12

   * - Unit
     - Banks and enable
     - Flip-flops
     - Duty
     - Saving (mW)
   * - IFFT
     - each stage, on a block in the stage; input and output registers, on
       their valids
     - 1,060
     - 0.27
     - 6.7 + 1.7 logic
   * - Output buffers
     - write port, queue, read pointers and drop count, on their own load
       conditions
     - 568
     - 0.03
     - 4.7
   * - Stream arbiter
     - drain pipeline, while a packet is in flight
     - 157
     - 0.22
     - 1.1
   * - Rotator
     - multiplier, sine and cosine table and slope products, on the window
       of carrier bins and the pilot
     - 650
     - 0.35
     - 3.6 + 1.3 logic
   * - Weighting
     - bin, multipliers and weighted bin on the same window; table access
       registers on a request
     - 300
     - 0.30
     - 1.8
   * - Scheduler and phase loop
     - per-block settings, on the block start; loop state, on the pilot
       update
     - 320
     - 0.03
     - 2.7
   * - ``clk`` control, APB registers and BIST sequencer
     - configuration copies, on a transfer or write; access registers, on an
       access; the sequencer, on a run
     - 470
     - 0.01
     - 3.0
   * - Capture
     - sample registers, on a valid sample
     - 200
     - 0.50
     - 0.9
   * - Total
     -
     - about 3,700
     -
     - about 27

The saving per gated flip-flop is taken as 5.9 uW of clock pin plus 2.7 uW
of clock tree below its gate, times the fraction of cycles with the gate
off. Forty-odd gates cost about 0.9 mW of their own. The plan therefore
estimates about 26 mW at the virus load, which gives 115 mW against the
target of 119.7 mW, and a similar saving at the typical load. The largest
uncertainty is the clock tree: if only a third of each sink's tree power
stops below its gate, the saving falls to about 22 mW, just inside the
target.

If the first layout misses, the next step is the FFT's delay lines in
flip-flops (1,984 flip-flops, 17.5 mW at the virus). They shift every word
in every cycle. As circular buffers with one gate a word, one word in each
line would be clocked per cycle, for about 15 mW more, at the cost of a read
multiplexer in front of each butterfly.
