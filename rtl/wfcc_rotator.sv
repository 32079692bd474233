// Bin rotator

module wfcc_rotator (
  input  logic               clk,
  input  logic               dp_rst_n,
  input  logic               scan_en,

  // Tags of the read in this cycle
  input  logic               block_start,
  input  logic               tag_pilot,
  input  logic               tag_bin,
  input  logic               tag_first,
  input  logic               tag_last,
  input  logic               tag_cross,
  input  logic [1:0]         tag_carrier,
  input  logic [2:0]         tag_size,
  input  logic [7:0]         phase_bin,
  input  logic [23:0]        slope,

  // Bins from the weighting
  input  logic signed [15:0] bin_re,
  input  logic signed [15:0] bin_im,
  input  logic signed [15:0] weighted_re,
  input  logic signed [15:0] weighted_im,

  // IFFT stream
  output logic               ifft_valid,
  output logic               ifft_first,
  output logic               ifft_last,
  output logic [1:0]         ifft_carrier,
  output logic [2:0]         ifft_size,
  output logic [31:0]        ifft_data,

  // Rotated pilot
  output logic               pilot_valid,
  output logic signed [15:0] pilot_im,
  output logic               pipe_busy,

  // Delayed tags for the weighting's clock gates
  output logic [5:1]         valid_stages,
  output logic               pilot_capture
);

  // Cycles from bin read to IFFT output
  localparam int DEPTH = 11;

  logic [DEPTH:1]        valid_pipe;
  logic [DEPTH:1]        first_pipe;
  logic [DEPTH:1]        last_pipe;
  logic [DEPTH:1][1:0]   carrier_pipe;
  logic [DEPTH:1][2:0]   size_pipe;
  logic [8:1]            pilot_pipe;
  logic [3:1]            cross_pipe;

  logic [23:0]           product_low;
  logic [20:0]           product_mid;
  logic [17:0]           product_high;
  logic [23:0]           slope_wrap;
  logic [23:0]           phase;
  logic signed [15:0]    cos_value;
  logic signed [15:0]    neg_sin_value;
  logic signed [15:0]    rotate_re;
  logic signed [15:0]    rotate_im;
  logic signed [15:0]    rotated_re;
  logic signed [15:0]    rotated_im;

  logic                  tag_enable;
  logic                  tag_clk;
  logic                  operand_enable;
  logic                  operand_clk;
  logic                  sincos_enable;
  logic                  sincos_clk;
  logic                  rotate_enable;
  logic                  rotate_clk;

  // Gate the tag pipes while they and their inputs are empty. The carrier and size
  // tags change only with a valid bin, so the held stages match the ungated ones.
  // Open in reset too, so that a reset held from power-up clears the bank in simulation
  assign tag_enable = tag_bin || tag_pilot || pipe_busy || (pilot_pipe != '0) || !dp_rst_n;

  wfcc_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  // Delay the tags along the datapath
  always_ff @(posedge tag_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      carrier_pipe <= '0;
      size_pipe <= '0;
      pilot_pipe <= '0;
      cross_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-1:1], tag_bin};
      first_pipe <= {first_pipe[DEPTH-1:1], tag_first};
      last_pipe <= {last_pipe[DEPTH-1:1], tag_last};
      carrier_pipe <= {carrier_pipe[DEPTH-1:1], tag_carrier};
      size_pipe <= {size_pipe[DEPTH-1:1], tag_size};
      pilot_pipe <= {pilot_pipe[7:1], tag_pilot};
      cross_pipe <= {cross_pipe[2:1], tag_cross};
    end
  end

  assign pipe_busy = |valid_pipe;
  assign valid_stages = valid_pipe[5:1];
  assign pilot_capture = pilot_pipe[2];

  // Gate the phase operands except ahead of a load or a wrap. The pilot's product
  // is taken in the start cycle, while the scheduler still shows the pilot bin.
  assign operand_enable = block_start || first_pipe[2] || cross_pipe[2];

  wfcc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // Multiply the slope by the signed start bin in three slices
  always_ff @(posedge operand_clk) begin
    product_low <= slope * 24'(phase_bin[2:0]);
    product_mid <= 21'(slope[20:0] * 21'(phase_bin[5:3]));
    product_high <= (phase_bin[6] ? slope[17:0] : 18'd0) - (phase_bin[7] ? {slope[16:0], 1'b0} : 18'd0);
  end

  // Precompute the step from bin 127 to bin 128
  always_ff @(posedge operand_clk) begin
    slope_wrap <= slope - {slope[15:0], 8'd0};
  end

  // Load the phase at a first bin, otherwise advance it every cycle
  always_ff @(posedge clk) begin
    if (tag_pilot || first_pipe[3]) begin
      phase <= product_low + {product_mid, 3'd0} + {product_high, 6'd0};
    end else begin
      phase <= phase + (cross_pipe[3] ? slope_wrap : slope);
    end
  end

  // Gate the sine table except for the phases of a bin or the pilot
  assign sincos_enable = valid_pipe[4] || valid_pipe[5] || pilot_pipe[1] || pilot_pipe[2];

  wfcc_clock_gate u_sincos_gate (
    .clk         (clk),
    .enable      (sincos_enable),
    .test_enable (scan_en),
    .gated_clk   (sincos_clk)
  );

  wfcc_sincos u_sincos (
    .clk           (sincos_clk),
    .phase         (phase[23:14]),
    .cos_value     (cos_value),
    .neg_sin_value (neg_sin_value)
  );

  // Rotate the pilot ahead of the carriers
  assign rotate_re = pilot_pipe[3] ? bin_re : weighted_re;
  assign rotate_im = pilot_pipe[3] ? bin_im : weighted_im;

  // Gate the multiplier while no bin or pilot is in it
  assign rotate_enable = (valid_pipe[10:6] != '0) || (pilot_pipe[7:3] != '0);

  wfcc_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (rotate_enable),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  wfcc_cmul u_cmul (
    .clk  (rotate_clk),
    .a_re (rotate_re),
    .a_im (rotate_im),
    .c    (cos_value),
    .s    (neg_sin_value),
    .y_re (rotated_re),
    .y_im (rotated_im)
  );

  // Drive the IFFT stream and the pilot result
  assign ifft_valid = valid_pipe[DEPTH];
  assign ifft_first = first_pipe[DEPTH];
  assign ifft_last = last_pipe[DEPTH];
  assign ifft_carrier = carrier_pipe[DEPTH];
  assign ifft_size = size_pipe[DEPTH];
  assign ifft_data = {rotated_re, rotated_im};
  assign pilot_valid = pilot_pipe[8];
  assign pilot_im = rotated_im;

  // Check that the pilot and a carrier bin never share the multiplier
  always_ff @(posedge clk) begin
    if (dp_rst_n) begin
      assert (!(pilot_pipe[3] && valid_pipe[6]));
    end
  end

endmodule
