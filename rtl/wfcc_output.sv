// Output section

module wfcc_output
  import wfcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  dp_rst_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,

  // IFFT input from the bin path
  input  logic                  ifft_valid,
  input  logic                  ifft_first,
  input  logic                  ifft_last,
  input  logic [1:0]            ifft_carrier,
  input  logic [2:0]            ifft_size,
  input  logic [31:0]           ifft_data,

  // AXI4-Stream master
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic [31:0]           m_axis_tdata,
  output logic                  m_axis_tlast,
  output logic [1:0]            m_axis_tdest,

  // Status and control
  input  logic [3:0]            drop_clear,
  output logic [3:0][15:0]      drops,
  input  logic                  stop_req,
  output logic                  output_idle,

  // Memory BIST
  input  wfcc_pkg::bist_bus_t [3:0] bist_bus_out,
  output logic [3:0]            bist_fail_out
);

  logic                 sample_valid;
  logic [IFFT_LOG2-1:0] sample_position;
  logic                 sample_last;
  logic [1:0]           sample_carrier;
  logic [2:0]           sample_size;
  logic [31:0]          sample_data;
  logic                 ifft_busy;
  logic [3:0]           carrier_valid;
  logic [3:0]           read_request;
  logic                 read_last;
  logic [3:0]           queue_ready;
  logic [3:0][2:0]      head_size;
  logic [3:0]           write_next;
  logic [3:0]           mem_wr_en;
  logic [7:0]           mem_wr_addr [4];
  logic [31:0]          mem_wr_data [4];
  logic [3:0]           mem_rd_en;
  logic [7:0]           mem_rd_addr [4];
  logic [3:0][31:0]     mem_rd_data;
  logic                 stream_idle;

  // Transform the carrier blocks
  wfcc_ifft u_ifft (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .scan_en      (scan_en),
    .ifft_valid   (ifft_valid),
    .ifft_first   (ifft_first),
    .ifft_last    (ifft_last),
    .ifft_carrier (ifft_carrier),
    .ifft_size    (ifft_size),
    .ifft_data    (ifft_data),
    .out_valid    (sample_valid),
    .out_position (sample_position),
    .out_last     (sample_last),
    .out_carrier  (sample_carrier),
    .out_size     (sample_size),
    .out_data     (sample_data),
    .busy         (ifft_busy)
  );

  // Steer each output to its carrier's buffer
  assign carrier_valid = sample_valid ? (4'b0001 << sample_carrier) : 4'b0000;

  // Keep the middle half of each block
  wfcc_out_buffer u_out_buffer0 (
    .clk             (clk),
    .dp_rst_n        (dp_rst_n),
    .scan_en         (scan_en),
    .sample_valid    (carrier_valid[0]),
    .sample_position (sample_position),
    .sample_last     (sample_last),
    .sample_size     (sample_size),
    .sample_data     (sample_data),
    .read_request    (read_request[0]),
    .read_last       (read_last),
    .queue_ready     (queue_ready[0]),
    .head_size       (head_size[0]),
    .write_next      (write_next[0]),
    .mem_wr_en       (mem_wr_en[0]),
    .mem_wr_addr     (mem_wr_addr[0]),
    .mem_wr_data     (mem_wr_data[0]),
    .mem_rd_en       (mem_rd_en[0]),
    .mem_rd_addr     (mem_rd_addr[0]),
    .drop_clear      (drop_clear[0]),
    .drop_count      (drops[0])
  );

  wfcc_out_buffer u_out_buffer1 (
    .clk             (clk),
    .dp_rst_n        (dp_rst_n),
    .scan_en         (scan_en),
    .sample_valid    (carrier_valid[1]),
    .sample_position (sample_position),
    .sample_last     (sample_last),
    .sample_size     (sample_size),
    .sample_data     (sample_data),
    .read_request    (read_request[1]),
    .read_last       (read_last),
    .queue_ready     (queue_ready[1]),
    .head_size       (head_size[1]),
    .write_next      (write_next[1]),
    .mem_wr_en       (mem_wr_en[1]),
    .mem_wr_addr     (mem_wr_addr[1]),
    .mem_wr_data     (mem_wr_data[1]),
    .mem_rd_en       (mem_rd_en[1]),
    .mem_rd_addr     (mem_rd_addr[1]),
    .drop_clear      (drop_clear[1]),
    .drop_count      (drops[1])
  );

  wfcc_out_buffer u_out_buffer2 (
    .clk             (clk),
    .dp_rst_n        (dp_rst_n),
    .scan_en         (scan_en),
    .sample_valid    (carrier_valid[2]),
    .sample_position (sample_position),
    .sample_last     (sample_last),
    .sample_size     (sample_size),
    .sample_data     (sample_data),
    .read_request    (read_request[2]),
    .read_last       (read_last),
    .queue_ready     (queue_ready[2]),
    .head_size       (head_size[2]),
    .write_next      (write_next[2]),
    .mem_wr_en       (mem_wr_en[2]),
    .mem_wr_addr     (mem_wr_addr[2]),
    .mem_wr_data     (mem_wr_data[2]),
    .mem_rd_en       (mem_rd_en[2]),
    .mem_rd_addr     (mem_rd_addr[2]),
    .drop_clear      (drop_clear[2]),
    .drop_count      (drops[2])
  );

  wfcc_out_buffer u_out_buffer3 (
    .clk             (clk),
    .dp_rst_n        (dp_rst_n),
    .scan_en         (scan_en),
    .sample_valid    (carrier_valid[3]),
    .sample_position (sample_position),
    .sample_last     (sample_last),
    .sample_size     (sample_size),
    .sample_data     (sample_data),
    .read_request    (read_request[3]),
    .read_last       (read_last),
    .queue_ready     (queue_ready[3]),
    .head_size       (head_size[3]),
    .write_next      (write_next[3]),
    .mem_wr_en       (mem_wr_en[3]),
    .mem_wr_addr     (mem_wr_addr[3]),
    .mem_wr_data     (mem_wr_data[3]),
    .mem_rd_en       (mem_rd_en[3]),
    .mem_rd_addr     (mem_rd_addr[3]),
    .drop_clear      (drop_clear[3]),
    .drop_count      (drops[3])
  );

  // Store the kept samples
  wfcc_sram_1p #(
    .WIDTH (32)
  ) u_out_mem0 (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .wr_en     (mem_wr_en[0]),
    .wr_addr   (mem_wr_addr[0]),
    .wr_data   (mem_wr_data[0]),
    .rd_en     (mem_rd_en[0]),
    .rd_addr   (mem_rd_addr[0]),
    .rd_data   (mem_rd_data[0]),
    .bist_in   (bist_bus_out[0]),
    .bist_fail (bist_fail_out[0])
  );

  wfcc_sram_1p #(
    .WIDTH (32)
  ) u_out_mem1 (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .wr_en     (mem_wr_en[1]),
    .wr_addr   (mem_wr_addr[1]),
    .wr_data   (mem_wr_data[1]),
    .rd_en     (mem_rd_en[1]),
    .rd_addr   (mem_rd_addr[1]),
    .rd_data   (mem_rd_data[1]),
    .bist_in   (bist_bus_out[1]),
    .bist_fail (bist_fail_out[1])
  );

  wfcc_sram_1p #(
    .WIDTH (32)
  ) u_out_mem2 (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .wr_en     (mem_wr_en[2]),
    .wr_addr   (mem_wr_addr[2]),
    .wr_data   (mem_wr_data[2]),
    .rd_en     (mem_rd_en[2]),
    .rd_addr   (mem_rd_addr[2]),
    .rd_data   (mem_rd_data[2]),
    .bist_in   (bist_bus_out[2]),
    .bist_fail (bist_fail_out[2])
  );

  wfcc_sram_1p #(
    .WIDTH (32)
  ) u_out_mem3 (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .wr_en     (mem_wr_en[3]),
    .wr_addr   (mem_wr_addr[3]),
    .wr_data   (mem_wr_data[3]),
    .rd_en     (mem_rd_en[3]),
    .rd_addr   (mem_rd_addr[3]),
    .rd_data   (mem_rd_data[3]),
    .bist_in   (bist_bus_out[3]),
    .bist_fail (bist_fail_out[3])
  );

  // Send queued blocks as packets
  wfcc_stream_arbiter u_arbiter (
    .clk           (clk),
    .dp_rst_n      (dp_rst_n),
    .scan_en       (scan_en),
    .stop_req      (stop_req),
    .queue_ready   (queue_ready),
    .head_size     (head_size),
    .write_next    (write_next),
    .read_request  (read_request),
    .read_last     (read_last),
    .read_data     (mem_rd_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .idle          (stream_idle)
  );

  // Report idle a cycle late, counting a block that arrives meanwhile
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      output_idle <= 1'b0;
    end else begin
      output_idle <= !ifft_valid && !ifft_busy && (mem_wr_en == 4'b0000) && stream_idle;
    end
  end

endmodule
