Units and their interfaces
==========================

The top module ``whimbrel_fcc`` connects the units below. A unit's ports
carry the names of the signals in the tables below. Each unit keeps its
memories inside it, so every memory wrapper's instance name (``u_ovl_mem0``
and so on) appears in the flattened path of its macro. All ``clk`` units take
the datapath reset ``dp_rst_n``, the memory BIST bus ``bist_bus`` and
``scan_mode`` (the test enable of their clock gates).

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
