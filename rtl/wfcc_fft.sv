// 256-point pipelined FFT

module wfcc_fft (
  input  logic                          clk,
  input  logic                          dp_rst_n,
  input  logic                          scan_mode,
  input  logic                          smp_valid,
  input  logic                          smp_first,
  input  logic [31:0]                   smp_data,
  output logic                          fft_valid,
  output logic [7:0]                    fft_pos,
  output logic                          fft_last,
  output logic [31:0]                   fft_data,
  input  wfcc_pkg::bist_bus_t [1:0]     bist_bus_fdl,
  output logic [1:0]                    bist_fail_fdl
);

  // Stream between the stages, from the input register (0) to the output (11)
  logic [31:0] data [12];
  logic [7:0]  position [12];
  logic        valid [12];

  logic [7:0]  next_position;
  logic        next_valid;

  logic [31:0] delay_in [8];
  logic [31:0] delay_out [8];

  logic        fdl_wr_en [2];
  logic [7:0]  fdl_wr_addr [2];
  logic [31:0] fdl_wr_data [2];
  logic        fdl_rd_en [2];
  logic [7:0]  fdl_rd_addr [2];
  logic [31:0] fdl_rd_data [2];

  // Count positions from the first sample of each block
  assign next_position = smp_first ? 8'd0 : position[0] + 8'd1;
  assign next_valid = (next_position == 8'd0) ? smp_valid : valid[0];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      position[0] <= '0;
      valid[0] <= 1'b0;
    end else begin
      position[0] <= next_position;
      valid[0] <= next_valid;
    end
  end

  // Register the samples
  always_ff @(posedge clk) begin
    data[0] <= smp_data;
  end

  // Check that blocks keep to the frame
  always_ff @(posedge clk) begin
    if (dp_rst_n) begin
      assert (smp_valid == next_valid);
      assert (!(smp_first && valid[0] && (position[0] != 8'd255)));
    end
  end

  // Stage 1, 128-word delay in u_fdl_mem0
  wfcc_fft_stage #(
    .DELAY  (128),
    .ROTATE (1'b0)
  ) u_stage1 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .in_data      (data[0]),
    .in_position  (position[0]),
    .in_valid     (valid[0]),
    .out_data     (data[1]),
    .out_position (position[1]),
    .out_valid    (valid[1]),
    .delay_in     (delay_in[0]),
    .delay_out    (delay_out[0])
  );

  wfcc_fft_delay_mem #(
    .DELAY (128)
  ) u_delay1 (
    .clk         (clk),
    .dp_rst_n    (dp_rst_n),
    .delay_in    (delay_in[0]),
    .delay_out   (delay_out[0]),
    .mem_wr_en   (fdl_wr_en[0]),
    .mem_wr_addr (fdl_wr_addr[0]),
    .mem_wr_data (fdl_wr_data[0]),
    .mem_rd_en   (fdl_rd_en[0]),
    .mem_rd_addr (fdl_rd_addr[0]),
    .mem_rd_data (fdl_rd_data[0])
  );

  wfcc_sram_2p u_fdl_mem0 (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .scan_mode (scan_mode),
    .wr_en     (fdl_wr_en[0]),
    .wr_addr   (fdl_wr_addr[0]),
    .wr_data   (fdl_wr_data[0]),
    .rd_en     (fdl_rd_en[0]),
    .rd_addr   (fdl_rd_addr[0]),
    .rd_data   (fdl_rd_data[0]),
    .bist_in   (bist_bus_fdl[0]),
    .bist_fail (bist_fail_fdl[0])
  );

  // Stage 2, 64-word delay in u_fdl_mem1
  wfcc_fft_stage #(
    .DELAY  (64),
    .ROTATE (1'b1)
  ) u_stage2 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .in_data      (data[1]),
    .in_position  (position[1]),
    .in_valid     (valid[1]),
    .out_data     (data[2]),
    .out_position (position[2]),
    .out_valid    (valid[2]),
    .delay_in     (delay_in[1]),
    .delay_out    (delay_out[1])
  );

  wfcc_fft_delay_mem #(
    .DELAY (64)
  ) u_delay2 (
    .clk         (clk),
    .dp_rst_n    (dp_rst_n),
    .delay_in    (delay_in[1]),
    .delay_out   (delay_out[1]),
    .mem_wr_en   (fdl_wr_en[1]),
    .mem_wr_addr (fdl_wr_addr[1]),
    .mem_wr_data (fdl_wr_data[1]),
    .mem_rd_en   (fdl_rd_en[1]),
    .mem_rd_addr (fdl_rd_addr[1]),
    .mem_rd_data (fdl_rd_data[1])
  );

  wfcc_sram_2p u_fdl_mem1 (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .scan_mode (scan_mode),
    .wr_en     (fdl_wr_en[1]),
    .wr_addr   (fdl_wr_addr[1]),
    .wr_data   (fdl_wr_data[1]),
    .rd_en     (fdl_rd_en[1]),
    .rd_addr   (fdl_rd_addr[1]),
    .rd_data   (fdl_rd_data[1]),
    .bist_in   (bist_bus_fdl[1]),
    .bist_fail (bist_fail_fdl[1])
  );

  wfcc_fft_twiddle #(
    .STAGE (2)
  ) u_twiddle2 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .in_data      (data[2]),
    .in_position  (position[2]),
    .in_valid     (valid[2]),
    .out_data     (data[3]),
    .out_position (position[3]),
    .out_valid    (valid[3])
  );

  // Stages 3 and 4
  wfcc_fft_stage #(
    .DELAY  (32),
    .ROTATE (1'b0)
  ) u_stage3 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .in_data      (data[3]),
    .in_position  (position[3]),
    .in_valid     (valid[3]),
    .out_data     (data[4]),
    .out_position (position[4]),
    .out_valid    (valid[4]),
    .delay_in     (delay_in[2]),
    .delay_out    (delay_out[2])
  );

  wfcc_fft_delay_reg #(
    .DELAY (32)
  ) u_delay3 (
    .clk       (clk),
    .delay_in  (delay_in[2]),
    .delay_out (delay_out[2])
  );

  wfcc_fft_stage #(
    .DELAY  (16),
    .ROTATE (1'b1)
  ) u_stage4 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .in_data      (data[4]),
    .in_position  (position[4]),
    .in_valid     (valid[4]),
    .out_data     (data[5]),
    .out_position (position[5]),
    .out_valid    (valid[5]),
    .delay_in     (delay_in[3]),
    .delay_out    (delay_out[3])
  );

  wfcc_fft_delay_reg #(
    .DELAY (16)
  ) u_delay4 (
    .clk       (clk),
    .delay_in  (delay_in[3]),
    .delay_out (delay_out[3])
  );

  wfcc_fft_twiddle #(
    .STAGE (4)
  ) u_twiddle4 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .in_data      (data[5]),
    .in_position  (position[5]),
    .in_valid     (valid[5]),
    .out_data     (data[6]),
    .out_position (position[6]),
    .out_valid    (valid[6])
  );

  // Stages 5 and 6
  wfcc_fft_stage #(
    .DELAY  (8),
    .ROTATE (1'b0)
  ) u_stage5 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .in_data      (data[6]),
    .in_position  (position[6]),
    .in_valid     (valid[6]),
    .out_data     (data[7]),
    .out_position (position[7]),
    .out_valid    (valid[7]),
    .delay_in     (delay_in[4]),
    .delay_out    (delay_out[4])
  );

  wfcc_fft_delay_reg #(
    .DELAY (8)
  ) u_delay5 (
    .clk       (clk),
    .delay_in  (delay_in[4]),
    .delay_out (delay_out[4])
  );

  wfcc_fft_stage #(
    .DELAY  (4),
    .ROTATE (1'b1)
  ) u_stage6 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .in_data      (data[7]),
    .in_position  (position[7]),
    .in_valid     (valid[7]),
    .out_data     (data[8]),
    .out_position (position[8]),
    .out_valid    (valid[8]),
    .delay_in     (delay_in[5]),
    .delay_out    (delay_out[5])
  );

  wfcc_fft_delay_reg #(
    .DELAY (4)
  ) u_delay6 (
    .clk       (clk),
    .delay_in  (delay_in[5]),
    .delay_out (delay_out[5])
  );

  wfcc_fft_twiddle #(
    .STAGE (6)
  ) u_twiddle6 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .in_data      (data[8]),
    .in_position  (position[8]),
    .in_valid     (valid[8]),
    .out_data     (data[9]),
    .out_position (position[9]),
    .out_valid    (valid[9])
  );

  // Stages 7 and 8
  wfcc_fft_stage #(
    .DELAY  (2),
    .ROTATE (1'b0)
  ) u_stage7 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .in_data      (data[9]),
    .in_position  (position[9]),
    .in_valid     (valid[9]),
    .out_data     (data[10]),
    .out_position (position[10]),
    .out_valid    (valid[10]),
    .delay_in     (delay_in[6]),
    .delay_out    (delay_out[6])
  );

  wfcc_fft_delay_reg #(
    .DELAY (2)
  ) u_delay7 (
    .clk       (clk),
    .delay_in  (delay_in[6]),
    .delay_out (delay_out[6])
  );

  wfcc_fft_stage #(
    .DELAY  (1),
    .ROTATE (1'b1)
  ) u_stage8 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .in_data      (data[10]),
    .in_position  (position[10]),
    .in_valid     (valid[10]),
    .out_data     (data[11]),
    .out_position (position[11]),
    .out_valid    (valid[11]),
    .delay_in     (delay_in[7]),
    .delay_out    (delay_out[7])
  );

  wfcc_fft_delay_reg #(
    .DELAY (1)
  ) u_delay8 (
    .clk       (clk),
    .delay_in  (delay_in[7]),
    .delay_out (delay_out[7])
  );

  // Send position p, which holds bin bitrev_8(p)
  assign fft_valid = valid[11];
  assign fft_pos = position[11];
  assign fft_last = valid[11] & (position[11] == 8'd255);
  assign fft_data = data[11];

endmodule
