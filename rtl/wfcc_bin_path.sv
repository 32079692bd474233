// Bin path

module wfcc_bin_path
  import wfcc_pkg::*;
(
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  // Bin buffer
  input  logic        blk_ready,
  output logic        blk_done,
  output logic        bin_rd_en,
  output logic [7:0]  bin_rd_addr,
  input  logic [31:0] bin_rd_data,

  // IFFT stream
  output logic        ifft_valid,
  output logic        ifft_first,
  output logic        ifft_last,
  output logic [1:0]  ifft_carrier,
  output logic [2:0]  ifft_size,
  output logic [31:0] ifft_data,

  // Configuration and status
  input  cfg_t        cfg,
  input  logic        cfg_valid,
  input  logic        weights_valid,
  output logic [23:0] slope,
  output logic [31:0] blocks,

  // Weight-table access
  input  logic        wt_req,
  input  logic        wt_write,
  input  logic [7:0]  wt_addr,
  input  logic [15:0] wt_wdata,
  output logic        wt_ack,
  output logic [15:0] wt_rdata,

  // Stop for memory BIST
  input  logic        stop_req,
  output logic        path_idle,
  input  bist_bus_t   bist_bus_wgt,
  output logic        bist_fail_wgt
);

  logic                 block_start;
  logic                 tag_pilot;
  logic                 tag_bin;
  logic                 tag_first;
  logic                 tag_last;
  logic                 tag_cross;
  logic                 tag_negate;
  logic [1:0]           tag_carrier;
  logic [2:0]           tag_size;
  logic [IFFT_LOG2-1:0] tag_index;
  logic [7:0]           phase_bin;

  logic                 loop_en;
  logic                 pilot_negative;
  logic [3:0]           kp;
  logic [3:0]           ki;
  logic [23:0]          slope_set;
  logic                 slope_done;
  logic                 pilot_valid;
  logic signed [15:0]   pilot_im;

  logic signed [15:0]   bin_re;
  logic signed [15:0]   bin_im;
  logic signed [15:0]   weighted_re;
  logic signed [15:0]   weighted_im;
  logic                 pipe_busy;
  logic                 table_busy;
  logic [5:1]           valid_stages;
  logic                 pilot_capture;

  wfcc_bin_scheduler u_scheduler (
    .clk            (clk),
    .dp_rst_n       (dp_rst_n),
    .scan_en        (scan_en),
    .blk_ready      (blk_ready),
    .blk_done       (blk_done),
    .bin_rd_en      (bin_rd_en),
    .bin_rd_addr    (bin_rd_addr),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .weights_valid  (weights_valid),
    .stop_req       (stop_req),
    .path_idle      (path_idle),
    .blocks         (blocks),
    .slope_done     (slope_done),
    .pipe_busy      (pipe_busy),
    .table_busy     (table_busy),
    .block_start    (block_start),
    .tag_pilot      (tag_pilot),
    .tag_bin        (tag_bin),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .tag_cross      (tag_cross),
    .tag_negate     (tag_negate),
    .tag_carrier    (tag_carrier),
    .tag_size       (tag_size),
    .tag_index      (tag_index),
    .phase_bin      (phase_bin),
    .loop_en        (loop_en),
    .pilot_negative (pilot_negative),
    .kp             (kp),
    .ki             (ki),
    .slope_set      (slope_set)
  );

  wfcc_weighting u_weighting (
    .clk           (clk),
    .dp_rst_n      (dp_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .tag_bin       (tag_bin),
    .tag_negate    (tag_negate),
    .tag_carrier   (tag_carrier),
    .tag_index     (tag_index),
    .valid_stages  (valid_stages),
    .pilot_capture (pilot_capture),
    .bin_rd_data   (bin_rd_data),
    .bin_re        (bin_re),
    .bin_im        (bin_im),
    .weighted_re   (weighted_re),
    .weighted_im   (weighted_im),
    .wt_req        (wt_req),
    .wt_write      (wt_write),
    .wt_addr       (wt_addr),
    .wt_wdata      (wt_wdata),
    .wt_ack        (wt_ack),
    .wt_rdata      (wt_rdata),
    .table_busy    (table_busy),
    .bist_bus_wgt  (bist_bus_wgt),
    .bist_fail_wgt (bist_fail_wgt)
  );

  wfcc_phase_loop u_phase_loop (
    .clk            (clk),
    .dp_rst_n       (dp_rst_n),
    .scan_en        (scan_en),
    .pilot_valid    (pilot_valid),
    .pilot_im       (pilot_im),
    .loop_en        (loop_en),
    .pilot_negative (pilot_negative),
    .kp             (kp),
    .ki             (ki),
    .slope_set      (slope_set),
    .slope          (slope),
    .slope_done     (slope_done)
  );

  wfcc_rotator u_rotator (
    .clk           (clk),
    .dp_rst_n      (dp_rst_n),
    .scan_en       (scan_en),
    .block_start   (block_start),
    .tag_pilot     (tag_pilot),
    .tag_bin       (tag_bin),
    .tag_first     (tag_first),
    .tag_last      (tag_last),
    .tag_cross     (tag_cross),
    .tag_carrier   (tag_carrier),
    .tag_size      (tag_size),
    .phase_bin     (phase_bin),
    .slope         (slope),
    .bin_re        (bin_re),
    .bin_im        (bin_im),
    .weighted_re   (weighted_re),
    .weighted_im   (weighted_im),
    .ifft_valid    (ifft_valid),
    .ifft_first    (ifft_first),
    .ifft_last     (ifft_last),
    .ifft_carrier  (ifft_carrier),
    .ifft_size     (ifft_size),
    .ifft_data     (ifft_data),
    .pilot_valid   (pilot_valid),
    .pilot_im      (pilot_im),
    .pipe_busy     (pipe_busy),
    .valid_stages  (valid_stages),
    .pilot_capture (pilot_capture)
  );

endmodule
