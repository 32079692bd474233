// FFT radix-2 stage

module wfcc_fft_stage #(
  parameter int DELAY = 128,
  parameter bit ROTATE = 1'b0
) (
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic [31:0] in_data,
  input  logic [7:0]  in_position,
  input  logic        in_valid,
  output logic [31:0] out_data,
  output logic [7:0]  out_position,
  output logic        out_valid,
  output logic [31:0] delay_in,
  input  logic [31:0] delay_out
);

  localparam int SELECT = $clog2(DELAY);
  localparam int LATENCY = DELAY + 1 + int'(ROTATE);

  logic        [31:0] data;
  logic               second;
  logic signed [15:0] upper_re;
  logic signed [15:0] upper_im;
  logic signed [15:0] lower_re;
  logic signed [15:0] lower_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;

  // Halve with rounding. A sum of two words always fits after halving, and a
  // difference only overflows at 32767 - (-32768), which saturates.
  function automatic logic signed [15:0] half_sum(input logic signed [15:0] upper, input logic signed [15:0] lower);
    logic signed [16:0] total;
    total = 17'(upper) + 17'(lower) + 17'sd1;
    return 16'(total >>> 1);
  endfunction

  function automatic logic signed [15:0] half_difference(input logic signed [15:0] upper, input logic signed [15:0] lower);
    logic signed [17:0] total;
    total = 18'(upper) - 18'(lower) + 18'sd1;
    return (total[17:16] == 2'b01) ? 16'sh7fff : 16'(total >>> 1);
  endfunction

  if (ROTATE) begin : g_rotate
    // Multiply the last quarter of each 4 DELAY group by -j. That quarter is
    // a difference from the stage before, which is never -32768, so the
    // negation needs no saturation.
    always_ff @(posedge clk) begin
      if (in_position[SELECT+1:SELECT] == 2'b11) begin
        data <= {in_data[15:0], 16'(-in_data[31:16])};
      end else begin
        data <= in_data;
      end
    end

    always_ff @(posedge clk) begin
      if (dp_rst_n && in_valid && (in_position[SELECT+1:SELECT] == 2'b11)) begin
        assert (in_data[31:16] != 16'h8000);
      end
    end

    always_ff @(posedge clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        second <= 1'b0;
      end else begin
        second <= in_position[SELECT];
      end
    end
  end else begin : g_direct
    assign data = in_data;
    assign second = in_position[SELECT];
  end

  // Butterfly of the stored and the arriving sample
  assign upper_re = delay_out[31:16];
  assign upper_im = delay_out[15:0];
  assign lower_re = data[31:16];
  assign lower_im = data[15:0];
  assign sum_re = half_sum(upper_re, lower_re);
  assign sum_im = half_sum(upper_im, lower_im);
  assign difference_re = half_difference(upper_re, lower_re);
  assign difference_im = half_difference(upper_im, lower_im);

  // Store the first half, then the differences
  assign delay_in = second ? {difference_re, difference_im} : data;

  // Send the sums, then the stored differences
  always_ff @(posedge clk) begin
    if (second) begin
      out_data <= {sum_re, sum_im};
    end else begin
      out_data <= delay_out;
    end
  end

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
