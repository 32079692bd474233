// Two-port 256x32 memory with BIST collar

module wfcc_sram_2p (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  logic                wr_en,
  input  logic [7:0]          wr_addr,
  input  logic [31:0]         wr_data,
  input  logic                rd_en,
  input  logic [7:0]          rd_addr,
  output logic [31:0]         rd_data,
  input  wfcc_pkg::bist_bus_t bist_in,
  output logic                bist_fail
);

  wfcc_pkg::bist_bus_t bist_q;
  logic [31:0] dout_a;
  logic [31:0] dout_b;
  logic [31:0] dout_a_q;
  logic [31:0] check_q;
  logic        men_a;
  logic        men_b;
  logic        bist_men_a;
  logic        bist_men_b;

  // The macro leaves a read of the address being written undefined
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wr_en && rd_en && (wr_addr == rd_addr)));
    end
  end

  // Port A writes, port B reads
  assign men_a = wr_en & ~bist_q.hold;
  assign men_b = rd_en & ~bist_q.hold;
  assign bist_men_a = bist_q.men & ~bist_q.port_b;
  assign bist_men_b = bist_q.men & bist_q.port_b;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men_a),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_q.en),
    .A_BIST_MEN  (bist_men_a),
    .A_BIST_WEN  (bist_q.wen),
    .A_BIST_REN  (bist_q.ren),
    .A_BIST_ADDR (bist_q.addr),
    .A_BIST_DIN  ({32{bist_q.data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (men_b),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (rd_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (dout_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_q.en),
    .B_BIST_MEN  (bist_men_b),
    .B_BIST_WEN  (bist_q.wen),
    .B_BIST_REN  (bist_q.ren),
    .B_BIST_ADDR (bist_q.addr),
    .B_BIST_DIN  ({32{bist_q.data}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Capture read data at the macro pins
  always_ff @(posedge clk) begin
    rd_data <= dout_b;
    dout_a_q <= dout_a;
  end

  // Compare the port under test
  assign check_q = bist_q.port_b ? rd_data : dout_a_q;

  wfcc_bist_collar #(
    .WIDTH (32)
  ) u_collar (
    .clk     (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .bist_in   (bist_in),
    .bist_q    (bist_q),
    .dout_q    (check_q),
    .fail      (bist_fail)
  );

endmodule
