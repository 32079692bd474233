// Carrier weighting

module wfcc_weighting
  import wfcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 dp_rst_n,
  input  logic                 scan_mode,
  input  logic                 scan_en,

  // Tags of the read in this cycle
  input  logic                 tag_bin,
  input  logic                 tag_negate,
  input  logic [1:0]           tag_carrier,
  input  logic [IFFT_LOG2-1:0] tag_index,

  // Tags delayed by the rotator
  input  logic [5:1]           valid_stages,
  input  logic                 pilot_capture,

  // Bins in, bins out
  input  logic [31:0]          bin_rd_data,
  output logic signed [15:0]   bin_re,
  output logic signed [15:0]   bin_im,
  output logic signed [15:0]   weighted_re,
  output logic signed [15:0]   weighted_im,

  // Weight-table access
  input  logic                 wt_req,
  input  logic                 wt_write,
  input  logic [7:0]           wt_addr,
  input  logic [15:0]          wt_wdata,
  output logic                 wt_ack,
  output logic [15:0]          wt_rdata,
  output logic                 table_busy,

  // Memory BIST
  input  bist_bus_t            bist_bus_wgt,
  output logic                 bist_fail_wgt
);

  logic                      weight_read;
  logic [7:0]                weight_addr;
  logic                      negate_d1;
  logic                      negate_d2;
  logic signed [15:0]        weight;
  logic signed [31:0]        product_re;
  logic signed [31:0]        product_im;

  logic                      wt_req_q;
  logic                      wt_write_q;
  logic [7:0]                wt_addr_q;
  logic [15:0]               wt_wdata_q;
  logic                      access_d1;
  logic                      access_d2;
  logic                      ack_d1;
  logic                      wt_pending;
  logic                      wt_grant;
  logic                      mem_wr_en;
  logic                      mem_rd_en;
  logic [7:0]                mem_rd_addr;

  logic                      capture_enable;
  logic                      capture_clk;
  logic                      multiply_enable;
  logic                      multiply_clk;
  logic                      table_enable;
  logic                      table_clk;

  function automatic logic signed [15:0] negate(input logic signed [15:0] value);
    negate = (value == 16'sh8000) ? 16'sh7fff : -value;
  endfunction

  // Round at bit 14 and saturate to 16 bits
  function automatic logic signed [15:0] round_q14(input logic signed [31:0] product);
    logic signed [31:0] rounded;
    logic signed [17:0] shifted;
    rounded = product + 32'sd8192;
    shifted = 18'(rounded >>> 14);
    if (shifted > 18'sd32767) begin
      round_q14 = 16'sh7fff;
    end else if (shifted < -18'sd32768) begin
      round_q14 = 16'sh8000;
    end else begin
      round_q14 = shifted[15:0];
    end
  endfunction

  // Delay the tags to the table read and the bin capture
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      weight_read <= 1'b0;
      negate_d1 <= 1'b0;
      negate_d2 <= 1'b0;
    end else begin
      weight_read <= tag_bin;
      negate_d1 <= tag_negate;
      negate_d2 <= negate_d1;
    end
  end

  // Gate the address and bin registers from a carrier read to its bin capture
  assign capture_enable = tag_bin || valid_stages[1] || valid_stages[2] || pilot_capture;

  wfcc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    weight_addr <= {tag_carrier, 6'(tag_index)};
  end

  // Capture the bin and remove the hop sign
  always_ff @(posedge capture_clk) begin
    bin_re <= negate_d2 ? negate(bin_rd_data[31:16]) : bin_rd_data[31:16];
    bin_im <= negate_d2 ? negate(bin_rd_data[15:0]) : bin_rd_data[15:0];
  end

  // Register the table requests from the west end
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      wt_req_q <= 1'b0;
    end else begin
      wt_req_q <= wt_req;
    end
  end

  // Gate the table access registers while no request is held. The request stays
  // asserted from before the grant until after the read data is taken.
  assign table_enable = wt_req;

  wfcc_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    wt_write_q <= wt_write;
    wt_addr_q <= wt_addr;
    wt_wdata_q <= wt_wdata;
  end

  // Serve a request in a cycle without a scheduler read
  assign wt_pending = wt_req_q && !(access_d1 || access_d2 || wt_ack || ack_d1);
  assign wt_grant = wt_pending && !weight_read;
  assign mem_wr_en = wt_grant && wt_write_q;
  assign mem_rd_en = weight_read || (wt_grant && !wt_write_q);
  assign mem_rd_addr = weight_read ? weight_addr : wt_addr_q;
  assign table_busy = wt_req_q || access_d1 || access_d2 || wt_ack;

  // Acknowledge three cycles after the grant. The cycle after the acknowledge is skipped,
  // because the relay register still shows the request that was just served.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      access_d1 <= 1'b0;
      access_d2 <= 1'b0;
      wt_ack <= 1'b0;
      ack_d1 <= 1'b0;
    end else begin
      access_d1 <= wt_grant;
      access_d2 <= access_d1;
      wt_ack <= access_d2;
      ack_d1 <= wt_ack;
    end
  end

  always_ff @(posedge table_clk) begin
    if (access_d2 && !wt_write_q) begin
      wt_rdata <= weight;
    end
  end

  wfcc_sram_1p #(
    .WIDTH (16)
  ) u_wgt_mem (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .wr_en     (mem_wr_en),
    .wr_addr   (wt_addr_q),
    .wr_data   (wt_wdata_q),
    .rd_en     (mem_rd_en),
    .rd_addr   (mem_rd_addr),
    .rd_data   (weight),
    .bist_in   (bist_bus_wgt),
    .bist_fail (bist_fail_wgt)
  );

  // Gate the multipliers and the rounding while no carrier bin is in them
  assign multiply_enable = valid_stages[3] || valid_stages[4] || valid_stages[5];

  wfcc_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_enable),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  // Weight both components
  wfcc_mult #(
    .AW (16),
    .BW (16)
  ) u_mult_re (
    .clk (multiply_clk),
    .a   (bin_re),
    .b   (weight),
    .p   (product_re)
  );

  wfcc_mult #(
    .AW (16),
    .BW (16)
  ) u_mult_im (
    .clk (multiply_clk),
    .a   (bin_im),
    .b   (weight),
    .p   (product_im)
  );

  always_ff @(posedge multiply_clk) begin
    weighted_re <= round_q14(product_re);
    weighted_im <= round_q14(product_im);
  end

endmodule
