// Two-stage signed multiplier

module wfcc_mult #(
  parameter int AW = 17,
  parameter int BW = 16
) (
  input  logic                     clk,
  input  logic signed [AW-1:0]     a,
  input  logic signed [BW-1:0]     b,
  output logic signed [AW+BW-1:0]  p
);

  localparam int LW = 8;
  localparam int HW = BW - LW;

  logic signed [HW-1:0]      b_high;
  logic        [LW-1:0]      b_low;
  logic signed [AW+HW-1:0]   part_high;
  logic signed [AW+LW:0]     part_low;

  assign b_high = b[BW-1:LW];
  assign b_low = b[LW-1:0];

  // Split the product at bit 8 so each stage fits the period
  always_ff @(posedge clk) begin
    part_high <= a * b_high;
    part_low <= a * $signed({1'b0, b_low});
  end

  always_ff @(posedge clk) begin
    p <= ((AW+BW)'(part_high) <<< LW) + (AW+BW)'(part_low);
  end

endmodule
