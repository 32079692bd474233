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

  localparam int W = AW + BW;
  localparam int DIGITS = (BW + 1) / 2;
  localparam int ROWS = DIGITS + 2;

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int level;
    count = ROWS;
    level = 0;
    while (count > 2) begin
      count = count - count / 3;
      level = level + 1;
    end
    return level;
  endfunction

  // Sign-extension constant of the partial-product rows
  function automatic logic [W-1:0] sign_constant();
    logic [W-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (W'(1) << (AW + 2 * digit));
    end
    return total;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [2*DIGITS:0] b_pad;
  logic [W-1:0]      rows [ROWS];
  logic [DIGITS-1:0] negate;
  logic [W-1:0]      sum_q;
  logic [W-1:0]      carry_q;

  // Pad the multiplier for radix-4 Booth digits
  assign b_pad = {(2*DIGITS)'(b), 1'b0};

  // Select each partial product
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic [AW:0] magnitude;
    logic [AW:0] product;

    assign triple = b_pad[2*digit+2:2*digit];
    assign one = triple[1] ^ triple[0];
    assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign negate[digit] = triple[2] & ~(triple[1] & triple[0]);
    assign magnitude = one ? {a[AW-1], a} : (two ? {a, 1'b0} : '0);
    assign product = magnitude ^ {(AW+1){negate[digit]}};
    assign rows[digit] = W'({~product[AW], product[AW-1:0]}) << (2 * digit);
  end

  // Add the two's-complement ones and the sign constant as rows
  always_comb begin
    rows[DIGITS] = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[DIGITS][2*digit] = negate[digit];
    end
  end

  assign rows[DIGITS+1] = sign_constant();

  // Reduce the rows with carry-save adders
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [W-1:0] row [COUNT];

    if (level == 0) begin : g_first
      assign row = rows;
    end else begin : g_next
      localparam int BEFORE = rows_at(level - 1);
      localparam int MERGED = BEFORE / 3;

      for (genvar group = 0; group < MERGED; group++) begin : g_group
        logic [W-1:0] x;
        logic [W-1:0] y;
        logic [W-1:0] z;

        assign x = g_level[level-1].row[3*group];
        assign y = g_level[level-1].row[3*group+1];
        assign z = g_level[level-1].row[3*group+2];
        assign row[2*group] = x ^ y ^ z;
        assign row[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar rest = 3 * MERGED; rest < BEFORE; rest++) begin : g_pass
        assign row[rest-MERGED] = g_level[level-1].row[rest];
      end
    end
  end

  // Register the carry-save pair
  always_ff @(posedge clk) begin
    sum_q <= g_level[LEVELS].row[0];
    carry_q <= g_level[LEVELS].row[1];
  end

  // Resolve the carries
  always_ff @(posedge clk) begin
    p <= sum_q + carry_q;
  end

endmodule
