// Four-state SRAM models

`timescale 1ns/10ps

module four_state_sram #(
  parameter int WIDTH = 32,
  parameter int PORTS = 1
) (
  input  wire [PORTS-1:0]            clock,
  input  wire [PORTS-1:0]            men,
  input  wire [PORTS-1:0]            wen,
  input  wire [PORTS-1:0]            ren,
  input  wire [PORTS-1:0][7:0]       addr,
  input  wire [PORTS-1:0][WIDTH-1:0] din,
  output wire [PORTS-1:0][WIDTH-1:0] dout,
  input  wire [PORTS-1:0][WIDTH-1:0] bm,
  input  wire [PORTS-1:0]            bist_clock,
  input  wire [PORTS-1:0]            bist_en,
  input  wire [PORTS-1:0]            bist_men,
  input  wire [PORTS-1:0]            bist_wen,
  input  wire [PORTS-1:0]            bist_ren,
  input  wire [PORTS-1:0][7:0]       bist_addr,
  input  wire [PORTS-1:0][WIDTH-1:0] bist_din,
  input  wire [PORTS-1:0][WIDTH-1:0] bist_bm
);

  // Read data follows the clock by the same step as a flip-flop output
  localparam real ACCESS_DELAY = 0.1;

  logic [WIDTH-1:0] memory [256];

  // Name reports after the kit macro, so drop ".core" from this path
  string macro;
  string names [PORTS];
  initial begin
    macro = $sformatf("%m");
    macro = macro.substr(0, macro.len() - 6);
    // Use if, not ?:, because Icarus 13 crashes on a string and $sformatf in ?:
    for (int i = 0; i < PORTS; i++)
      if (PORTS == 1)
        names[i] = macro;
      else
        names[i] = $sformatf("%s port %c", macro, "A" + i);
  end

  for (genvar p = 0; p < PORTS; p++) begin : port
    logic [WIDTH-1:0] data;

    // Select the BIST inputs
    wire             port_clock = bist_en[p] ? bist_clock[p] : clock[p];
    wire             port_men = bist_en[p] ? bist_men[p] : men[p];
    wire             port_wen = bist_en[p] ? bist_wen[p] : wen[p];
    wire             port_ren = bist_en[p] ? bist_ren[p] : ren[p];
    wire [7:0]       port_addr = bist_en[p] ? bist_addr[p] : addr[p];
    wire [WIDTH-1:0] port_din = bist_en[p] ? bist_din[p] : din[p];
    wire [WIDTH-1:0] port_bm = bist_en[p] ? bist_bm[p] : bm[p];

    // Write, spoiling every word that an unknown control could reach. Unknown
    // bits are found with a reduction XOR because Icarus returns 1 from
    // $isunknown of a concatenation of known scalars.
    always @(posedge port_clock) begin
      if (port_men !== 1'b0 && port_wen !== 1'b0) begin
        if (^port_addr === 1'bx) begin
          for (int word = 0; word < 256; word++)
            memory[word] <= 'x;
        end else if (^{port_men, port_wen} === 1'bx) begin
          memory[port_addr] <= 'x;
        end else begin
          memory[port_addr] <= (memory[port_addr] & ~port_bm) | (port_din & port_bm);
        end
      end
    end

    // Read and write through
    always @(posedge port_clock) begin
      if (port_men !== 1'b0 && port_ren !== 1'b0) begin
        if (^{port_men, port_wen, port_ren, port_addr} === 1'bx)
          data <= #(ACCESS_DELAY) 'x;
        else if (port_wen)
          data <= #(ACCESS_DELAY) (memory[port_addr] & ~port_bm) | (port_din & port_bm);
        else
          data <= #(ACCESS_DELAY) memory[port_addr];
      end
    end

    assign dout[p] = data;

    // Report unknown controls once the bench has armed the check
    always @(posedge port_clock) begin
      if (four_state_tb.memory_checking && ((^{bist_en[p], port_men} === 1'bx) || (port_men && (^{port_wen, port_ren, port_addr} === 1'bx))))
        four_state_tb.memory_unknown(names[p], {bist_en[p], port_men, port_wen, port_ren});
    end
  end

endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  four_state_sram #(.WIDTH(16)) core (
    .clock(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR),
    .din(A_DIN), .dout(A_DOUT), .bm(A_BM),
    .bist_clock(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN),
    .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR),
    .bist_din(A_BIST_DIN), .bist_bm(A_BIST_BM)
  );

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  four_state_sram #(.WIDTH(32)) core (
    .clock(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR),
    .din(A_DIN), .dout(A_DOUT), .bm(A_BM),
    .bist_clock(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN),
    .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR),
    .bist_din(A_BIST_DIN), .bist_bm(A_BIST_BM)
  );

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // Share one array between ports A and B
  four_state_sram #(.WIDTH(32), .PORTS(2)) core (
    .clock({B_CLK, A_CLK}), .men({B_MEN, A_MEN}), .wen({B_WEN, A_WEN}),
    .ren({B_REN, A_REN}), .addr({B_ADDR, A_ADDR}), .din({B_DIN, A_DIN}),
    .dout({B_DOUT, A_DOUT}), .bm({B_BM, A_BM}),
    .bist_clock({B_BIST_CLK, A_BIST_CLK}), .bist_en({B_BIST_EN, A_BIST_EN}),
    .bist_men({B_BIST_MEN, A_BIST_MEN}), .bist_wen({B_BIST_WEN, A_BIST_WEN}),
    .bist_ren({B_BIST_REN, A_BIST_REN}), .bist_addr({B_BIST_ADDR, A_BIST_ADDR}),
    .bist_din({B_BIST_DIN, A_BIST_DIN}), .bist_bm({B_BIST_BM, A_BIST_BM})
  );

endmodule
