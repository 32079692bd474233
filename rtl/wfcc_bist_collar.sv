// Memory BIST collar

module wfcc_bist_collar #(
  parameter int WIDTH = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,
  input  wfcc_pkg::bist_bus_t        bist_in,
  output wfcc_pkg::bist_bus_t        bist_q,
  input  logic [WIDTH-1:0]           dout_q,
  output logic                       fail
);

  logic       collar_clk;
  logic       read_d1;
  logic       read_d2;
  logic       expect_d1;
  logic       expect_d2;

  // Clock the collar only around a test
  wfcc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bist_in.hold | bist_q.hold),
    .test_enable (scan_mode),
    .gated_clk   (collar_clk)
  );

  // Register the broadcast bus beside the memory
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_q <= '0;
    end else begin
      bist_q <= bist_in;
    end
  end

  // Track reads to the cycle their data is captured
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
      expect_d1 <= 1'b0;
      expect_d2 <= 1'b0;
    end else begin
      read_d1 <= bist_q.en & bist_q.men & bist_q.ren & ~bist_q.wen;
      read_d2 <= read_d1;
      expect_d1 <= bist_q.data;
      expect_d2 <= expect_d1;
    end
  end

  // Compare and keep the first failure
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_q.clear) begin
      fail <= 1'b0;
    end else if (read_d2 && (dout_q != {WIDTH{expect_d2}})) begin
      fail <= 1'b1;
    end
  end

endmodule
