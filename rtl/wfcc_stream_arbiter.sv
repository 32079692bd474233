// Output stream arbiter

module wfcc_stream_arbiter
  import wfcc_pkg::*;
(
  input  logic             clk,
  input  logic             dp_rst_n,
  input  logic             scan_en,
  input  logic             stop_req,

  // Output buffers
  input  logic [3:0]       queue_ready,
  input  logic [3:0][2:0]  head_size,
  input  logic [3:0]       write_next,
  output logic [3:0]       read_request,
  output logic             read_last,
  input  logic [3:0][31:0] read_data,

  // AXI4-Stream master
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [31:0]      m_axis_tdata,
  output logic             m_axis_tlast,
  output logic [1:0]       m_axis_tdest,

  output logic             idle
);

  localparam int COUNT_BITS = IFFT_LOG2;

  logic                  active;
  logic [1:0]            current;
  logic [1:0]            last_sent;
  logic [COUNT_BITS-1:0] remaining;
  logic                  start;
  logic                  found;
  logic [1:0]            choice;
  logic [1:0]            candidate;
  logic                  issue;
  logic [2:0]            occupancy;

  logic                  request_valid;
  logic                  fetch_valid;
  logic                  fetch_last;
  logic [1:0]            fetch_carrier;
  logic                  return_valid;
  logic                  return_last;
  logic [1:0]            return_carrier;

  logic [34:0]           hold_word [2];
  logic [1:0]            hold_count;
  logic                  hold_write;
  logic                  hold_read;
  logic [34:0]           hold_head;
  logic                  take;

  logic                  main_valid;
  logic [34:0]           next_word;
  logic                  load_main;
  logic [2:0]            main_tag;
  logic [31:0]           main_data;
  logic                  skid_valid;
  logic [34:0]           skid_word;
  logic                  drain_enable;
  logic                  drain_clk;

  // Pick the next carrier after the one sent last
  always_comb begin
    found = 1'b0;
    choice = last_sent;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_sent + 2'(step);
      if (!found && queue_ready[candidate]) begin
        found = 1'b1;
        choice = candidate;
      end
    end
  end

  // Start a packet only when the previous one has left the slice. Then a
  // stop_req never meets a second packet, and the buffer has released the
  // previous block before its queue is looked at.
  assign start = !active && (occupancy == 3'd0) && !stop_req && found;

  // Count the words in flight or waiting. The two holding registers and the
  // two slice entries give four places, so a read is issued only while one
  // of them is still free, whatever m_axis_tready does next.
  assign occupancy = 3'(request_valid) + 3'(fetch_valid) + 3'(return_valid)
                   + 3'(hold_count) + 3'(main_valid) + 3'(skid_valid);

  // Read only in cycles that the buffer does not write
  assign issue = active && (occupancy <= 3'd3) && !write_next[current];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      active <= 1'b0;
      current <= '0;
      last_sent <= 2'd3;
      remaining <= '0;
    end else if (start) begin
      active <= 1'b1;
      current <= choice;
      last_sent <= choice;
      remaining <= COUNT_BITS'(1) << (head_size[choice] - 3'd1);
    end else if (issue) begin
      remaining <= remaining - 1'b1;
      if (remaining == COUNT_BITS'(1)) begin
        active <= 1'b0;
      end
    end
  end

  // Gate the read, holding and slice words while no packet drains
  // Open in reset too, so that a reset held from power-up clears the bank in simulation
  assign drain_enable = active | request_valid | fetch_valid | return_valid | (hold_count != 2'd0) | skid_valid |
    ~dp_rst_n;

  wfcc_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_enable),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  // Track each read until its data leaves the memory wrapper
  always_ff @(posedge drain_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      read_request <= '0;
      read_last <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
      fetch_carrier <= '0;
      return_valid <= 1'b0;
      return_last <= 1'b0;
      return_carrier <= '0;
    end else begin
      read_request <= issue ? (4'b0001 << current) : 4'b0000;
      read_last <= issue && (remaining == COUNT_BITS'(1));
      fetch_valid <= request_valid;
      fetch_last <= read_last;
      fetch_carrier <= current;
      return_valid <= fetch_valid;
      return_last <= fetch_last;
      return_carrier <= fetch_carrier;
    end
  end

  assign request_valid = |read_request;

  // Hold returned words until the slice has room
  assign hold_head = hold_word[hold_read];
  assign take = (hold_count != 2'd0) && !skid_valid;

  always_ff @(posedge drain_clk) begin
    if (return_valid) begin
      hold_word[hold_write] <= {return_last, return_carrier, read_data[return_carrier]};
    end
  end

  always_ff @(posedge drain_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      hold_count <= '0;
      hold_write <= 1'b0;
      hold_read <= 1'b0;
    end else begin
      if (return_valid) begin
        hold_write <= ~hold_write;
      end
      if (take) begin
        hold_read <= ~hold_read;
      end
      hold_count <= hold_count + 2'(return_valid) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (dp_rst_n) begin
      assert (occupancy <= 3'd4);
    end
  end

  // Output register slice, the only logic that m_axis_tready drives
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!main_valid || m_axis_tready) begin
        main_valid <= skid_valid || take;
      end
      if (skid_valid) begin
        skid_valid <= !m_axis_tready;
      end else begin
        skid_valid <= take && main_valid && !m_axis_tready;
      end
    end
  end

  // Load the output word only when a word enters it. TLAST and TDEST are
  // reset, so that they read 0 from reset until the first word.
  assign next_word = skid_valid ? skid_word : hold_head;
  assign load_main = (!main_valid || m_axis_tready) && (skid_valid || take);

  always_ff @(posedge drain_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      main_tag <= '0;
    end else if (load_main) begin
      main_tag <= next_word[34:32];
    end
  end

  always_ff @(posedge drain_clk) begin
    if (load_main) begin
      main_data <= next_word[31:0];
    end
    if (!skid_valid) begin
      skid_word <= hold_head;
    end
  end

  assign m_axis_tvalid = main_valid;
  assign m_axis_tlast = main_tag[2];
  assign m_axis_tdest = main_tag[1:0];
  assign m_axis_tdata = main_data;

  assign idle = !active && !start && (occupancy == 3'd0);

endmodule
