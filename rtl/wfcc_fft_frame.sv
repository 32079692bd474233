// FFT frame tracking

module wfcc_fft_frame #(
  parameter int LATENCY = 1
) (
  input  logic       clk,
  input  logic       dp_rst_n,
  input  logic [7:0] in_position,
  input  logic       in_valid,
  output logic [7:0] out_position,
  output logic       out_valid
);

  localparam logic [7:0] STEP = 8'(257 - LATENCY);
  localparam logic [7:0] LAST = 8'(LATENCY - 1);

  // Follow the input position, LATENCY cycles behind
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      out_position <= '0;
    end else begin
      out_position <= in_position + STEP;
    end
  end

  // The output frame starts in the next cycle. Its block entered LATENCY - 1
  // cycles ago and is still at the input, so the input flag describes it.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      out_valid <= 1'b0;
    end else if (in_position == LAST) begin
      out_valid <= in_valid;
    end
  end

endmodule
