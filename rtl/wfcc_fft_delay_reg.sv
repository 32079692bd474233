// FFT delay line in flip-flops

module wfcc_fft_delay_reg #(
  parameter int DELAY = 32
) (
  input  logic        clk,
  input  logic [31:0] delay_in,
  output logic [31:0] delay_out
);

  logic [31:0] line [DELAY];

  // Shift one word per cycle
  always_ff @(posedge clk) begin
    line[0] <= delay_in;
    for (int index = 1; index < DELAY; index++) begin
      line[index] <= line[index-1];
    end
  end

  assign delay_out = line[DELAY-1];

endmodule
