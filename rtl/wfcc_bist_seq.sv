// Memory BIST sequencer

module wfcc_bist_seq (
  input  logic                        clk,
  input  logic                        clk_rst_n,
  input  logic                        scan_en,

  // Control and result from and to the TAP
  input  logic                        bist_start,
  input  logic [10:0]                 bist_select,
  output logic                        bist_done,
  output logic [10:0]                 bist_result,

  // Datapath stop and restart
  output logic                        stop_req,
  input  logic                        capture_idle,
  input  logic                        path_idle,
  input  logic                        output_idle,
  output logic                        bist_restart,
  output logic                        bist_active,

  // Memory collars
  output wfcc_pkg::bist_bus_t [10:0]  bist_bus,
  input  logic [10:0]                 bist_fail
);

  localparam logic [10:0] TWO_PORT = 11'b000_0000_1100;
  localparam logic [2:0]  LAST_ELEMENT = 3'd5;
  // Units register stop_req before they report idle, so the idle levels
  // must hold for seven cycles after the request before the memories are held
  localparam logic [2:0]  IDLE_CYCLES = 3'd7;
  localparam logic [2:0]  SWITCH_CYCLES = 3'd3;
  localparam logic [2:0]  SETTLE_CYCLES = 3'd5;
  localparam logic [2:0]  RELEASE_CYCLES = 3'd3;
  localparam logic [2:0]  CLEAR_CYCLES = 3'd3;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_SELECT,
    STATE_NONE,
    STATE_STOP,
    STATE_HOLD,
    STATE_ENABLE,
    STATE_MARCH,
    STATE_SWITCH,
    STATE_DRAIN,
    STATE_EN_OFF,
    STATE_HOLD_OFF,
    STATE_SETTLE,
    STATE_RESTART,
    STATE_RELEASE,
    STATE_DONE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        start_seen;
  logic        start_held;
  logic [1:0]  settle;
  logic        armed;
  logic [10:0] selected;
  logic        complete;
  logic        port_b;
  logic [2:0]  count;
  logic        count_end;
  logic [2:0]  idle_seen;
  logic        all_idle;
  logic [2:0]  idle_run;
  logic [10:0] fail_seen;

  logic [2:0]  element;
  logic [7:0]  address;
  logic        second;
  logic        single;
  logic        down;
  logic        read;
  logic        last_op;
  logic        two_port_selected;

  logic        bus_hold;
  logic        bus_en;
  logic        bus_clear;
  logic        bus_port_b;
  logic [10:0] bus_men;
  logic        bus_wen;
  logic        bus_ren;
  logic [7:0]  bus_addr;
  logic        bus_data;
  logic        march;
  logic [10:0] out_men;

  logic        run_enable;
  logic        run_clk;

  // Synchronize the start from the TAP
  wfcc_sync u_start_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (bist_start),
    .q     (start_seen)
  );

  // Arm only once a low start has come through the synchronizer, so that a
  // start left set across a clk reset does not run the test again
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      settle <= '0;
      armed <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !start_held) begin
        armed <= 1'b1;
      end
    end
  end

  // Hold the start while the datapath stops. An abort there must wait for the output to go idle,
  // so that a packet stalled by m_axis_tready is finished before the datapath is reset.
  assign start_held = start_seen || (state == STATE_STOP && idle_run != IDLE_CYCLES);

  // Gate the sequencer between runs. The gate stays open for three cycles
  // after the return to idle, counted by the free-running count, so that
  // bist_result and port_b clear and port_b reaches the collar buses. It is
  // open during reset too, because a simulation that starts in reset sees no
  // reset edge and resets these flip-flops only at a clock edge.
  assign run_enable = start_seen | (state != STATE_IDLE) | (count != CLEAR_CYCLES) | ~clk_rst_n;

  wfcc_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_enable),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // Register the incoming levels
  always_ff @(posedge run_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      idle_seen <= '0;
      all_idle <= 1'b0;
      fail_seen <= '0;
    end else begin
      idle_seen <= {capture_idle, path_idle, output_idle};
      all_idle <= &idle_seen;
      fail_seen <= bist_fail;
    end
  end

  // Decode the March C- element
  assign single = (element == 3'd0) | (element == LAST_ELEMENT);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign read = (element == LAST_ELEMENT) | ((element != 3'd0) & ~second);
  assign last_op = (element == LAST_ELEMENT) & (address == 8'hFF);
  assign two_port_selected = |(selected & TWO_PORT);
  assign count_end = (state == STATE_SWITCH) ? (count == SWITCH_CYCLES)
                   : (state == STATE_SETTLE) ? (count == SETTLE_CYCLES)
                   : (count == RELEASE_CYCLES);

  // Step the sequence
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (armed && start_held) begin
          state_next = STATE_SELECT;
        end
      end
      STATE_SELECT: begin
        if (!start_held) begin
          state_next = STATE_IDLE;
        end else if (selected == '0) begin
          state_next = STATE_NONE;
        end else begin
          state_next = STATE_STOP;
        end
      end
      STATE_NONE: begin
        if (!start_held) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_STOP: begin
        if (!start_held) begin
          state_next = STATE_RESTART;
        end else if (idle_run == IDLE_CYCLES) begin
          state_next = STATE_HOLD;
        end
      end
      STATE_HOLD: begin
        state_next = start_held ? STATE_ENABLE : STATE_EN_OFF;
      end
      STATE_ENABLE: begin
        state_next = start_held ? STATE_MARCH : STATE_DRAIN;
      end
      STATE_MARCH: begin
        if (!start_held) begin
          state_next = STATE_DRAIN;
        end else if (last_op) begin
          state_next = (!port_b && two_port_selected) ? STATE_SWITCH : STATE_DRAIN;
        end
      end
      STATE_SWITCH: begin
        if (!start_held) begin
          state_next = STATE_DRAIN;
        end else if (count_end) begin
          state_next = STATE_MARCH;
        end
      end
      STATE_DRAIN: begin
        state_next = STATE_EN_OFF;
      end
      STATE_EN_OFF: begin
        state_next = STATE_HOLD_OFF;
      end
      STATE_HOLD_OFF: begin
        state_next = STATE_SETTLE;
      end
      // The buses reach the collars three cycles after the state, and the
      // last read's fail flag three cycles after that, so the result and
      // the restart wait here for six cycles, also after an abort
      STATE_SETTLE: begin
        if (count_end) begin
          state_next = STATE_RESTART;
        end
      end
      STATE_RESTART: begin
        state_next = STATE_RELEASE;
      end
      STATE_RELEASE: begin
        if (count_end) begin
          state_next = (complete && start_held) ? STATE_DONE : STATE_IDLE;
        end
      end
      default: begin
        if (!start_held) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge run_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      state <= STATE_IDLE;
      selected <= '0;
      complete <= 1'b0;
      port_b <= 1'b0;
      count <= '0;
      idle_run <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else begin
      state <= state_next;

      // Take the select once the start is seen
      if (state == STATE_IDLE && state_next == STATE_SELECT) begin
        selected <= bist_select;
      end

      // Count idle cycles
      if (state == STATE_STOP && all_idle && idle_run != IDLE_CYCLES) begin
        idle_run <= idle_run + 3'd1;
      end else if (state != STATE_STOP || !all_idle) begin
        idle_run <= '0;
      end

      // Count the fixed waits
      if (state_next != state) begin
        count <= '0;
      end else begin
        count <= count + 3'd1;
      end

      // Mark a completed run
      if (state == STATE_IDLE || !start_held) begin
        complete <= 1'b0;
      end else if (state == STATE_MARCH && last_op && state_next == STATE_DRAIN) begin
        complete <= 1'b1;
      end

      // The two-port collar picks the port it compares from its registered
      // bus, so port_b changes only after port A's last read is compared
      if (state == STATE_IDLE) begin
        port_b <= 1'b0;
      end else if (state == STATE_SWITCH && count == SWITCH_CYCLES - 3'd1) begin
        port_b <= 1'b1;
      end

      // Walk the addresses and elements
      if (state != STATE_MARCH) begin
        element <= '0;
        address <= '0;
        second <= 1'b0;
      end else if (!single && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        address <= address + 8'd1;
        if (address == 8'hFF) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // Drive the outputs from the next state
  always_ff @(posedge run_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      stop_req <= 1'b0;
      bist_restart <= 1'b0;
      bist_done <= 1'b0;
      bist_result <= '0;
    end else begin
      stop_req <= (state_next != STATE_IDLE) && (state_next != STATE_SELECT) && (state_next != STATE_NONE) && (state_next != STATE_DONE);
      bist_restart <= (state_next == STATE_RESTART);
      // An empty selection ends at once, with nothing failed
      bist_done <= (state_next == STATE_DONE) || (state_next == STATE_NONE);
      if (state == STATE_IDLE) begin
        bist_result <= '0;
      end else if (state == STATE_SETTLE && count_end && complete) begin
        bist_result <= fail_seen & selected;
      end
    end
  end

  assign bist_active = stop_req;

  // Form the next operation on the buses
  assign march = (state == STATE_MARCH);

  always_ff @(posedge run_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      bus_hold <= 1'b0;
      bus_en <= 1'b0;
      bus_clear <= 1'b0;
      bus_port_b <= 1'b0;
      bus_men <= '0;
      bus_wen <= 1'b0;
      bus_ren <= 1'b0;
      bus_addr <= '0;
      bus_data <= 1'b0;
    end else begin
      bus_hold <= (state == STATE_HOLD) | (state == STATE_ENABLE) | march | (state == STATE_SWITCH) | (state == STATE_DRAIN) | (state == STATE_EN_OFF);
      bus_en <= (state == STATE_ENABLE) | march | (state == STATE_SWITCH) | (state == STATE_DRAIN);
      bus_clear <= (state == STATE_HOLD) | (state == STATE_ENABLE);
      bus_port_b <= port_b;
      bus_men <= march ? (selected & (port_b ? TWO_PORT : '1)) : '0;
      bus_wen <= march & ~read;
      bus_ren <= march & read;
      bus_addr <= down ? ~address : address;
      bus_data <= read ? ((element == 3'd2) | (element == 3'd4)) : ((element == 3'd1) | (element == 3'd3));
    end
  end

  // Gather the memory enables for the checks
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      out_men[i] = bist_bus[i].men;
    end
  end

  // Register the buses again on their way along the strip
  always_ff @(posedge run_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      bist_bus <= '0;
    end else begin
      for (int i = 0; i < 11; i++) begin
        bist_bus[i].hold <= bus_hold;
        bist_bus[i].en <= bus_en;
        bist_bus[i].port_b <= bus_port_b;
        bist_bus[i].men <= bus_men[i];
        bist_bus[i].wen <= bus_wen;
        bist_bus[i].ren <= bus_ren;
        bist_bus[i].addr <= bus_addr;
        bist_bus[i].data <= bus_data;
        bist_bus[i].clear <= bus_clear;
      end

      // Check the kit's rules, comparing the buses with their next value
      if (bus_en != bist_bus[0].en) begin
        assert (bus_men == '0 && out_men == '0);
      end
      if (bus_en && !bist_bus[0].en) begin
        assert (bist_bus[0].hold);
      end
      if (!bus_hold && bist_bus[0].hold) begin
        assert (!bist_bus[0].en);
      end
      if (bus_port_b != bist_bus[0].port_b) begin
        assert (bus_men == '0 && out_men == '0);
      end
      if (bus_men != '0) begin
        assert (bus_en && bus_hold);
      end
    end
  end

endmodule
