// Ping-pong bin buffer

module wfcc_bin_buffer (
  input  logic                          clk,
  input  logic                          dp_rst_n,
  input  logic                          scan_mode,
  input  logic                          scan_en,
  input  logic                          fft_valid,
  input  logic [7:0]                    fft_pos,
  input  logic                          fft_last,
  input  logic [31:0]                   fft_data,
  output logic                          blk_ready,
  input  logic                          blk_done,
  input  logic                          bin_rd_en,
  input  logic [7:0]                    bin_rd_addr,
  output logic [31:0]                   bin_rd_data,
  input  logic                          stop_req,
  input  wfcc_pkg::bist_bus_t [1:0]     bist_bus_bin,
  output logic [1:0]                    bist_fail_bin
);

  logic        write_valid;
  logic        write_last;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        write_half;
  logic        read_half;
  logic [1:0]  full;
  logic [1:0]  read_select;
  logic [1:0]  mem_wr_en;
  logic [1:0]  mem_rd_en;
  logic [31:0] mem_rd_data [2];

  // Register the FFT output beside the memories
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_valid <= fft_valid;
      write_last <= fft_last;
    end
  end

  // Store position p at bin bitrev(p)
  always_ff @(posedge clk) begin
    write_address <= {fft_pos[0], fft_pos[1], fft_pos[2], fft_pos[3], fft_pos[4], fft_pos[5], fft_pos[6], fft_pos[7]};
    write_data <= fft_data;
  end

  // Fill one half while the bin path reads the other
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_half <= 1'b0;
      read_half <= 1'b0;
      full <= '0;
    end else begin
      if (write_last) begin
        full[write_half] <= 1'b1;
        write_half <= ~write_half;
      end
      if (blk_done) begin
        full[read_half] <= 1'b0;
        read_half <= ~read_half;
      end
    end
  end

  // Check the handover between FFT and bin path. During a stop the bin path
  // starts no block, so the blocks still in the FFT may overwrite a half that
  // is never read. The datapath is reset after every stop, so they are unused.
  always_ff @(posedge clk) begin
    if (dp_rst_n) begin
      assert (!(write_valid && full[write_half] && !stop_req));
      assert (!(bin_rd_en && !full[read_half]));
      assert (!(blk_done && !full[read_half]));
    end
  end

  assign blk_ready = full[read_half];

  // Steer the ports to the halves
  assign mem_wr_en[0] = write_valid & ~write_half;
  assign mem_wr_en[1] = write_valid & write_half;
  assign mem_rd_en[0] = bin_rd_en & ~read_half;
  assign mem_rd_en[1] = bin_rd_en & read_half;

  // Follow each read to its data
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      read_select <= '0;
    end else begin
      read_select <= {read_select[0], read_half};
    end
  end

  assign bin_rd_data = read_select[1] ? mem_rd_data[1] : mem_rd_data[0];

  wfcc_sram_1p #(
    .WIDTH (32)
  ) u_bin_mem0 (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .wr_en     (mem_wr_en[0]),
    .wr_addr   (write_address),
    .wr_data   (write_data),
    .rd_en     (mem_rd_en[0]),
    .rd_addr   (bin_rd_addr),
    .rd_data   (mem_rd_data[0]),
    .bist_in   (bist_bus_bin[0]),
    .bist_fail (bist_fail_bin[0])
  );

  wfcc_sram_1p #(
    .WIDTH (32)
  ) u_bin_mem1 (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .wr_en     (mem_wr_en[1]),
    .wr_addr   (write_address),
    .wr_data   (write_data),
    .rd_en     (mem_rd_en[1]),
    .rd_addr   (bin_rd_addr),
    .rd_data   (mem_rd_data[1]),
    .bist_in   (bist_bus_bin[1]),
    .bist_fail (bist_fail_bin[1])
  );

endmodule
