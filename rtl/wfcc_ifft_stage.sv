// IFFT delay-feedback stage

module wfcc_ifft_stage #(
  parameter int DELAY = 16
) (
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic        out_first,
  output logic [31:0] out_data,
  output logic        busy
);

  localparam int HALF_BIT = $clog2(DELAY);

  // Twiddles e^(j 2 pi e / 64), Q1.14, c = rnd(16384 cos), s = rnd(16384 sin)
  localparam logic signed [15:0] TWIDDLE_COS [32] = '{
    16'sd16384, 16'sd16305, 16'sd16069, 16'sd15679, 16'sd15137, 16'sd14449, 16'sd13623, 16'sd12665,
    16'sd11585, 16'sd10394, 16'sd9102,  16'sd7723,  16'sd6270,  16'sd4756,  16'sd3196,  16'sd1606,
    16'sd0,     -16'sd1606, -16'sd3196, -16'sd4756, -16'sd6270, -16'sd7723, -16'sd9102, -16'sd10394,
    -16'sd11585, -16'sd12665, -16'sd13623, -16'sd14449, -16'sd15137, -16'sd15679, -16'sd16069, -16'sd16305
  };
  localparam logic signed [15:0] TWIDDLE_SIN [32] = '{
    16'sd0,     16'sd1606,  16'sd3196,  16'sd4756,  16'sd6270,  16'sd7723,  16'sd9102,  16'sd10394,
    16'sd11585, 16'sd12665, 16'sd13623, 16'sd14449, 16'sd15137, 16'sd15679, 16'sd16069, 16'sd16305,
    16'sd16384, 16'sd16305, 16'sd16069, 16'sd15679, 16'sd15137, 16'sd14449, 16'sd13623, 16'sd12665,
    16'sd11585, 16'sd10394, 16'sd9102,  16'sd7723,  16'sd6270,  16'sd4756,  16'sd3196,  16'sd1606
  };

  logic [HALF_BIT:0]  count;
  logic [HALF_BIT:0]  position;
  logic               butterfly;
  logic [31:0]        head;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic [31:0]        upper;
  logic [31:0]        lower;
  logic [31:0]        push;
  logic [DELAY:0]     valid_line;
  logic [DELAY:0]     first_line;
  logic               stage_enable;
  logic               stage_clk;

  function automatic logic [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Gate the stage registers while no block is in the stage
  // Open in reset too, so that a reset held from power-up clears the bank in simulation
  assign stage_enable = in_valid | busy | ~dp_rst_n;

  wfcc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Count positions within the block
  assign position = in_first ? '0 : count;

  always_ff @(posedge stage_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      count <= '0;
    end else if (in_valid) begin
      count <= position + 1'b1;
    end
  end

  // Pair the second half with the delayed first half
  assign butterfly = in_valid & position[HALF_BIT];

  assign sum_re = 17'(signed'(head[31:16])) + 17'(signed'(in_data[31:16]));
  assign sum_im = 17'(signed'(head[15:0])) + 17'(signed'(in_data[15:0]));
  assign diff_re = 17'(signed'(head[31:16])) - 17'(signed'(in_data[31:16]));
  assign diff_im = 17'(signed'(head[15:0])) - 17'(signed'(in_data[15:0]));

  assign upper = {sat16(18'(sum_re)), sat16(18'(sum_im))};
  assign lower = {sat16(18'(diff_re)), sat16(18'(diff_im))};
  assign push = butterfly ? lower : in_data;

  // Emit the upper result or the delayed lower result
  always_ff @(posedge stage_clk) begin
    out_data <= butterfly ? upper : head;
  end

  // Delay the tags by the stage latency
  always_ff @(posedge stage_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      valid_line <= '0;
      first_line <= '0;
    end else begin
      valid_line <= {valid_line[DELAY-1:0], in_valid};
      first_line <= {first_line[DELAY-1:0], in_valid & in_first};
    end
  end

  assign out_valid = valid_line[DELAY];
  assign out_first = first_line[DELAY];
  assign busy = |valid_line;

  // The twiddle sits inside the feedback loop and takes part of its DELAY
  // cycles. Values that only pass through the loop get the unit twiddle,
  // which returns them unchanged.
  if (DELAY == 1) begin : g_plain

    always_ff @(posedge stage_clk) begin
      head <= push;
    end

  end else if (DELAY == 2) begin : g_quarter

    logic [31:0] entry;
    logic        rotate;
    logic [31:0] rotated;

    // Register the pushed value
    always_ff @(posedge stage_clk) begin
      entry <= push;
      rotate <= butterfly & position[0];
    end

    // Multiply by j where n = 1
    assign rotated = {sat16(-18'(signed'(entry[15:0]))), entry[31:16]};

    always_ff @(posedge stage_clk) begin
      head <= rotate ? rotated : entry;
    end

  end else if (DELAY == 4) begin : g_eighth

    // 11585 = rnd(16384 cos(pi/4)) = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1
    logic [31:0]        entry;
    logic [1:0]         code;
    logic signed [15:0] entry_re;
    logic signed [15:0] entry_im;
    logic signed [17:0] operand_re;
    logic signed [17:0] operand_im;
    logic               unity;
    logic signed [31:0] product_re;
    logic signed [31:0] product_im;
    logic signed [17:0] rounded_re;
    logic signed [17:0] rounded_im;

    function automatic logic signed [31:0] scale(input logic signed [17:0] value, input logic exact);
      logic signed [31:0] wide;
      wide = 32'(value);
      if (exact) begin
        return wide <<< 14;
      end else begin
        return (wide <<< 13) + (wide <<< 11) + (wide <<< 10) + (wide <<< 8) + (wide <<< 6) + wide;
      end
    endfunction

    // Register the pushed value and its twiddle
    always_ff @(posedge stage_clk) begin
      entry <= push;
      code <= butterfly ? position[1:0] : 2'd0;
    end

    // Form the operands of 1, (1+j)/sqrt2, j and (-1+j)/sqrt2
    assign entry_re = entry[31:16];
    assign entry_im = entry[15:0];

    always_ff @(posedge stage_clk) begin
      unity <= ~code[0];
      case (code)
        2'd0: begin
          operand_re <= 18'(entry_re);
          operand_im <= 18'(entry_im);
        end
        2'd1: begin
          operand_re <= 18'(entry_re) - 18'(entry_im);
          operand_im <= 18'(entry_re) + 18'(entry_im);
        end
        2'd2: begin
          operand_re <= -18'(entry_im);
          operand_im <= 18'(entry_re);
        end
        default: begin
          operand_re <= -(18'(entry_re) + 18'(entry_im));
          operand_im <= 18'(entry_re) - 18'(entry_im);
        end
      endcase
    end

    // Multiply by the constant
    always_ff @(posedge stage_clk) begin
      product_re <= scale(operand_re, unity);
      product_im <= scale(operand_im, unity);
    end

    // Round, shift and saturate
    assign rounded_re = 18'((product_re + 32'sd8192) >>> 14);
    assign rounded_im = 18'((product_im + 32'sd8192) >>> 14);

    always_ff @(posedge stage_clk) begin
      head <= {sat16(rounded_re), sat16(rounded_im)};
    end

  end else begin : g_general

    localparam int STEP = 32 / DELAY;
    localparam int TAIL = DELAY - 6;

    logic [31:0]          entry;
    logic [HALF_BIT-1:0]  index;
    logic                 unity;
    logic signed [15:0]   coefficient_cos;
    logic signed [15:0]   coefficient_sin;
    logic signed [15:0]   twiddled_re;
    logic signed [15:0]   twiddled_im;
    logic [31:0]          tail [TAIL];

    // Register the pushed value and its twiddle index
    always_ff @(posedge stage_clk) begin
      entry <= push;
      index <= position[HALF_BIT-1:0];
      unity <= ~butterfly;
    end

    // Look up the twiddle
    assign coefficient_cos = unity ? 16'sd16384 : TWIDDLE_COS[32'(index) * STEP];
    assign coefficient_sin = unity ? 16'sd0 : TWIDDLE_SIN[32'(index) * STEP];

    wfcc_cmul u_twiddle (
      .clk  (stage_clk),
      .a_re (entry[31:16]),
      .a_im (entry[15:0]),
      .c    (coefficient_cos),
      .s    (coefficient_sin),
      .y_re (twiddled_re),
      .y_im (twiddled_im)
    );

    // Delay the rest of the loop
    always_ff @(posedge stage_clk) begin
      tail[0] <= {twiddled_re, twiddled_im};
      for (int word = 1; word < TAIL; word++) begin
        tail[word] <= tail[word-1];
      end
    end

    assign head = tail[TAIL-1];

  end

endmodule
