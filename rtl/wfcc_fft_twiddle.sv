// FFT twiddle multiplier

module wfcc_fft_twiddle #(
  parameter int STAGE = 2
) (
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic [31:0] in_data,
  input  logic [7:0]  in_position,
  input  logic        in_valid,
  output logic [31:0] out_data,
  output logic [7:0]  out_position,
  output logic        out_valid
);

  localparam int WIDTH = 10 - STAGE;
  localparam int LATENCY = 5;

  logic        [WIDTH-1:0] next_index;
  logic signed [15:0]      cosine;
  logic signed [15:0]      sine;
  logic signed [15:0]      product_re;
  logic signed [15:0]      product_im;

  // Look the coefficient up from the next position, so that it reaches the
  // multiplier with its sample. The position jumps only when the first block
  // after reset enters the FFT, which is long before that block gets here.
  assign next_index = in_position[WIDTH-1:0] + WIDTH'(1);

  wfcc_fft_twiddle_table #(
    .STAGE (STAGE)
  ) u_table (
    .clk     (clk),
    .address (next_index),
    .cosine  (cosine),
    .sine    (sine)
  );

  wfcc_cmul u_cmul (
    .clk  (clk),
    .a_re (in_data[31:16]),
    .a_im (in_data[15:0]),
    .c    (cosine),
    .s    (sine),
    .y_re (product_re),
    .y_im (product_im)
  );

  assign out_data = {product_re, product_im};

  wfcc_fft_frame #(
    .LATENCY (LATENCY)
  ) u_frame (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .in_position  (in_position),
    .in_valid     (in_valid),
    .out_position (out_position),
    .out_valid    (out_valid)
  );

endmodule
