// Bin scheduler

module wfcc_bin_scheduler
  import wfcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 dp_rst_n,
  input  logic                 scan_en,

  // Bin buffer
  input  logic                 blk_ready,
  output logic                 blk_done,
  output logic                 bin_rd_en,
  output logic [7:0]           bin_rd_addr,

  // Configuration and control
  input  cfg_t                 cfg,
  input  logic                 cfg_valid,
  input  logic                 weights_valid,
  input  logic                 stop_req,
  output logic                 path_idle,
  output logic [31:0]          blocks,

  // State of the other units
  input  logic                 slope_done,
  input  logic                 pipe_busy,
  input  logic                 table_busy,

  // Tags of the read in this cycle
  output logic                 block_start,
  output logic                 tag_pilot,
  output logic                 tag_bin,
  output logic                 tag_first,
  output logic                 tag_last,
  output logic                 tag_cross,
  output logic                 tag_negate,
  output logic [1:0]           tag_carrier,
  output logic [2:0]           tag_size,
  output logic [IFFT_LOG2-1:0] tag_index,
  output logic [7:0]           phase_bin,

  // Loop settings of the block
  output logic                 loop_en,
  output logic                 pilot_negative,
  output logic [3:0]           kp,
  output logic [3:0]           ki,
  output logic [23:0]          slope_set
);

  localparam int GAP_WIDTH = $clog2(IFFT_POINTS + 4 * IFFT_LOG2);

  cfg_t                       cfg_q;
  logic                       cfg_valid_q;
  logic                       weights_valid_q;
  logic                       stop_q;
  cfg_t                       bank;
  logic [3:0]                 active;

  logic                       busy;
  logic                       holdoff;
  logic                       tail;
  logic                       done_pending;
  logic                       slope_fresh;
  logic                       slope_ok;
  logic                       parity;
  logic [3:0][7:0]            shadow_start;
  logic [3:0][2:0]            shadow_size;
  logic [3:0]                 remaining;

  logic [1:0]                 lowest;
  logic [1:0]                 next_carrier;
  logic [7:0]                 next_start;
  logic [2:0]                 next_size;
  logic [GAP_WIDTH-1:0]       next_gap;
  logic [2:0]                 last_size;
  logic [GAP_WIDTH-1:0]       gap_count;
  logic                       gap_ok;

  logic [IFFT_LOG2-1:0]       final_index;
  logic [7:0]                 current_start;
  logic                       start;
  logic                       more_bins;
  logic                       begin_carrier;
  logic                       finish;
  logic [7:0]                 block_cycle;

  logic                       config_enable;
  logic                       config_clk;
  logic                       shadow_enable;
  logic                       shadow_clk;
  logic                       next_enable;
  logic                       next_clk;
  logic                       count_enable;
  logic                       count_clk;
  logic                       read_enable;
  logic                       read_clk;

  // Count the idle cycles the IFFT needs before a smaller block
  function automatic logic [GAP_WIDTH-1:0] gap_length(input logic [2:0] previous, input logic [2:0] next);
    logic [GAP_WIDTH-1:0] points;
    logic [GAP_WIDTH-1:0] stages;
    points = GAP_WIDTH'((1 << previous) - (1 << next));
    stages = GAP_WIDTH'({previous - next, 2'b00});
    gap_length = (previous > next) ? points + stages : '0;
  endfunction

  // Register the signals from the west end
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      cfg_valid_q <= 1'b0;
      weights_valid_q <= 1'b0;
      stop_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      weights_valid_q <= weights_valid;
      stop_q <= stop_req;
    end
  end

  // Gate the configuration copy while a block runs. Only the start and the idle
  // phase product read it, and both see the copy of the cycle before the start.
  assign config_enable = !busy;

  wfcc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_q <= cfg;
  end

  // Run on reset values until a bank arrives
  assign bank = cfg_valid_q ? cfg_q : '0;
  assign active = weights_valid_q ? bank.carrier_en : 4'b0000;

  // Decide the next read
  assign start = !busy && !holdoff && blk_ready && !stop_q;
  assign slope_ok = slope_fresh || slope_done;
  assign more_bins = tag_bin && (tag_index != final_index);
  assign gap_ok = (next_gap == '0) || (!tag_bin && ({1'b0, gap_count} + 1'b1 >= {1'b0, next_gap}));
  assign begin_carrier = busy && slope_ok && !tail && !more_bins && (remaining != 4'b0000) && gap_ok;
  assign finish = busy && slope_ok && !tail && !more_bins && (remaining == 4'b0000);
  assign block_start = start;

  // Feed the pilot bin to the phase product while idle. The product register then holds the
  // pilot's phase at the start edge without a path from blk_ready into the multiplier.
  assign phase_bin = busy ? current_start : bank.pilot_bin;

  // Gate the block's settings except at its start
  assign shadow_enable = start;

  wfcc_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // Sample the bank at the block start
  always_ff @(posedge shadow_clk) begin
    shadow_start <= bank.carrier_start;
    shadow_size <= bank.carrier_size;
    parity <= blocks[0];
    // A pilot in bin 0 gives the loop no error to act on, so the block runs with the loop off
    loop_en <= bank.loop_en && (bank.pilot_bin != 8'd0);
    pilot_negative <= bank.pilot_bin[7];
    kp <= bank.kp;
    ki <= bank.ki;
    slope_set <= bank.slope_set;
  end

  // Pick the next active carrier
  always_comb begin
    lowest = 2'd0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (remaining[c]) begin
        lowest = 2'(c);
      end
    end
  end

  // Gate the next-carrier choice except in the cycle after a start or a carrier begins.
  // Its inputs change only at those edges, and no carrier begins in that cycle.
  assign next_enable = tag_pilot || tag_first;

  wfcc_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_enable),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_carrier <= lowest;
    next_start <= shadow_start[lowest];
    next_size <= shadow_size[lowest];
    next_gap <= gap_length(last_size, shadow_size[lowest]);
  end

  // Track the block
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      busy <= 1'b0;
      holdoff <= 1'b0;
      tail <= 1'b0;
      done_pending <= 1'b0;
      blk_done <= 1'b0;
      slope_fresh <= 1'b0;
      remaining <= 4'b0000;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (blk_done) begin
        busy <= 1'b0;
      end
      holdoff <= blk_done;
      if (start) begin
        tail <= 1'b0;
      end else if (finish) begin
        tail <= 1'b1;
      end
      done_pending <= finish;
      blk_done <= done_pending;
      if (start) begin
        slope_fresh <= 1'b0;
      end else if (slope_done) begin
        slope_fresh <= 1'b1;
      end
      if (start) begin
        remaining <= active;
      end else if (begin_carrier) begin
        remaining[next_carrier] <= 1'b0;
      end
    end
  end

  // Gate the block counter except at a block's end
  // Open in reset too, so that a reset held from power-up clears the bank in simulation
  assign count_enable = blk_done | ~dp_rst_n;

  wfcc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // Count the blocks
  always_ff @(posedge count_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      blocks <= 32'd0;
    end else begin
      blocks <= blocks + 32'd1;
    end
  end

  // Gate the read issue while no block runs. Outside a block every tag is already
  // low and every address holds, since the block ends three cycles after its last read.
  // Open in reset too, so that a reset held from power-up clears the bank in simulation
  assign read_enable = busy || start || !dp_rst_n;

  wfcc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Issue the reads and their tags
  always_ff @(posedge read_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      bin_rd_en <= 1'b0;
      bin_rd_addr <= 8'd0;
      tag_pilot <= 1'b0;
      tag_bin <= 1'b0;
      tag_first <= 1'b0;
      tag_last <= 1'b0;
      tag_cross <= 1'b0;
      tag_negate <= 1'b0;
      tag_carrier <= 2'd0;
      tag_size <= 3'd0;
      tag_index <= '0;
      final_index <= '0;
      current_start <= 8'd0;
    end else begin
      bin_rd_en <= start || begin_carrier || more_bins;
      tag_pilot <= start;
      tag_bin <= begin_carrier || more_bins;
      tag_first <= begin_carrier;
      tag_last <= more_bins && (tag_index + 1'b1 == final_index);
      tag_cross <= more_bins && (bin_rd_addr == 8'd127);
      if (start) begin
        bin_rd_addr <= bank.pilot_bin;
        tag_negate <= bank.pilot_bin[0] && blocks[0];
      end else if (begin_carrier) begin
        bin_rd_addr <= next_start;
        tag_negate <= next_start[0] && parity;
        tag_carrier <= next_carrier;
        tag_size <= next_size;
        tag_index <= '0;
        final_index <= IFFT_LOG2'((1 << next_size) - 1);
        current_start <= next_start;
      end else if (more_bins) begin
        bin_rd_addr <= bin_rd_addr + 8'd1;
        tag_index <= tag_index + 1'b1;
      end
    end
  end

  // Count idle cycles since the last carrier bin
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      last_size <= 3'd2;
      gap_count <= '1;
    end else begin
      if (begin_carrier) begin
        last_size <= next_size;
      end
      if (tag_bin) begin
        gap_count <= '0;
      end else if (gap_count != '1) begin
        gap_count <= gap_count + 1'b1;
      end
    end
  end

  // Report rest once a stop is seen and nothing is left
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      path_idle <= 1'b0;
    end else begin
      path_idle <= stop_q && !busy && !pipe_busy && !table_busy;
    end
  end

  // Count cycles from the pilot read
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      block_cycle <= 8'd0;
    end else if (start) begin
      block_cycle <= 8'd0;
    end else if (busy && block_cycle != 8'hff) begin
      block_cycle <= block_cycle + 8'd1;
    end
  end

  // Check the slope deadline, the block length and the sizes
  always_ff @(posedge clk) begin
    if (dp_rst_n) begin
      assert (!(busy && !slope_ok && block_cycle >= 8'd11));
      assert (!(busy && block_cycle == 8'hff));
      for (int c = 0; c < CARRIERS; c++) begin
        if (start && active[c]) begin
          assert (bank.carrier_size[c] >= 3'd2 && 32'(bank.carrier_size[c]) <= IFFT_LOG2);
        end
      end
    end
  end

endmodule
