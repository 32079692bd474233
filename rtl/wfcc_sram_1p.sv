// Single-port 256-word memory with BIST collar

module wfcc_sram_1p #(
  parameter int WIDTH = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic                wr_en,
  input  logic [7:0]          wr_addr,
  input  logic [WIDTH-1:0]    wr_data,
  input  logic                rd_en,
  input  logic [7:0]          rd_addr,
  output logic [WIDTH-1:0]    rd_data,
  input  wfcc_pkg::bist_bus_t bist_in,
  output logic                bist_fail
);

  wfcc_pkg::bist_bus_t bist_q;
  logic [WIDTH-1:0] dout;
  logic             men;
  logic [7:0]       addr;
  logic             read_d1;
  logic             read_clk;

  // One access per cycle on a single port
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wr_en && rd_en));
    end
  end

  assign men = (wr_en | rd_en) & ~bist_q.hold;
  assign addr = wr_en ? wr_addr : rd_addr;

  if (WIDTH == 16) begin : g_w16
    RM_IHPSG13_1P_256x16_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (men),
      .A_WEN       (wr_en),
      .A_REN       (rd_en),
      .A_ADDR      (addr),
      .A_DIN       (wr_data),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_q.en),
      .A_BIST_MEN  (bist_q.men),
      .A_BIST_WEN  (bist_q.wen),
      .A_BIST_REN  (bist_q.ren),
      .A_BIST_ADDR (bist_q.addr),
      .A_BIST_DIN  ({WIDTH{bist_q.data}}),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end else begin : g_w32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (men),
      .A_WEN       (wr_en),
      .A_REN       (rd_en),
      .A_ADDR      (addr),
      .A_DIN       (wr_data),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_q.en),
      .A_BIST_MEN  (bist_q.men),
      .A_BIST_WEN  (bist_q.wen),
      .A_BIST_REN  (bist_q.ren),
      .A_BIST_ADDR (bist_q.addr),
      .A_BIST_DIN  ({WIDTH{bist_q.data}}),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end

  // Note each read, functional or BIST, for the capture in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= 1'b0;
    end else begin
      read_d1 <= rd_en | bist_q.ren;
    end
  end

  // Gate the read register outside the cycle after a read, since the macro's output changes only on a read
  wfcc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_d1),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Capture read data at the macro pins
  always_ff @(posedge read_clk) begin
    rd_data <= dout;
  end

  wfcc_bist_collar #(
    .WIDTH (WIDTH)
  ) u_collar (
    .clk     (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .bist_in   (bist_in),
    .bist_q    (bist_q),
    .dout_q    (rd_data),
    .fail      (bist_fail)
  );

endmodule
