// APB register slave

module wfcc_apb_regs (
  input  logic                pclk,
  input  logic                p_rst_n,
  input  logic                clk_rst_n,
  input  logic                scan_mode,
  input  logic                scan_en,

  // APB3
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [11:0]         paddr,
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,

  // Configuration bank to the clk side
  output logic                bank_req,
  output wfcc_pkg::cfg_t      bank_data,
  output logic                bank_token,
  input  logic                bank_ack,
  input  logic                bank_valid,

  // Register and weight accesses to the clk side
  output logic                acc_req,
  output logic                acc_write,
  output logic                acc_weight,
  output logic [7:0]          acc_index,
  output logic [15:0]         acc_wdata,
  input  logic                acc_ack,
  input  logic [31:0]         acc_rdata,
  input  logic                acc_error
);

  localparam logic [31:0] ID_VALUE = 32'h5746_0001;

  // The timer starts in the second access cycle and pready follows a cycle
  // after it expires, so 126 ends the access after 128 cycles
  localparam logic [6:0]  TIMEOUT_COUNT = 7'd126;
  localparam logic [2:0]  SIZE_MIN = 3'd2;
  localparam logic [2:0]  SIZE_MAX = 3'(wfcc_pkg::IFFT_LOG2);

  localparam wfcc_pkg::cfg_t BANK_RESET = '{
    loop_en:       1'b0,
    pilot_bin:     8'd0,
    kp:            4'd0,
    ki:            4'd0,
    slope_set:     24'd0,
    carrier_en:    4'd0,
    carrier_start: {4{8'd0}},
    carrier_size:  {4{SIZE_MIN}}
  };

  typedef enum logic [1:0] {
    BANK_IDLE,
    BANK_LOADED,
    BANK_REQUEST
  } bank_state_t;

  logic           clk_up;
  logic           clk_down;
  logic           handshake_rst_n;
  logic           bank_ack_seen;
  logic           bank_valid_seen;
  logic           acc_ack_seen;

  logic [9:0]     word;
  logic [1:0]     carrier;
  logic           access;
  logic           start;
  logic           hit_id;
  logic           hit_ctrl;
  logic           hit_pilot;
  logic           hit_gain;
  logic           hit_slope;
  logic           hit_carrier;
  logic           hit_command;
  logic           hit_bank_status;
  logic           hit_status;
  logic           hit_drop;
  logic           hit_weight;
  logic           hit_local;
  logic           needs_clk;
  logic           local_write;
  logic           bank_write;
  logic           command_set;
  logic           command_refused;
  logic [2:0]     size_limited;
  logic [31:0]    local_value;

  wfcc_pkg::cfg_t bank;
  logic           dirty;
  logic           token_pending;
  logic           pending;
  bank_state_t    bank_state;
  bank_state_t    bank_next;
  logic           bank_start;

  logic           waiting;
  logic           raised;
  logic           raised_next;
  logic           unraised;
  logic           stuck;
  logic [6:0]     timer;
  logic           timeout;
  logic           answered;
  logic           raise;
  logic           remote_start;
  logic           finish;
  logic           fail;
  logic [31:0]    value;

  logic           config_enable;
  logic           config_clk;
  logic           transfer_enable;
  logic           transfer_clk;
  logic           access_enable;
  logic           access_clk;
  logic           response_enable;
  logic           response_clk;

  // Track the clk domain's reset state
  wfcc_reset_sync u_clk_state (
    .clk       (pclk),
    .rst_n_in  (clk_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (clk_up)
  );

  // Register the level before any decision uses it. The outgoing requests
  // take the raw level as a reset instead, so that they fall as soon as the
  // clk domain enters reset, even while pclk or clk is stopped.
  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      clk_down <= 1'b0;
    end else begin
      clk_down <= ~clk_up;
    end
  end

  assign handshake_rst_n = p_rst_n & clk_up;

  // Synchronize the clk side's levels
  wfcc_sync u_bank_ack_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (bank_ack),
    .q     (bank_ack_seen)
  );

  wfcc_sync u_bank_valid_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (bank_valid),
    .q     (bank_valid_seen)
  );

  wfcc_sync u_acc_ack_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (acc_ack),
    .q     (acc_ack_seen)
  );

  // Decode the word address
  assign word = paddr[11:2];
  assign carrier = word[1:0];
  assign hit_id = (word == 10'd0);
  assign hit_ctrl = (word == 10'd1);
  assign hit_pilot = (word == 10'd2);
  assign hit_gain = (word == 10'd3);
  assign hit_slope = (word == 10'd4);
  assign hit_carrier = (word[9:2] == 8'd2);
  assign hit_command = (word == 10'd12);
  assign hit_bank_status = (word == 10'd13);
  assign hit_status = (word[9:3] == 7'd2);
  assign hit_drop = (word[9:2] == 8'd5);
  assign hit_weight = (word[9:8] == 2'b01);
  assign hit_local = hit_id | hit_ctrl | hit_pilot | hit_gain | hit_slope | hit_carrier | hit_command | hit_bank_status;
  assign needs_clk = hit_weight | (hit_status & (~pwrite | hit_drop));

  // Qualify the first access cycle
  assign access = psel & penable & ~pready;
  assign start = access & ~waiting;
  assign command_refused = start & pwrite & hit_command & pwdata[0] & clk_down;
  assign local_write = start & pwrite & hit_local & ~command_refused;
  assign remote_start = start & needs_clk & ~clk_down & ~stuck;
  assign bank_write = local_write & ~hit_id & ~hit_bank_status;
  assign command_set = local_write & hit_command & pwdata[0];

  // Limit the carrier size to the IFFT's range
  always_comb begin
    size_limited = pwdata[10:8];
    if (pwdata[10:8] < SIZE_MIN) begin
      size_limited = SIZE_MIN;
    end else if (pwdata[10:8] > SIZE_MAX) begin
      size_limited = SIZE_MAX;
    end
  end

  // Gate the configuration bank outside write accesses. The gate is also
  // open in reset, because a simulation that starts in reset has no reset
  // edge and resets these flip-flops only at a clock edge.
  assign config_enable = (start & pwrite) | ~p_rst_n;

  wfcc_clock_gate u_config_gate (
    .clk         (pclk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Write the configuration bank
  always_ff @(posedge config_clk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      bank <= BANK_RESET;
    end else if (local_write) begin
      if (hit_ctrl) begin
        bank.loop_en <= pwdata[0];
      end
      if (hit_pilot) begin
        bank.pilot_bin <= pwdata[7:0];
      end
      if (hit_gain) begin
        bank.kp <= pwdata[3:0];
        bank.ki <= pwdata[11:8];
      end
      if (hit_slope) begin
        bank.slope_set <= pwdata[23:0];
      end
      if (hit_carrier) begin
        bank.carrier_en[carrier] <= pwdata[0];
        bank.carrier_size[carrier] <= size_limited;
        bank.carrier_start[carrier] <= pwdata[23:16];
      end
    end
  end

  // Read the local registers
  always_comb begin
    local_value = '0;
    if (hit_id) begin
      local_value = ID_VALUE;
    end
    if (hit_ctrl) begin
      local_value[0] = bank.loop_en;
    end
    if (hit_pilot) begin
      local_value[7:0] = bank.pilot_bin;
    end
    if (hit_gain) begin
      local_value[3:0] = bank.kp;
      local_value[11:8] = bank.ki;
    end
    if (hit_slope) begin
      local_value[23:0] = bank.slope_set;
    end
    if (hit_carrier) begin
      local_value[0] = bank.carrier_en[carrier];
      local_value[10:8] = bank.carrier_size[carrier];
      local_value[23:16] = bank.carrier_start[carrier];
    end
    if (hit_bank_status) begin
      local_value[2:0] = {stuck, clk_down, pending};
    end
  end

  // Start a bank transfer when dirty or asked for
  assign bank_start = (bank_state == BANK_IDLE) & (dirty | ~bank_valid_seen) & ~bank_ack_seen & ~clk_down;
  assign pending = dirty | ~bank_valid_seen | (bank_state != BANK_IDLE) | bank_ack_seen;

  always_comb begin
    bank_next = bank_state;
    case (bank_state)
      BANK_IDLE: begin
        if (bank_start) begin
          bank_next = BANK_LOADED;
        end
      end
      BANK_LOADED: begin
        bank_next = clk_down ? BANK_IDLE : BANK_REQUEST;
      end
      default: begin
        if (clk_down || bank_ack_seen) begin
          bank_next = BANK_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      bank_state <= BANK_IDLE;
      dirty <= 1'b0;
      token_pending <= 1'b0;
    end else begin
      bank_state <= bank_next;
      dirty <= (dirty & ~bank_start) | bank_write;
      token_pending <= ~clk_down & ((token_pending & ~bank_start) | command_set);
    end
  end

  // Raise the bank request a cycle after its data
  always_ff @(posedge pclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      bank_req <= 1'b0;
    end else begin
      bank_req <= (bank_next == BANK_REQUEST);
    end
  end

  // Gate the transfer copy until a transfer starts
  assign transfer_enable = bank_start;

  wfcc_clock_gate u_transfer_gate (
    .clk         (pclk),
    .enable      (transfer_enable),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  // Hold the bank for the transfer
  always_ff @(posedge transfer_clk) begin
    bank_data <= bank;
    bank_token <= token_pending;
  end

  // Follow the clk-domain access
  assign timeout = waiting & (timer == TIMEOUT_COUNT);
  assign answered = waiting & raised & acc_ack_seen;
  assign raise = unraised & ~acc_ack_seen & ~clk_down & ~timeout;

  always_comb begin
    raised_next = raised;
    if (clk_down) begin
      raised_next = 1'b0;
    end else if (raise) begin
      raised_next = 1'b1;
    end else if (raised && acc_ack_seen) begin
      raised_next = 1'b0;
    end
  end

  // Choose the response
  always_comb begin
    finish = 1'b0;
    fail = 1'b0;
    value = '0;
    if (start) begin
      if (!hit_local && !hit_status && !hit_weight) begin
        finish = 1'b1;
        fail = 1'b1;
      end else if (needs_clk) begin
        finish = clk_down | stuck;
        fail = clk_down | stuck;
      end else if (command_refused) begin
        // A weights-valid command cannot reach a clk domain in reset
        finish = 1'b1;
        fail = 1'b1;
      end else begin
        finish = 1'b1;
        value = pwrite ? '0 : local_value;
      end
    end else if (waiting) begin
      if (clk_down || timeout) begin
        finish = 1'b1;
        fail = 1'b1;
      end else if (answered) begin
        finish = 1'b1;
        fail = acc_error;
        value = acc_error ? '0 : acc_rdata;
      end
    end
  end

  // Gate the response registers between accesses. A response is only set
  // with pready following, and the gate is open in that pready cycle, so the
  // registers are back at zero whenever the gate closes.
  assign response_enable = (psel & penable) | waiting | pready | ~p_rst_n;

  wfcc_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= finish;
      pslverr <= fail;
      prdata <= value;
    end
  end

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      waiting <= 1'b0;
      raised <= 1'b0;
      unraised <= 1'b0;
      stuck <= 1'b0;
      timer <= '0;
    end else begin
      raised <= raised_next;

      // An access taken for the clk side owes its request until it is raised, also after a time-out
      if (clk_down || raise) begin
        unraised <= 1'b0;
      end else if (remote_start) begin
        unraised <= 1'b1;
      end

      // Wait for the clk side or the time-out
      if (remote_start) begin
        waiting <= 1'b1;
        timer <= '0;
      end else if (waiting) begin
        waiting <= ~finish;
        timer <= timer + 7'd1;
      end

      // Check the handshake rules
      if (raise) begin
        assert (!acc_ack_seen);
      end
      if (bank_state == BANK_LOADED && bank_next == BANK_REQUEST) begin
        assert (!bank_ack_seen);
      end
      assert (!(remote_start && (raised || acc_req || unraised)));
      assert (!(unraised && !waiting && !stuck));
      assert (!(bank_start && bank_req));

      // Hold a timed-out request until it has been raised and its own acknowledge has risen and fallen
      if (clk_down) begin
        stuck <= 1'b0;
      end else if (timeout) begin
        stuck <= 1'b1;
      end else if (stuck && !unraised && !raised && !acc_ack_seen) begin
        stuck <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      acc_req <= 1'b0;
    end else begin
      acc_req <= raised_next;
    end
  end

  // Gate the access copy until a clk-side access starts
  assign access_enable = remote_start;

  wfcc_clock_gate u_access_gate (
    .clk         (pclk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // Hold the access for the clk side
  always_ff @(posedge access_clk) begin
    acc_write <= pwrite;
    acc_weight <= hit_weight;
    acc_index <= hit_weight ? word[7:0] : {5'd0, word[2:0]};
    acc_wdata <= pwdata[15:0];
  end

endmodule
