// FFT delay line control for a two-port memory

module wfcc_fft_delay_mem #(
  parameter int DELAY = 128
) (
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic [31:0] delay_in,
  output logic [31:0] delay_out,
  output logic        mem_wr_en,
  output logic [7:0]  mem_wr_addr,
  output logic [31:0] mem_wr_data,
  output logic        mem_rd_en,
  output logic [7:0]  mem_rd_addr,
  input  logic [31:0] mem_rd_data
);

  // A word is registered for one cycle, written, read DELAY - 3 cycles after
  // the write and returned two cycles later, so it spends exactly DELAY cycles.
  // The read address trails the write address by DELAY - 3, so one address is
  // never read and written in one cycle.
  localparam logic [7:0] LAG = 8'(DELAY - 3);

  logic running;

  // Start both ports after reset
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Advance both addresses every cycle
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      mem_wr_addr <= LAG;
      mem_rd_addr <= '0;
    end else begin
      mem_wr_addr <= mem_wr_addr + 8'd1;
      mem_rd_addr <= mem_rd_addr + 8'd1;
    end
  end

  // Register the write data
  always_ff @(posedge clk) begin
    mem_wr_data <= delay_in;
  end

  assign mem_wr_en = running;
  assign mem_rd_en = running;
  assign delay_out = mem_rd_data;

endmodule
