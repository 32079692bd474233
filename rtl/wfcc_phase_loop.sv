// Pilot phase loop

module wfcc_phase_loop (
  input  logic               clk,
  input  logic               dp_rst_n,
  input  logic               scan_en,

  // Rotated pilot
  input  logic               pilot_valid,
  input  logic signed [15:0] pilot_im,

  // Loop settings of the block
  input  logic               loop_en,
  input  logic               pilot_negative,
  input  logic [3:0]         kp,
  input  logic [3:0]         ki,
  input  logic [23:0]        slope_set,

  // Slope register
  output logic [23:0]        slope,
  output logic               slope_done
);

  logic signed [16:0] error;
  logic signed [16:0] error_q;
  logic signed [31:0] error_ki;
  logic signed [31:0] error_kp;
  logic signed [31:0] integrator;
  logic signed [32:0] integrator_sum;
  logic signed [32:0] slope_sum;
  logic               error_valid;
  logic               integrator_valid;
  logic               loop_enable;
  logic               loop_clk;

  function automatic logic signed [31:0] sat32(input logic signed [32:0] value);
    if (value > 33'sh0_7fff_ffff) begin
      sat32 = 32'sh7fff_ffff;
    end else if (value < -33'sh0_8000_0000) begin
      sat32 = 32'sh8000_0000;
    end else begin
      sat32 = value[31:0];
    end
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [32:0] value);
    if (value > 33'sh0_007f_ffff) begin
      sat24 = 24'sh7f_ffff;
    end else if (value < -33'sh0_0080_0000) begin
      sat24 = 24'sh80_0000;
    end else begin
      sat24 = value[23:0];
    end
  endfunction

  // Take the error from the rotated pilot
  assign error = pilot_negative ? -17'(pilot_im) : 17'(pilot_im);

  // Gate the loop registers except in the three cycles of an update
  // Open in reset too, so that a reset held from power-up clears the bank in simulation
  assign loop_enable = pilot_valid || error_valid || integrator_valid || !dp_rst_n;

  wfcc_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_enable),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  // Shift by the gains a stage ahead of the sums
  always_ff @(posedge loop_clk) begin
    error_q <= error;
    error_ki <= 32'(error) <<< ki;
    error_kp <= 32'(error_q) <<< kp;
  end

  // Integrate, then add the proportional path
  assign integrator_sum = 33'(integrator) + 33'(error_ki);
  assign slope_sum = 33'(integrator >>> 8) + 33'(error_kp);

  // Delay the pilot valid
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      error_valid <= 1'b0;
      integrator_valid <= 1'b0;
      slope_done <= 1'b0;
    end else begin
      error_valid <= pilot_valid;
      integrator_valid <= error_valid;
      slope_done <= integrator_valid;
    end
  end

  // Update the integrator, then the slope
  always_ff @(posedge loop_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      integrator <= 32'sd0;
      slope <= 24'd0;
    end else begin
      if (error_valid) begin
        integrator <= loop_en ? sat32(integrator_sum) : {slope_set, 8'd0};
      end
      if (integrator_valid) begin
        slope <= loop_en ? sat24(slope_sum) : slope_set;
      end
    end
  end

endmodule
