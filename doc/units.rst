Units and their interfaces
==========================

The top module ``whimbrel_fcc`` connects the units below. A unit's ports
carry the names of the signals in the tables below. Each unit keeps its
memories inside it, so every memory wrapper's instance name (``u_ovl_mem0``
and so on) appears in the flattened path of its macro. All ``clk`` units take
the datapath reset ``dp_rst_n``, the memory BIST bus ``bist_bus``,
``scan_mode`` (the test enable of the BIST collars' clock gates) and
``scan_en`` (the test enable of the datapath's clock gates).

Timing conventions
------------------

* A memory wrapper's read data is valid two cycles after the cycle in which
  its read enable and address are presented: the macro samples them at the
  first edge, and a flip-flop at the macro's pins captures the data at the
  second edge.
* ``wfcc_cmul`` (``twiddle`` of :doc:`datapath`) has a latency of five
  cycles and ``wfcc_mult`` of two.
* The datapath runs on a 256-cycle frame. A frame carries one block or none,
  and every valid block runs through a unit in 256 consecutive cycles.

Unit table
----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Instance
     - Module
     - Contents
   * - ``u_capture``
     - ``wfcc_capture``
     - ADC capture, holding register, overlap buffer with ``u_ovl_mem0`` and
       ``u_ovl_mem1``, frame counter
   * - ``u_fft``
     - ``wfcc_fft``
     - 256-point radix-2\ :sup:`2` SDF FFT with ``u_fdl_mem0`` and
       ``u_fdl_mem1``
   * - ``u_bin_buffer``
     - ``wfcc_bin_buffer``
     - ping-pong bin buffer with ``u_bin_mem0`` and ``u_bin_mem1``
   * - ``u_bin_path``
     - ``wfcc_bin_path``
     - bin scheduler, weighting with ``u_wgt_mem``, phase loop, rotator
   * - ``u_output``
     - ``wfcc_output``
     - IFFT, four output buffers with ``u_out_mem0`` to ``u_out_mem3``,
       stream arbiter and register slice
   * - ``u_clk_ctrl``
     - ``wfcc_clk_ctrl``
     - ``clk`` side of the APB crossings, clk copy of the configuration bank,
       weights-valid flag, status registers, datapath reset
   * - ``u_bist``
     - ``wfcc_bist_seq``
     - March C- sequencer, datapath stop and restart
   * - ``u_apb``
     - ``wfcc_apb_regs``
     - APB3 slave, configuration bank, ``pclk`` side of the crossings
   * - ``u_tap``
     - ``wfcc_tap``
     - IEEE 1149.1 TAP, BIST control and status registers
   * - ``u_rst_clk``, ``u_rst_pclk``, ``u_rst_tck``
     - ``wfcc_reset_sync``
     - reset synchronizers

Datapath signals
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - From, to
     - Meaning
   * - ``smp_valid``, ``smp_first``, ``smp_data[31:0]``
     - capture, FFT
     - 256 consecutive valid cycles per block, ``smp_first`` on sample 0 of
       the block, ``{re, im}`` as in :doc:`datapath`. A block starts exactly
       a multiple of 256 cycles after the previous one.
   * - ``fft_valid``, ``fft_pos[7:0]``, ``fft_last``, ``fft_data[31:0]``
     - FFT, bin buffer
     - 256 consecutive valid cycles per block, position ``p`` (the bin is
       ``bitrev_8(p)``), ``fft_last`` at ``p`` = 255
   * - ``blk_ready``
     - bin buffer, bin path
     - a complete block of bins can be read (level)
   * - ``blk_done``
     - bin path, bin buffer
     - one-cycle pulse: the block being read is released
   * - ``bin_rd_en``, ``bin_rd_addr[7:0]``, ``bin_rd_data[31:0]``
     - bin path, bin buffer
     - read of bin ``k`` of the ready block, data two cycles later
   * - ``ifft_valid``, ``ifft_first``, ``ifft_last``, ``ifft_carrier[1:0]``,
       ``ifft_size[2:0]``, ``ifft_data[31:0]``
     - bin path, output
     - one carrier block of ``M = 2^ifft_size`` values ``t[j]`` in order of
       ``j``, contiguous. ``ifft_first`` at ``j`` = 0, ``ifft_last`` at
       ``j = M - 1``.

Within an FFT block, the bin path sends the active carriers in order of
carrier number. Between two carrier blocks, if the new size ``M`` is smaller
than the previous ``M'``, it leaves exactly ``(M' - M) + 4 (log2 M' - log2
M)`` idle cycles after the previous block's last value. Otherwise the new
block starts in the next cycle. The IFFT relies on this rule, so that a block
that skips leading stages never meets the tail of the block before it. The
bin path, the IFFT and the write side of the output buffers are fixed
pipelines, so a carrier block's first write into its output buffer follows
its first value by a number of cycles that depends only on its size.

Control signals
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - From, to
     - Meaning
   * - ``dp_rst_n``
     - clk control, datapath units
     - datapath reset, asynchronous assertion; low during ``rst_n`` and for
       two cycles at the end of a memory BIST run; the ``rst_n`` pin in scan
       mode
   * - ``cfg`` (``wfcc_pkg::cfg_t``), ``cfg_valid``, ``weights_valid``
     - clk control, bin path
     - the clk copy of the bank, whether one has arrived, and the
       weights-valid flag; the bin path samples them at each block start
   * - ``wt_req``, ``wt_write``, ``wt_addr[7:0]``, ``wt_wdata[15:0]``,
       ``wt_ack``, ``wt_rdata[15:0]``
     - clk control, bin path
     - weight-table access: ``wt_req`` and its data hold until a one-cycle
       ``wt_ack``; ``wt_rdata`` is valid with ``wt_ack``
   * - ``slope[23:0]``, ``blocks[31:0]``
     - bin path, clk control
     - slope in use and the block counter, for status
   * - ``drops[3:0][15:0]``
     - output, clk control
     - drop counters
   * - ``stop_req``
     - BIST, capture, bin path and output
     - level: finish the current block or packet and start no new one
   * - ``capture_idle``, ``path_idle``, ``output_idle``
     - units, BIST
     - level: nothing in progress and no memory access will follow while
       ``stop_req`` stays 1
   * - ``bist_bus[10:0]`` (``wfcc_pkg::bist_bus_t``)
     - BIST, every memory collar
     - the March operations, one bus per memory in the order of the memory
       table of :doc:`interface`; a memory that is not selected gets
       ``men`` = 0. Each collar registers its bus once. A unit takes the
       buses of its own memories (``bist_bus_ovl[1:0]`` and so on) and
       returns their fail flags.
   * - ``bist_fail[10:0]``
     - collars, BIST
     - sticky fail flags, in the order of the memory table of
       :doc:`interface`
   * - ``bist_restart``
     - BIST, clk control
     - one-cycle pulse at the end of a run or abort: reset the datapath,
       clear the weights-valid flag and request the bank again

Clock gates
-----------

Every clock gate is a ``wfcc_clock_gate``. Its bank takes its inputs at the
end of a cycle exactly when the enable is 1 in that cycle. The datapath's
gates below take ``scan_en`` as their test enable, so they are open while
the chains shift and follow their enables in a capture cycle. The eleven
BIST collars' gates (``.../u_collar/u_clock_gate``) are open only around a
memory BIST run and take ``scan_mode`` as their test enable.

The duty is the highest fraction of the clock's cycles in which the gate
may pass the clock at the typical workload (``+test=track``), measured over
32 blocks and rounded up with 0.03 to spare. ``+test=gating_track`` of
tb/whimbrel_fcc_gating_tb.sv fails above it. Flip-flop counts are those of
run 37's layout.

.. list-table::
   :header-rows: 1
   :widths: 30 7 20 9 24 10

   * - Gate
     - Clock
     - Bank
     - Flip-flops
     - Enable
     - Duty
   * - ``u_capture/u_input_gate``
     - clk
     - ADC sample registers
     - 24
     - ``adc_valid`` (port)
     - 0.53
   * - ``u_capture/u_sample_gate``
     - clk
     - sample index and held sample
     - 48
     - ``accept``, or ``dp_rst_n`` low
     - 0.53
   * - ``u_capture/u_write_gate``
     - clk
     - overlap-buffer write address and data
     - 32
     - ``issue``
     - 0.53
   * - ``u_capture/u_read_gate``
     - clk
     - overlap-buffer read address
     - 8
     - odd frame cycles, or ``dp_rst_n`` low
     - 0.53
   * - ``u_capture/u_ovl_memN/u_read_gate``, N = 0, 1
     - clk
     - memory read register
     - 32 each
     - a read in the cycle before
     - 0.53
   * - ``u_bin_buffer/u_bin_memN/u_read_gate``, N = 0, 1
     - clk
     - memory read register
     - 32 each
     - a read in the cycle before
     - 0.12
   * - ``u_bin_path/u_scheduler/u_config_gate``
     - clk
     - copy of the bank for the next block
     - 96
     - scheduler not busy
     - 0.73
   * - ``u_bin_path/u_scheduler/u_shadow_gate``
     - clk
     - settings of the block in progress
     - 80
     - block start
     - 0.04
   * - ``u_bin_path/u_scheduler/u_read_gate``
     - clk
     - bin read address and tags
     - 40
     - busy or block start, or ``dp_rst_n`` low
     - 0.34
   * - ``u_bin_path/u_scheduler/u_next_gate``
     - clk
     - next carrier's start and size
     - 20
     - pilot or first-bin tag
     - 0.05
   * - ``u_bin_path/u_scheduler/u_count_gate``
     - clk
     - BLOCKS counter
     - 32
     - block done, or ``dp_rst_n`` low
     - 0.04
   * - ``u_bin_path/u_weighting/u_capture_gate``
     - clk
     - bin and weight address
     - 40
     - bin tags 0 to 2 and the pilot capture
     - 0.23
   * - ``u_bin_path/u_weighting/u_multiply_gate``
     - clk
     - weight multipliers and weighted bin
     - 238
     - bin tags 3 to 5
     - 0.23
   * - ``u_bin_path/u_weighting/u_table_gate``
     - clk
     - weight-table access registers
     - 44
     - ``wt_req``
     - 0.03
   * - ``u_bin_path/u_weighting/u_wgt_mem/u_read_gate``
     - clk
     - memory read register
     - 16
     - a read in the cycle before
     - 0.21
   * - ``u_bin_path/u_rotator/u_tag_gate``
     - clk
     - tag pipelines
     - 108
     - a bin or pilot tag in the pipe, or ``dp_rst_n`` low
     - 0.36
   * - ``u_bin_path/u_rotator/u_operand_gate``
     - clk
     - slope products and wrap step
     - 94
     - block start, first bin or bin-128 crossing
     - 0.05
   * - ``u_bin_path/u_rotator/u_sincos_gate``
     - clk
     - sine and cosine table
     - 64
     - bin tags 4, 5 and pilot tags 1, 2
     - 0.23
   * - ``u_bin_path/u_rotator/u_rotate_gate``
     - clk
     - complex multiplier
     - 478
     - bin tags 6 to 10 and pilot tags 3 to 7
     - 0.27
   * - ``u_bin_path/u_phase_loop/u_loop_gate``
     - clk
     - loop error, integrator and slope
     - 160
     - the three update cycles, or ``dp_rst_n`` low
     - 0.05
   * - ``u_output/u_ifft/u_input_gate``
     - clk
     - IFFT input word and tags
     - 40
     - ``ifft_valid``, or ``dp_rst_n`` low
     - 0.21
   * - ``u_output/u_ifft/g_stage[S].u_stage/u_stage_gate``, S = 0 to 3
     - clk
     - stage loop, butterfly and tags
     - 657, 192, 112, 80
     - a value in or entering the stage, or ``dp_rst_n`` low
     - 0.20 to 0.24
   * - ``u_output/u_ifft/u_descriptor_gate``
     - clk
     - block descriptors
     - 10
     - a block enters
     - 0.05
   * - ``u_output/u_ifft/u_output_gate``
     - clk
     - IFFT output word and tags
     - 48
     - a value leaves stage 3, or ``dp_rst_n`` low
     - 0.21
   * - ``u_output/u_out_bufferN/u_write_gate``, N = 0 to 3
     - clk
     - memory write address and data
     - 40 each
     - a kept sample of carrier N
     - 0.04 to 0.07
   * - ``u_output/u_out_bufferN/u_queue_gate``, N = 0 to 3
     - clk
     - block queue
     - 64 each
     - a block ends, or ``dp_rst_n`` low
     - 0.04
   * - ``u_output/u_out_bufferN/u_count_gate``, N = 0 to 3
     - clk
     - read pointers and counts
     - 28 each
     - a block ends or a word is read, or ``dp_rst_n`` low
     - 0.05 to 0.07
   * - ``u_output/u_out_bufferN/u_drop_gate``, N = 0 to 3
     - clk
     - DROPn counter
     - 16 each
     - a block's first sample or a clear, or ``dp_rst_n`` low
     - 0.04
   * - ``u_output/u_out_memN/u_read_gate``, N = 0 to 3
     - clk
     - memory read register
     - 32 each
     - a read in the cycle before
     - 0.04 to 0.07
   * - ``u_output/u_arbiter/u_drain_gate``
     - clk
     - read, hold and slice words
     - 160
     - a packet in flight, or ``dp_rst_n`` low
     - 0.21
   * - ``u_clk_ctrl/u_copy_gate``
     - clk
     - bank as it crosses from ``pclk``
     - 96
     - a bank taken, or ``clk_rst_n`` low
     - 0.03
   * - ``u_clk_ctrl/u_config_gate``
     - clk
     - bank in use
     - 96
     - the cycle after a take, or ``clk_rst_n`` low
     - 0.03
   * - ``u_clk_ctrl/u_request_gate``
     - clk
     - access request as it crosses
     - 28
     - an access taken, or ``clk_rst_n`` low
     - 0.05
   * - ``u_clk_ctrl/u_reply_gate``
     - clk
     - access read data
     - 36
     - the decode cycle, or the weight acknowledge
     - 0.05
   * - ``u_bist/u_run_gate``
     - clk
     - BIST sequencer
     - 128
     - a run, its start and three cycles after it, or ``clk_rst_n`` low
     - 0.03
   * - ``u_apb/u_config_gate``
     - pclk
     - configuration bank
     - 96
     - an APB write, or ``p_rst_n`` low
     - 0.03
   * - ``u_apb/u_transfer_gate``
     - pclk
     - bank being transferred
     - 96
     - a transfer start
     - 0.03
   * - ``u_apb/u_access_gate``
     - pclk
     - access to the ``clk`` side
     - 28
     - an access start
     - 0.08
   * - ``u_apb/u_response_gate``
     - pclk
     - ``prdata``, ``pready``, ``pslverr``
     - 36
     - an access phase, a wait or ``pready``, or ``p_rst_n`` low
     - 0.37

The valid bits that form the enables, the rotator's phase accumulator, the
synchronizers and the registers that ``m_axis_tready`` drives stay on the
free-running clock, as do banks of fewer than eight flip-flops.
