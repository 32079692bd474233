// Output buffer control

module wfcc_out_buffer
  import wfcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 dp_rst_n,
  input  logic                 scan_en,

  // IFFT output of this carrier
  input  logic                 sample_valid,
  input  logic [IFFT_LOG2-1:0] sample_position,
  input  logic                 sample_last,
  input  logic [2:0]           sample_size,
  input  logic [31:0]          sample_data,

  // Stream arbiter
  input  logic                 read_request,
  input  logic                 read_last,
  output logic                 queue_ready,
  output logic [2:0]           head_size,
  output logic                 write_next,

  // Memory wrapper
  output logic                 mem_wr_en,
  output logic [7:0]           mem_wr_addr,
  output logic [31:0]          mem_wr_data,
  output logic                 mem_rd_en,
  output logic [7:0]           mem_rd_addr,

  // Drop counter
  input  logic                 drop_clear,
  output logic [15:0]          drop_count
);

  logic [IFFT_LOG2-1:0] reversed;
  logic [IFFT_LOG2-1:0] sample_time;
  logic [IFFT_LOG2-1:0] quarter;
  logic [IFFT_LOG2-1:0] half;
  logic [7:0]           offset;
  logic                 keep;
  logic                 first;
  logic                 room;
  logic                 accept;
  logic                 drop;
  logic [7:0]           write_base;
  logic [7:0]           read_pointer;
  logic [8:0]           used;
  logic [4:0]           queued;
  logic [3:0]           queue_write;
  logic [3:0]           queue_read;
  logic [2:0]           queue_size [16];
  logic                 enqueue;
  logic                 dequeue;
  logic                 drop_enable;
  logic                 drop_clk;
  logic                 write_enable;
  logic                 write_clk;
  logic                 queue_enable;
  logic                 queue_clk;
  logic                 count_enable;
  logic                 count_clk;

  // Keep samples M/4 to 3M/4 - 1 of the block
  for (genvar bit_index = 0; bit_index < IFFT_LOG2; bit_index++) begin : g_reverse
    assign reversed[bit_index] = sample_position[IFFT_LOG2-1-bit_index];
  end

  assign sample_time = reversed >> (IFFT_LOG2 - 32'(sample_size));
  assign half = IFFT_LOG2'(1) << (sample_size - 3'd1);
  assign quarter = IFFT_LOG2'(1) << (sample_size - 3'd2);
  assign offset = 8'(sample_time - quarter);
  assign keep = sample_position[0] ^ sample_position[1];
  assign first = sample_position == '0;

  // Decide at the first value whether the whole block fits
  assign room = (used <= 9'd256 - 9'(half)) && (queued != 5'd16);
  assign drop = sample_valid & first & ~room;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      accept <= 1'b0;
    end else if (sample_valid && first) begin
      accept <= room;
    end
  end

  // Gate the drop counter between first values and clears
  // Open in reset too, so that a reset held from power-up clears the bank in simulation
  assign drop_enable = (sample_valid & first) | drop_clear | ~dp_rst_n;

  wfcc_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_enable),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  // Count dropped blocks
  // A clear in the cycle of a drop restarts the count at 1, so that the drop is not lost.
  always_ff @(posedge drop_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      drop_count <= '0;
    end else if (drop_clear) begin
      drop_count <= 16'(drop);
    end else if (drop && (drop_count != 16'hffff)) begin
      drop_count <= drop_count + 1'b1;
    end
  end

  // Write the kept samples one cycle later
  assign write_next = sample_valid & keep & accept;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      mem_wr_en <= 1'b0;
    end else begin
      mem_wr_en <= write_next;
    end
  end

  // Gate the write address and data while no kept sample arrives
  assign write_enable = write_next;

  wfcc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    mem_wr_addr <= write_base + offset;
    mem_wr_data <= sample_data;
  end

  // Read where the arbiter asks, never in a write cycle
  assign mem_rd_en = read_request;
  assign mem_rd_addr = read_pointer;

  always_ff @(posedge clk) begin
    if (dp_rst_n) begin
      assert (!(read_request && (queued == 5'd0)));
    end
  end

  // Queue the block after its last position
  assign enqueue = sample_valid & sample_last & accept;
  assign dequeue = read_request & read_last;

  // Gate the block queue while no block ends
  // Open in reset too, so that a reset held from power-up clears the bank in simulation
  assign queue_enable = enqueue | ~dp_rst_n;

  wfcc_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_size[queue_write] <= sample_size;
  end

  always_ff @(posedge queue_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_base <= '0;
      queue_write <= '0;
    end else begin
      write_base <= write_base + 8'(half);
      queue_write <= queue_write + 1'b1;
    end
  end

  // Gate the read pointers and counts while no block ends or drains
  // Open in reset too, so that a reset held from power-up clears the bank in simulation
  assign count_enable = enqueue | read_request | ~dp_rst_n;

  wfcc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      read_pointer <= '0;
      used <= '0;
      queued <= '0;
      queue_read <= '0;
    end else begin
      if (read_request) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (dequeue) begin
        queue_read <= queue_read + 1'b1;
      end
      used <= used + (enqueue ? 9'(half) : 9'd0) - 9'(read_request);
      queued <= queued + 5'(enqueue) - 5'(dequeue);
    end
  end

  assign queue_ready = queued != 5'd0;
  assign head_size = queue_size[queue_read];

endmodule
