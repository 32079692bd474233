// Main-clock control and status

module wfcc_clk_ctrl (
  input  logic                clk,
  input  logic                clk_rst_n,
  input  logic                p_rst_n,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  logic                scan_en,

  // Configuration bank from the APB side
  input  logic                bank_req,
  input  wfcc_pkg::cfg_t      bank_data,
  input  logic                bank_token,
  output logic                bank_ack,
  output logic                bank_valid,

  // Register and weight accesses from the APB side
  input  logic                acc_req,
  input  logic                acc_write,
  input  logic                acc_weight,
  input  logic [7:0]          acc_index,
  input  logic [15:0]         acc_wdata,
  output logic                acc_ack,
  output logic [31:0]         acc_rdata,
  output logic                acc_error,

  // Configuration to the bin path
  output wfcc_pkg::cfg_t      cfg,
  output logic                cfg_valid,
  output logic                weights_valid,

  // Weight table port of the bin path
  output logic                wt_req,
  output logic                wt_write,
  output logic [7:0]          wt_addr,
  output logic [15:0]         wt_wdata,
  input  logic                wt_ack,
  input  logic [15:0]         wt_rdata,

  // Status from the datapath
  input  logic [23:0]         slope,
  input  logic [31:0]         blocks,
  input  logic [3:0][15:0]    drops,
  output logic [3:0]          drop_clear,

  // Memory BIST
  input  logic                bist_restart,
  input  logic                bist_active,
  input  logic                bist_done,
  input  logic [10:0]         bist_result,

  // Datapath reset
  output logic                dp_rst_n
);

  // Register reset values, used until the first bank arrives
  localparam wfcc_pkg::cfg_t BANK_RESET = '{
    loop_en:       1'b0,
    pilot_bin:     8'd0,
    kp:            4'd0,
    ki:            4'd0,
    slope_set:     24'd0,
    carrier_en:    4'd0,
    carrier_start: {4{8'd0}},
    carrier_size:  {4{3'd2}}
  };

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_WEIGHT,
    ACCESS_REPLY,
    ACCESS_RESPOND
  } access_state_t;

  logic           pclk_up;
  logic           pclk_down;
  logic           handshake_rst_n;
  logic           bank_req_seen;
  logic           acc_req_seen;

  wfcc_pkg::cfg_t cfg_copy;
  logic           cfg_valid_copy;
  logic           weights_valid_copy;
  logic           bank_taken;
  logic           bank_taken_next;
  logic           bank_take;

  access_state_t  access_state;
  access_state_t  access_next;
  logic           access_take;
  logic           access_weight;
  logic           withdraw;
  logic           withdrawn;
  logic [31:0]    read_value;
  logic           drop_write;

  logic           restart_delay;
  logic           dp_rst_q;

  logic           copy_enable;
  logic           copy_clk;
  logic           config_enable;
  logic           config_clk;
  logic           request_enable;
  logic           request_clk;
  logic           reply_enable;
  logic           reply_clk;

  // Track the pclk domain's reset state
  wfcc_reset_sync u_pclk_state (
    .clk       (clk),
    .rst_n_in  (p_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (pclk_up)
  );

  // Register the level before any decision uses it. The acknowledges and
  // the bank-valid flag take the raw level as a reset instead, so that they
  // clear as soon as the pclk domain enters reset, even while clk is stopped.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      pclk_down <= 1'b0;
    end else begin
      pclk_down <= ~pclk_up;
    end
  end

  assign handshake_rst_n = clk_rst_n & pclk_up;

  // Synchronize the requests
  wfcc_sync u_bank_req_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (bank_req),
    .q     (bank_req_seen)
  );

  wfcc_sync u_acc_req_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (acc_req),
    .q     (acc_req_seen)
  );

  // Take the bank on a new request
  assign bank_take = ~bank_taken & bank_req_seen & ~pclk_down;
  assign bank_taken_next = bank_take | (bank_taken & bank_req_seen & ~pclk_down);

  // Gate the bank copy until a bank is taken. The gate is also open in
  // reset, because a simulation that starts in reset has no reset edge and
  // resets these flip-flops only at a clock edge.
  assign copy_enable = bank_take | ~clk_rst_n;

  wfcc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      cfg_copy <= BANK_RESET;
    end else begin
      cfg_copy <= bank_data;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      bank_taken <= 1'b0;
      weights_valid_copy <= 1'b0;
    end else begin
      bank_taken <= bank_taken_next;
      if (bist_restart) begin
        weights_valid_copy <= 1'b0;
      end else if (bank_take && bank_token) begin
        weights_valid_copy <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      bank_ack <= 1'b0;
      cfg_valid_copy <= 1'b0;
    end else begin
      bank_ack <= bank_taken_next;
      if (bist_restart) begin
        cfg_valid_copy <= 1'b0;
      end else if (bank_take) begin
        cfg_valid_copy <= 1'b1;
      end
    end
  end

  assign bank_valid = cfg_valid_copy;

  // Gate the strip copy while no bank is taken. The copy changes only at a
  // take, and bank_taken is set in the cycle after it.
  assign config_enable = bank_taken | ~clk_rst_n;

  wfcc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Register the configuration on its way along the strip
  always_ff @(posedge config_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      cfg <= BANK_RESET;
    end else begin
      cfg <= cfg_copy;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      weights_valid <= 1'b0;
    end else begin
      weights_valid <= weights_valid_copy;
    end
  end

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= cfg_valid_copy;
    end
  end

  // Select a status register by the captured index
  always_comb begin
    case (wt_addr[2:0])
      3'd0: read_value = {27'd0, |bist_result, bist_done, bist_active, weights_valid_copy, cfg_valid_copy};
      3'd1: read_value = {21'd0, bist_result};
      3'd2: read_value = {{8{slope[23]}}, slope};
      3'd3: read_value = blocks;
      default: read_value = {16'd0, drops[wt_addr[1:0]]};
    endcase
  end

  // Serve an access request
  assign access_take = (access_state == ACCESS_IDLE) & acc_req_seen & ~pclk_down;
  assign withdraw = ~acc_req_seen | pclk_down;

  always_comb begin
    access_next = access_state;
    case (access_state)
      ACCESS_IDLE: begin
        if (access_take) begin
          access_next = ACCESS_DECODE;
        end
      end
      ACCESS_DECODE: begin
        if (withdraw) begin
          access_next = ACCESS_IDLE;
        end else if (access_weight && !bist_active) begin
          access_next = ACCESS_WEIGHT;
        end else begin
          access_next = ACCESS_REPLY;
        end
      end
      ACCESS_WEIGHT: begin
        if (wt_ack) begin
          access_next = (withdraw || withdrawn) ? ACCESS_IDLE : ACCESS_REPLY;
        end
      end
      ACCESS_REPLY: begin
        access_next = withdraw ? ACCESS_IDLE : ACCESS_RESPOND;
      end
      default: begin
        if (withdraw) begin
          access_next = ACCESS_IDLE;
        end
      end
    endcase
  end

  // Gate the request copy until an access is taken
  assign request_enable = access_take | ~clk_rst_n;

  wfcc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // Capture the held request
  always_ff @(posedge request_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      access_weight <= 1'b0;
      wt_write <= 1'b0;
      wt_addr <= '0;
      wt_wdata <= '0;
    end else begin
      access_weight <= acc_weight;
      wt_write <= acc_write;
      wt_addr <= acc_index;
      wt_wdata <= acc_wdata;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      access_state <= ACCESS_IDLE;
      withdrawn <= 1'b0;
      wt_req <= 1'b0;
    end else begin
      access_state <= access_next;

      // Note a withdrawn request
      if (access_take) begin
        withdrawn <= 1'b0;
      end else if (access_state == ACCESS_WEIGHT && withdraw) begin
        withdrawn <= 1'b1;
      end

      // Check the handshake rules
      if (wt_ack) begin
        assert (wt_req);
      end
      if (access_take) begin
        assert (!wt_req);
      end
      if (bank_take) begin
        assert (!bank_ack);
      end

      // Hold the weight request
      if (access_state == ACCESS_DECODE && access_next == ACCESS_WEIGHT) begin
        wt_req <= 1'b1;
      end else if (wt_ack) begin
        wt_req <= 1'b0;
      end
    end
  end

  // Gate the response outside the cycles that set it
  assign reply_enable = (access_state == ACCESS_DECODE) | ((access_state == ACCESS_WEIGHT) & wt_ack);

  wfcc_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply_enable),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  // Hold the response a cycle before the acknowledge
  always_ff @(posedge reply_clk) begin
    if (access_state == ACCESS_DECODE) begin
      acc_rdata <= (access_weight || wt_write) ? '0 : read_value;
      acc_error <= access_weight;
    end else begin
      acc_rdata <= wt_write ? '0 : {{16{wt_rdata[15]}}, wt_rdata};
      acc_error <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      acc_ack <= 1'b0;
    end else begin
      acc_ack <= (access_next == ACCESS_RESPOND);
    end
  end

  // Clear a drop counter on a write of 1 to its DROPn
  assign drop_write = (access_state == ACCESS_DECODE) & ~withdraw & ~access_weight & wt_write & wt_addr[2] & wt_wdata[0];

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      drop_clear <= '0;
    end else begin
      drop_clear <= drop_write ? (4'b0001 << wt_addr[1:0]) : 4'b0000;
    end
  end

  // Reset the datapath after BIST
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      restart_delay <= 1'b0;
      dp_rst_q <= 1'b0;
    end else begin
      restart_delay <= bist_restart;
      dp_rst_q <= ~(bist_restart | restart_delay);
    end
  end

  // Give the tester the reset pin in scan mode
  assign dp_rst_n = scan_mode ? rst_n : dp_rst_q;

endmodule
