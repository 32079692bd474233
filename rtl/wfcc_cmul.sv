// Complex multiplier with rounding and saturation

module wfcc_cmul (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] c,
  input  logic signed [15:0] s,
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im
);

  logic signed [16:0] sum_ab;
  logic signed [16:0] diff_sc;
  logic signed [16:0] sum_cs;
  logic signed [15:0] c_q;
  logic signed [15:0] a_q;
  logic signed [15:0] b_q;
  logic signed [32:0] k1;
  logic signed [32:0] k2;
  logic signed [32:0] k3;
  logic signed [34:0] re_full;
  logic signed [34:0] im_full;
  logic signed [20:0] re_shift;
  logic signed [20:0] im_shift;

  // Pre-add for the three-multiplier form
  always_ff @(posedge clk) begin
    sum_ab <= 17'(a_re) + 17'(a_im);
    diff_sc <= 17'(s) - 17'(c);
    sum_cs <= 17'(c) + 17'(s);
    c_q <= c;
    a_q <= a_re;
    b_q <= a_im;
  end

  // k1 = c (a + b), k2 = a (s - c), k3 = b (c + s)
  wfcc_mult #(.AW(17), .BW(16)) u_k1 (.clk(clk), .a(sum_ab), .b(c_q), .p(k1));
  wfcc_mult #(.AW(17), .BW(16)) u_k2 (.clk(clk), .a(diff_sc), .b(a_q), .p(k2));
  wfcc_mult #(.AW(17), .BW(16)) u_k3 (.clk(clk), .a(sum_cs), .b(b_q), .p(k3));

  // Round to nearest, half up, at bit 14
  always_ff @(posedge clk) begin
    re_full <= 35'(k1) - 35'(k3) + 35'sd8192;
    im_full <= 35'(k1) + 35'(k2) + 35'sd8192;
  end

  assign re_shift = 21'(re_full >>> 14);
  assign im_shift = 21'(im_full >>> 14);

  // Saturate to 16 bits
  always_ff @(posedge clk) begin
    y_re <= (re_shift > 21'sd32767) ? 16'sh7fff : (re_shift < -21'sd32768) ? 16'sh8000 : re_shift[15:0];
    y_im <= (im_shift > 21'sd32767) ? 16'sh7fff : (im_shift < -21'sd32768) ? 16'sh8000 : im_shift[15:0];
  end

endmodule
