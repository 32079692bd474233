// IEEE 1149.1 test access port

module wfcc_tap (
  input  logic        tck,
  input  logic        t_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // Memory BIST control and result
  output logic        bist_start,
  output logic [10:0] bist_select,
  input  logic        bist_done,
  input  logic [10:0] bist_result
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1574_6001;
  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [3:0]  IR_IDCODE = 4'h1;
  localparam logic [3:0]  IR_BIST_CTRL = 4'h8;
  localparam logic [3:0]  IR_BIST_STATUS = 4'h9;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic        done_seen;
  logic [10:0] result_seen;

  // Synchronize the BIST result
  wfcc_sync u_done_sync (
    .clk   (tck),
    .rst_n (t_rst_n),
    .d     (bist_done),
    .q     (done_seen)
  );

  for (genvar i = 0; i < 11; i++) begin : g_result_sync
    wfcc_sync u_result_sync (
      .clk   (tck),
      .rst_n (t_rst_n),
      .d     (bist_result[i]),
      .q     (result_seen[i])
    );
  end

  // Follow the TAP state diagram
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge t_rst_n) begin
    if (!t_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Shift and update the instruction
  always_ff @(posedge tck or negedge t_rst_n) begin
    if (!t_rst_n) begin
      ir_shift <= '0;
      ir <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= IR_CAPTURE;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir <= ir_shift;
        default:          ir <= ir;
      endcase
    end
  end

  // Select the value to capture
  always_comb begin
    case (ir)
      IR_IDCODE:      dr_capture = IDCODE_VALUE;
      IR_BIST_CTRL:   dr_capture = {20'd0, bist_select, bist_start};
      IR_BIST_STATUS: dr_capture = {19'd0, result_seen, |result_seen, done_seen};
      default:        dr_capture = '0;
    endcase
  end

  // Capture and shift the selected data register
  always_ff @(posedge tck or negedge t_rst_n) begin
    if (!t_rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
        IR_BIST_CTRL:   dr_shift[11:0] <= {tdi, dr_shift[11:1]};
        IR_BIST_STATUS: dr_shift[12:0] <= {tdi, dr_shift[12:1]};
        default:        dr_shift[0] <= tdi;
      endcase
    end
  end

  // Update the BIST control. The select holds while start is set, and a
  // new start waits until the last run's done has been seen low.
  always_ff @(posedge tck or negedge t_rst_n) begin
    if (!t_rst_n) begin
      bist_start <= 1'b0;
      bist_select <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_start <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_BIST_CTRL) begin
      if (bist_start) begin
        bist_start <= dr_shift[0];
      end else begin
        bist_start <= dr_shift[0] & ~done_seen;
        bist_select <= dr_shift[11:1];
      end
    end
  end

  // Drive tdo on the falling edge
  always_ff @(negedge tck or negedge t_rst_n) begin
    if (!t_rst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
