// Whimbrel-FCC channelizer

module whimbrel_fcc (
  // Main clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // ADC input
  input  logic        adc_valid,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,

  // Output stream
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tdest,

  // APB3
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Test
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import wfcc_pkg::*;

  logic clk_rst_n;
  logic p_rst_n;
  logic t_rst_n;
  logic dp_rst_n;

  logic        smp_valid;
  logic        smp_first;
  logic [31:0] smp_data;
  logic        fft_valid;
  logic [7:0]  fft_pos;
  logic        fft_last;
  logic [31:0] fft_data;
  logic        blk_ready;
  logic        blk_done;
  logic        bin_rd_en;
  logic [7:0]  bin_rd_addr;
  logic [31:0] bin_rd_data;
  logic        ifft_valid;
  logic        ifft_first;
  logic        ifft_last;
  logic [1:0]  ifft_carrier;
  logic [2:0]  ifft_size;
  logic [31:0] ifft_data;

  cfg_t        cfg;
  logic        cfg_valid;
  logic        weights_valid;
  logic        wt_req;
  logic        wt_write;
  logic [7:0]  wt_addr;
  logic [15:0] wt_wdata;
  logic        wt_ack;
  logic [15:0] wt_rdata;
  logic [23:0] slope;
  logic [31:0] blocks;
  logic [3:0][15:0] drops;
  logic [3:0]  drop_clear;

  logic        stop_req;
  logic        capture_idle;
  logic        path_idle;
  logic        output_idle;
  bist_bus_t [MEMORIES-1:0] bist_bus;
  logic [MEMORIES-1:0] bist_fail;
  logic        bist_restart;
  logic        bist_active;
  logic        bist_done;
  logic [MEMORIES-1:0] bist_result;

  logic        bist_start;
  logic [MEMORIES-1:0] bist_select;

  logic        bank_req;
  cfg_t        bank_data;
  logic        bank_token;
  logic        bank_ack;
  logic        bank_valid;
  logic        acc_req;
  logic        acc_write;
  logic        acc_weight;
  logic [7:0]  acc_index;
  logic [15:0] acc_wdata;
  logic        acc_ack;
  logic [31:0] acc_rdata;
  logic        acc_error;

  // Reset synchronizers
  wfcc_reset_sync u_rst_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (clk_rst_n)
  );

  wfcc_reset_sync u_rst_pclk (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (p_rst_n)
  );

  wfcc_reset_sync u_rst_tck (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .scan_mode (scan_mode),
    .rst_n_out (t_rst_n)
  );

  // Datapath
  wfcc_capture u_capture (
    .clk           (clk),
    .dp_rst_n      (dp_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .adc_valid     (adc_valid),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .stop_req      (stop_req),
    .capture_idle  (capture_idle),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_data      (smp_data),
    .bist_bus_ovl  (bist_bus[1:0]),
    .bist_fail_ovl (bist_fail[1:0])
  );

  wfcc_fft u_fft (
    .clk           (clk),
    .dp_rst_n      (dp_rst_n),
    .scan_mode     (scan_mode),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_data      (smp_data),
    .fft_valid     (fft_valid),
    .fft_pos       (fft_pos),
    .fft_last      (fft_last),
    .fft_data      (fft_data),
    .bist_bus_fdl  (bist_bus[3:2]),
    .bist_fail_fdl (bist_fail[3:2])
  );

  wfcc_bin_buffer u_bin_buffer (
    .clk           (clk),
    .dp_rst_n      (dp_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .fft_valid     (fft_valid),
    .fft_pos       (fft_pos),
    .fft_last      (fft_last),
    .fft_data      (fft_data),
    .blk_ready     (blk_ready),
    .blk_done      (blk_done),
    .bin_rd_en     (bin_rd_en),
    .bin_rd_addr   (bin_rd_addr),
    .bin_rd_data   (bin_rd_data),
    .stop_req      (stop_req),
    .bist_bus_bin  (bist_bus[5:4]),
    .bist_fail_bin (bist_fail[5:4])
  );

  wfcc_bin_path u_bin_path (
    .clk           (clk),
    .dp_rst_n      (dp_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .blk_ready     (blk_ready),
    .blk_done      (blk_done),
    .bin_rd_en     (bin_rd_en),
    .bin_rd_addr   (bin_rd_addr),
    .bin_rd_data   (bin_rd_data),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .weights_valid (weights_valid),
    .wt_req        (wt_req),
    .wt_write      (wt_write),
    .wt_addr       (wt_addr),
    .wt_wdata      (wt_wdata),
    .wt_ack        (wt_ack),
    .wt_rdata      (wt_rdata),
    .slope         (slope),
    .blocks        (blocks),
    .stop_req      (stop_req),
    .path_idle     (path_idle),
    .ifft_valid    (ifft_valid),
    .ifft_first    (ifft_first),
    .ifft_last     (ifft_last),
    .ifft_carrier  (ifft_carrier),
    .ifft_size     (ifft_size),
    .ifft_data     (ifft_data),
    .bist_bus_wgt  (bist_bus[6]),
    .bist_fail_wgt (bist_fail[6])
  );

  wfcc_output u_output (
    .clk           (clk),
    .dp_rst_n      (dp_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .ifft_valid    (ifft_valid),
    .ifft_first    (ifft_first),
    .ifft_last     (ifft_last),
    .ifft_carrier  (ifft_carrier),
    .ifft_size     (ifft_size),
    .ifft_data     (ifft_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .drop_clear    (drop_clear),
    .drops         (drops),
    .stop_req      (stop_req),
    .output_idle   (output_idle),
    .bist_bus_out  (bist_bus[10:7]),
    .bist_fail_out (bist_fail[10:7])
  );

  // Control
  wfcc_clk_ctrl u_clk_ctrl (
    .clk           (clk),
    .clk_rst_n     (clk_rst_n),
    .p_rst_n       (p_rst_n),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .bank_req      (bank_req),
    .bank_data     (bank_data),
    .bank_token    (bank_token),
    .bank_ack      (bank_ack),
    .bank_valid    (bank_valid),
    .acc_req       (acc_req),
    .acc_write     (acc_write),
    .acc_weight    (acc_weight),
    .acc_index     (acc_index),
    .acc_wdata     (acc_wdata),
    .acc_ack       (acc_ack),
    .acc_rdata     (acc_rdata),
    .acc_error     (acc_error),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .weights_valid (weights_valid),
    .wt_req        (wt_req),
    .wt_write      (wt_write),
    .wt_addr       (wt_addr),
    .wt_wdata      (wt_wdata),
    .wt_ack        (wt_ack),
    .wt_rdata      (wt_rdata),
    .slope         (slope),
    .blocks        (blocks),
    .drops         (drops),
    .drop_clear    (drop_clear),
    .bist_restart  (bist_restart),
    .bist_active   (bist_active),
    .bist_done     (bist_done),
    .bist_result   (bist_result),
    .dp_rst_n      (dp_rst_n)
  );

  wfcc_bist_seq u_bist (
    .clk           (clk),
    .clk_rst_n     (clk_rst_n),
    .scan_en       (scan_en),
    .bist_start    (bist_start),
    .bist_select   (bist_select),
    .bist_done     (bist_done),
    .bist_result   (bist_result),
    .stop_req      (stop_req),
    .capture_idle  (capture_idle),
    .path_idle     (path_idle),
    .output_idle   (output_idle),
    .bist_restart  (bist_restart),
    .bist_active   (bist_active),
    .bist_bus      (bist_bus),
    .bist_fail     (bist_fail)
  );

  wfcc_apb_regs u_apb (
    .pclk          (pclk),
    .p_rst_n       (p_rst_n),
    .clk_rst_n     (clk_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .bank_req      (bank_req),
    .bank_data     (bank_data),
    .bank_token    (bank_token),
    .bank_ack      (bank_ack),
    .bank_valid    (bank_valid),
    .acc_req       (acc_req),
    .acc_write     (acc_write),
    .acc_weight    (acc_weight),
    .acc_index     (acc_index),
    .acc_wdata     (acc_wdata),
    .acc_ack       (acc_ack),
    .acc_rdata     (acc_rdata),
    .acc_error     (acc_error)
  );

  wfcc_tap u_tap (
    .tck           (tck),
    .t_rst_n       (t_rst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .bist_start    (bist_start),
    .bist_select   (bist_select),
    .bist_done     (bist_done),
    .bist_result   (bist_result)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
