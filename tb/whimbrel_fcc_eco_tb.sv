// Whimbrel-FCC ECO testbench

`timescale 1ns/1ps

// Drop counter probe state, one entry per carrier
package wfcc_eco_probe;

  int          probes = 0;
  int          arrivals [4] = '{default: 0};
  realtime     arrival_time [4] = '{default: 0.0};
  realtime     arrival_period [4] = '{default: 0.0};
  int          clears [4] = '{default: 0};
  int          clear_arrivals [4] = '{default: 0};
  realtime     clear_time [4] = '{default: 0.0};
  bit          clear_arrival [4] = '{default: 1'b0};
  logic [15:0] clear_before [4] = '{default: '0};
  logic [15:0] clear_after [4] = '{default: '0};

  int          access_probes = 0;
  int          timeouts_unraised = 0;
  int          timeouts_raised = 0;
  bit          last_timeout_raised = 1'b0;

endpackage

// Watch one output buffer's first values and drop count
// No port shows in which clk cycle a DROPn clear lands, so drop_clear needs this probe to see a clear
// meet a drop. It is bound by module name, so a flattened design or a netlist gets none, and drop_clear
// then checks the clear at the ports alone.
module wfcc_eco_drop_probe (
  input logic        clk,
  input logic        dp_rst_n,
  input logic        arrival,
  input logic [15:0] drop_count
);

  import wfcc_eco_probe::*;

  int          carrier = -1;
  bit          primed = 1'b0;
  bit          last_arrival = 1'b0;
  logic [15:0] last_count = '0;

  // Take the carrier from the instance name
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 12 < path.len(); i++)
      if (path.substr(i, i + 11) == "u_out_buffer")
        carrier = int'(path.getc(i + 12)) - 48;
    if (carrier >= 0 && carrier < 4)
      probes++;
  end

  // Judge each rising edge after it: the first value that it took and the count before and after
  // A change of the count other than none or one up is a clear.
  always @(negedge clk) begin
    if (!dp_rst_n) begin
      primed = 1'b0;
    end else if (carrier >= 0 && carrier < 4) begin
      if (primed && last_arrival) begin
        arrival_period[carrier] = $realtime - arrival_time[carrier];
        arrival_time[carrier] = $realtime;
        arrivals[carrier]++;
      end
      if (primed && drop_count != last_count && drop_count != 16'(last_count + 16'd1)) begin
        clears[carrier]++;
        clear_arrivals[carrier] = arrivals[carrier];
        clear_time[carrier] = $realtime;
        clear_arrival[carrier] = last_arrival;
        clear_before[carrier] = last_count;
        clear_after[carrier] = drop_count;
      end
      last_arrival = arrival;
      last_count = drop_count;
      primed = 1'b1;
    end
  end

endmodule

bind wfcc_out_buffer wfcc_eco_drop_probe u_drop_probe (
  .clk        (clk),
  .dp_rst_n   (dp_rst_n),
  .arrival    (sample_valid & first),
  .drop_count (drop_count)
);

// Note at each access time-out whether its request had been raised
// timeout_unraised sweeps the clk stop over the cycles around the previous acknowledge's fall, and this
// probe shows that both sides of it were reached. Like the drop probe it binds by module name, so a
// netlist gets none.
module wfcc_eco_access_probe (
  input logic pclk,
  input logic timeout,
  input logic raised
);

  import wfcc_eco_probe::*;

  initial
    access_probes++;

  always @(negedge pclk) begin
    if (timeout) begin
      last_timeout_raised = raised;
      if (raised)
        timeouts_raised++;
      else
        timeouts_unraised++;
    end
  end

endmodule

bind wfcc_apb_regs wfcc_eco_access_probe u_access_probe (
  .pclk    (pclk),
  .timeout (timeout),
  .raised  (raised)
);

module whimbrel_fcc_eco_tb;

  import wfcc_tb_pkg::*;
  import wfcc_tb_faults::*;

  // Stream sink modes
  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_HOLD_IN_PACKET = 2;

  // ADC feeder modes
  localparam int FEED_OFF = 0;
  localparam int FEED_RANDOM = 1;
  localparam int FEED_TONE = 2;

  // Traffic of the stream tests
  localparam int CARRIER = 2;
  localparam logic [31:0] CARRIER_SETTING = 32'h0014_0401;
  localparam logic [31:0] UNIT_WEIGHT = 32'h0000_4000;

  // Phase loop settings
  localparam logic [23:0] SLOPE_SETTING = 24'hF0_0000;
  localparam logic [31:0] FAST_GAINS = 32'h0000_0F0C;
  localparam logic [11:0] DC_OFFSET_Q = 12'd100;
  localparam int          TONE_BIN = 2;
  localparam int          TONE_AMPLITUDE = 1024;
  localparam int          WALK_AMPLITUDE = 240;
  localparam real         TWO_PI = 6.28318530717959;
  localparam int          STEP_MARGIN = 8;

  // Clocks
  real  clk_period = 7.272;
  real  pclk_period = 20.0;
  real  tck_period = 40.0;
  bit   clk_hold = 1'b0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  // Ports
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        adc_valid = 1'b0;
  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tdest;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  whimbrel_fcc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc_valid     (adc_valid),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------
  // Clock generators

  // Hold clk low while clk_hold is set, and restart it with a rising edge at the release
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #1.37;
    forever begin
      #(clk_period / 2.0);
      if (clk || !clk_hold) begin
        clk = ~clk;
      end else begin
        wait (!clk_hold);
        clk = 1'b1;
      end
    end
  end

  initial begin
    #3.71;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  initial begin
    #11.13;
    forever #(tck_period / 2.0) tck = ~tck;
  end

  longint tck_count = 0;

  always @(posedge tck)
    tck_count++;

  // ---------------------------------------------------------------------
  // Reporting

  string finding = "";
  int    checks = 0;
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(string message);
    string line;
    line = $sformatf("%s: %s", finding, message);
    $display("BENCH FAIL %s", line);
    if (failures == 0)
      first_failure = line;
    failures++;
  endfunction

  function automatic void pass(string message);
    checks++;
    $display("check %s ok", message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------
  // Reset state of the clk domain

  int clk_edges_out = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clk_edges_out <= 0;
    else if (clk_edges_out < 2)
      clk_edges_out <= clk_edges_out + 1;
  end

  wire clk_live = rst_n && clk_edges_out == 2;

  // ---------------------------------------------------------------------
  // Stream checker

  int  packet_words = 8;
  int  packet_len = 0;
  int  packet_dest = 0;
  int  packets_done = 0;
  int  words_taken = 0;
  bit  stream_muted = 1'b0;
  bit  expect_silence = 1'b0;
  bit  silence_after_packet = 1'b0;
  longint last_packet_cycle = 0;
  longint packet_gap_max = 0;
  longint cycle = 0;

  // Start a fresh packet count while the stream is known to be idle
  function automatic void stream_resync();
    packet_len = 0;
    stream_muted = 1'b0;
    packet_gap_max = 0;
    last_packet_cycle = cycle;
  endfunction

  // Report one stream fault, then ignore the stream until the next resync
  function automatic void stream_fault(string message);
    if (stream_muted)
      return;
    fail(message);
    stream_muted = 1'b1;
  endfunction

  function automatic void take_word(logic [31:0] data, logic last, logic [1:0] dest);
    words_taken++;
    if (expect_silence)
      stream_fault($sformatf("word 0x%08h with TDEST %0d sent at %0t, after the held packet's TLAST and before the weights were set again",
                             data, dest, $realtime));
    if (packet_len == 0)
      packet_dest = int'(dest);
    else if (int'(dest) != packet_dest)
      stream_fault($sformatf("TDEST changed from %0d to %0d at word %0d of a packet at %0t", packet_dest, dest, packet_len, $realtime));
    packet_len++;
    if (last) begin
      if (packet_len != packet_words || packet_dest != CARRIER)
        stream_fault($sformatf("packet with TDEST %0d ended after %0d words at %0t, expected %0d words with TDEST %0d",
                               packet_dest, packet_len, $realtime, packet_words, CARRIER));
      if (cycle - last_packet_cycle > packet_gap_max)
        packet_gap_max = cycle - last_packet_cycle;
      last_packet_cycle = cycle;
      packets_done++;
      packet_len = 0;
      if (silence_after_packet) begin
        silence_after_packet = 1'b0;
        expect_silence = 1'b1;
        note("packet finished through TLAST, the stream must now stay empty");
      end
    end else if (packet_len >= packet_words) begin
      stream_fault($sformatf("word %0d of a packet with TDEST %0d has no TLAST at %0t", packet_len, packet_dest, $realtime));
    end
  endfunction

  // ---------------------------------------------------------------------
  // Stream sink and ADC feeder, both on the falling edge

  int  ready_mode = READY_OFF;
  bit  stalled = 1'b0;
  logic [34:0] stalled_beat = '0;
  int  stalled_len = 0;

  int  feed_mode = FEED_OFF;
  bit  feed_sent = 1'b0;
  int  feed_index = 0;
  logic [11:0] tone_i [256];
  logic [11:0] tone_q [256];

  always @(negedge clk) begin
    cycle++;

    // Check the held beat against the previous cycle
    if (clk_live && stalled) begin
      if (!m_axis_tvalid)
        stream_fault($sformatf("m_axis_tvalid fell at %0t while m_axis_tready = 0, after %0d of %0d words of the TDEST %0d packet (now TLAST %b, TDEST %0d)",
                               $realtime, stalled_len, packet_words, stalled_beat[33:32], m_axis_tlast, m_axis_tdest));
      else if (m_axis_tdest != stalled_beat[33:32])
        stream_fault($sformatf("m_axis_tdest changed from %0d to %0d at %0t while m_axis_tready = 0",
                               stalled_beat[33:32], m_axis_tdest, $realtime));
      else if (m_axis_tlast != stalled_beat[34])
        stream_fault($sformatf("m_axis_tlast changed from %b to %b at %0t while m_axis_tready = 0",
                               stalled_beat[34], m_axis_tlast, $realtime));
      else if (m_axis_tdata != stalled_beat[31:0])
        stream_fault($sformatf("m_axis_tdata changed from 0x%08h to 0x%08h at %0t while m_axis_tready = 0",
                               stalled_beat[31:0], m_axis_tdata, $realtime));
    end

    case (ready_mode)
      READY_ON:             m_axis_tready = 1'b1;
      READY_HOLD_IN_PACKET: m_axis_tready = packet_len == 0;
      default:              m_axis_tready = 1'b0;
    endcase

    // Take the beat of the next rising edge
    if (clk_live && m_axis_tvalid && m_axis_tready)
      take_word(m_axis_tdata, m_axis_tlast, m_axis_tdest);
    stalled = clk_live && m_axis_tvalid && !m_axis_tready;
    stalled_beat = {m_axis_tlast, m_axis_tdest, m_axis_tdata};
    stalled_len = packet_len;

    // Drive a sample every other cycle
    if (feed_mode == FEED_OFF || feed_sent) begin
      feed_sent = 1'b0;
      adc_valid = 1'b0;
      {adc_i, adc_q} = 24'($urandom);
    end else begin
      feed_sent = 1'b1;
      adc_valid = 1'b1;
      if (feed_mode == FEED_TONE) begin
        adc_i = tone_i[feed_index % 256];
        adc_q = tone_q[feed_index % 256];
      end else begin
        {adc_i, adc_q} = 24'($urandom);
      end
      feed_index++;
    end
  end

  // ---------------------------------------------------------------------
  // Clock helpers

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_packets(int count, int limit_cycles, string what);
    int target;
    target = packets_done + count;
    for (int i = 0; i < limit_cycles; i++) begin
      if (packets_done >= target) begin
        pass($sformatf("%s: %0d packets of %0d words with TDEST %0d", what, count, packet_words, CARRIER));
        return;
      end
      @(posedge clk);
    end
    fail($sformatf("%s: %0d of %0d packets in %0d clk cycles", what, packets_done - target + count, count, limit_cycles));
  endtask

  // ---------------------------------------------------------------------
  // APB master, one process, because Verilator repeats a task's code at every call

  bit          apb_go = 1'b0;
  bit          apb_done = 1'b0;
  bit          apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_data;
  logic [31:0] apb_response_data;
  bit          apb_response_error;
  int          apb_waits = 0;
  realtime     apb_setup_time = 0.0;

  initial begin
    int waits;
    forever begin
      wait (apb_go);
      waits = 0;

      // Setup phase
      @(negedge pclk);
      apb_setup_time = $realtime;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = apb_request_write;
      paddr = apb_request_addr;
      pwdata = apb_request_write ? apb_request_data : '0;

      // Access phase, until the rising edge that sees PREADY
      @(negedge pclk);
      penable = 1'b1;
      while (!pready && waits <= 5000) begin
        waits++;
        @(negedge pclk);
      end
      if (waits > 5000)
        fail($sformatf("APB access to 0x%03h hangs", apb_request_addr));
      apb_response_data = prdata;
      apb_response_error = pslverr;
      apb_waits = waits;
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      apb_done = 1'b1;
      wait (!apb_go);
      apb_done = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_data = wdata;
    apb_go = 1'b1;
    wait (apb_done);
    rdata = apb_response_data;
    err = apb_response_error;
    apb_go = 1'b0;
    wait (!apb_done);
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    apb_access(1'b1, addr, data, rdata, err);
    if (err)
      fail($sformatf("APB write of 0x%08h to 0x%03h ends with PSLVERR", data, addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    apb_access(1'b0, addr, '0, data, err);
    if (err)
      fail($sformatf("APB read of 0x%03h ends with PSLVERR", addr));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] value, string name);
    logic [31:0] data;
    apb_read(addr, data);
    if (data != value)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, value));
    else
      pass($sformatf("%s reads 0x%08h", name, value));
  endtask

  // Poll STATUS until the masked bits read value
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit, string name);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      apb_read(REG_STATUS, data);
      if ((data & mask) == value) begin
        pass($sformatf("STATUS 0x%08h shows %s", data, name));
        return;
      end
    end
    fail($sformatf("STATUS 0x%08h never shows %s", data, name));
  endtask

  task automatic wait_bank_idle();
    logic [31:0] data;
    for (int i = 0; i < 200; i++) begin
      apb_read(REG_BANK_STATUS, data);
      if (!data[0])
        return;
    end
    fail("BANK_STATUS.PENDING stays set");
  endtask

  task automatic read_blocks(output int blocks);
    logic [31:0] data;
    apb_read(REG_BLOCKS, data);
    blocks = int'(data);
  endtask

  // Wait until BLOCKS has reached count
  task automatic wait_blocks(int count);
    int blocks;
    for (int i = 0; i < 400; i++) begin
      read_blocks(blocks);
      if (blocks >= count)
        return;
      clk_cycles(32);
    end
    fail($sformatf("BLOCKS stays at %0d, below %0d", blocks, count));
  endtask

  // ---------------------------------------------------------------------
  // TAP driver, one process

  task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  bit          tap_go = 1'b0;
  bit          tap_done = 1'b0;
  bit          tap_request_instruction;
  int          tap_request_length;
  logic [63:0] tap_request_data;
  logic [63:0] tap_response_data;
  longint      tap_update_tck = 0;

  // Go from Run-Test/Idle through Shift-xR and Update-xR back to Run-Test/Idle
  initial begin
    bit out_bit;
    forever begin
      wait (tap_go);
      tap_response_data = '0;
      tap_clock(1'b1, 1'b0, out_bit);
      if (tap_request_instruction)
        tap_clock(1'b1, 1'b0, out_bit);
      tap_clock(1'b0, 1'b0, out_bit);
      tap_clock(1'b0, 1'b0, out_bit);
      for (int i = 0; i < tap_request_length; i++) begin
        tap_clock(i == tap_request_length - 1, tap_request_data[i], out_bit);
        tap_response_data[i] = out_bit;
      end
      tap_clock(1'b1, 1'b0, out_bit);
      tap_update_tck = tck_count;
      tap_clock(1'b0, 1'b0, out_bit);
      tap_done = 1'b1;
      wait (!tap_go);
      tap_done = 1'b0;
    end
  end

  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    tap_request_instruction = instruction;
    tap_request_length = length;
    tap_request_data = data_in;
    tap_go = 1'b1;
    wait (tap_done);
    data_out = tap_response_data;
    tap_go = 1'b0;
    wait (!tap_done);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, 64'(code), captured);
    if (captured[3:0] != 4'b0001)
      fail($sformatf("instruction register captures 0x%01h, expected 0x1", captured[3:0]));
  endtask

  task automatic read_bist_status(output logic [12:0] status);
    logic [63:0] data;
    tap_instruction(IR_BIST_STATUS);
    tap_shift(1'b0, 13, '0, data);
    status = data[12:0];
  endtask

  task automatic write_bist_ctrl(input logic [10:0] select, input bit start);
    logic [63:0] data;
    tap_instruction(IR_BIST_CTRL);
    tap_shift(1'b0, 12, 64'({select, start}), data);
  endtask

  // Pass through Test-Logic-Reset by TMS alone, then back to Run-Test/Idle
  task automatic tap_reset_tms();
    bit out_bit;
    repeat (5)
      tap_clock(1'b1, 1'b0, out_bit);
    tap_clock(1'b0, 1'b0, out_bit);
  endtask

  task automatic pulse_trst();
    @(posedge tck);
    #(tck_period * 0.3);
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #(tck_period * 0.3);
    trst_n = 1'b1;
    repeat (2) @(posedge tck);
    tms = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // Power-on and traffic

  task automatic power_on();
    logic [31:0] data;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(posedge tck);
    #(tck_period * 0.3);
    trst_n = 1'b1;
    tms = 1'b0;
    @(posedge pclk);
    #(pclk_period * 0.3);
    presetn = 1'b1;
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    while (!clk_live)
      @(posedge clk);
    for (int i = 0; i < 50; i++) begin
      apb_read(REG_BANK_STATUS, data);
      if (!data[1])
        break;
    end
    if (data[1])
      fail("BANK_STATUS.CLK_RESET stays set after rst_n");
    checks_armed = 1'b1;
    note("resets released");
  endtask

  // Carrier 2 on, with the packet length that its SIZE read-back gives
  task automatic configure_carrier();
    logic [31:0] data;
    apb_write(REG_CARRIER0 + 12'(4 * CARRIER), CARRIER_SETTING);
    apb_read(REG_CARRIER0 + 12'(4 * CARRIER), data);
    packet_words = (1 << int'(data[10:8])) / 2;
    note($sformatf("carrier %0d reads 0x%08h: %0d bins, packets of %0d words", CARRIER, data, 2 * packet_words, packet_words));
  endtask

  // Load the carrier's weights and set the weights-valid flag
  task automatic enable_stream();
    for (int j = 0; j < 2 * packet_words; j++)
      apb_write(REG_WEIGHT0 + 12'(4 * (64 * CARRIER + j)), UNIT_WEIGHT);
    stream_resync();
    expect_silence = 1'b0;
    silence_after_packet = 1'b0;
    apb_write(REG_COMMAND, 32'h1);
    wait_status(32'h3, 32'h3, 100, "BANK_VALID and WEIGHTS_VALID");
  endtask

  // ---------------------------------------------------------------------
  // BIST abort while the stop waits for a stalled packet

  // Hold a packet of the running stream after its first word
  task automatic hold_packet(string when);
    int waited;
    enable_stream();
    ready_mode = READY_ON;
    wait_packets(2, 6000, $sformatf("stream before %s", when));
    ready_mode = READY_HOLD_IN_PACKET;
    waited = 0;
    while (!(stalled && packet_len > 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    ready_mode = READY_OFF;
    if (!(stalled && packet_len > 0))
      fail($sformatf("no packet could be held with TVALID = 1 before %s", when));
    else
      note($sformatf("packet of TDEST %0d held with TVALID = 1 and TREADY = 0 after %0d of %0d words",
                     packet_dest, packet_len, packet_words));
  endtask

  task automatic abort_case(string how);
    logic [31:0] value;
    logic [12:0] status;
    int failures_before;
    int waited;

    failures_before = failures;
    note($sformatf("abort by %s: stream running", how));
    hold_packet($sformatf("the abort by %s", how));
    if (failures != failures_before)
      return;

    // Start BIST, so that the stop waits for the held packet
    silence_after_packet = 1'b1;
    write_bist_ctrl(11'h7FF, 1'b1);
    clk_cycles(1000);
    apb_read(REG_STATUS, value);
    if (!value[2])
      fail($sformatf("STATUS reads 0x%08h while BIST waits for the held packet, BIST_ACTIVE should be 1", value));
    else
      pass($sformatf("STATUS 0x%08h shows BIST_ACTIVE while the datapath stop waits for the held packet", value));

    // Abort while the stop still waits
    case (how)
      "BIST_CTRL write": write_bist_ctrl(11'h7FF, 1'b0);
      "trst_n":          pulse_trst();
      default:           tap_reset_tms();
    endcase
    note($sformatf("BIST aborted by %s with TREADY still 0", how));
    clk_cycles(600);
    apb_read(REG_STATUS, value);
    if (!value[2])
      fail($sformatf("STATUS reads 0x%08h with the aborted stop still waiting for the held packet (abort by %s), BIST_ACTIVE should be 1",
                     value, how));
    else
      pass($sformatf("STATUS 0x%08h keeps BIST_ACTIVE until the held packet has gone (abort by %s)", value, how));

    // Release TREADY: the packet ends through TLAST
    ready_mode = READY_ON;
    waited = 0;
    while (packet_len > 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (packet_len > 0)
      fail($sformatf("TLAST of the held TDEST %0d packet never came after TREADY returned (abort by %s), %0d of %0d words sent",
                     packet_dest, how, packet_len, packet_words));
    else if (failures == failures_before)
      pass($sformatf("abort by %s: the held packet kept TVALID, TDATA, TLAST and TDEST, and ended through TLAST with TDEST %0d",
                     how, CARRIER));

    // The exit sequence restarts the datapath, without a result
    wait_status(32'h1E, 32'h00, 100, $sformatf("the datapath restarted after the abort by %s, without BIST result or weights", how));
    read_bist_status(status);
    if (status != '0)
      fail($sformatf("BIST_STATUS reads 0x%04h after the abort by %s", status, how));
    else
      pass($sformatf("BIST_STATUS reads 0 after the abort by %s", how));
    clk_cycles(600);
    if (!expect_silence && failures == failures_before)
      fail($sformatf("the stream never stopped after the abort by %s", how));
  endtask

  // START set again before the stop completes: the test runs on its first selection
  task automatic abort_withdrawn_case();
    logic [12:0] status;
    int waited;
    int ops_first;
    int ops_later;

    note("abort withdrawn by a new START: stream running");
    hold_packet("the withdrawn abort");
    silence_after_packet = 1'b1;

    // Fault a memory that only the later SELECT names
    clear_bist_ops();
    set_fault(MEMORY_NAME[10], 7, -1, 1'b1);
    write_bist_ctrl(11'h001, 1'b1);
    clk_cycles(300);
    write_bist_ctrl(11'h001, 1'b0);
    clk_cycles(300);
    write_bist_ctrl(11'h7FF, 1'b1);
    note("BIST started on u_ovl_mem0, aborted, and started again on every memory, with TREADY still 0");
    clk_cycles(300);

    // Release TREADY: the packet ends, then the first selection is tested
    ready_mode = READY_ON;
    waited = 0;
    while (packet_len > 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (packet_len > 0)
      fail($sformatf("TLAST of the held TDEST %0d packet never came after TREADY returned (withdrawn abort)", packet_dest));
    status = '0;
    for (int i = 0; i < 200 && !status[0]; i++)
      read_bist_status(status);
    ops_first = bist_ops(MEMORY_NAME[0], 1'b0);
    ops_later = bist_ops(MEMORY_NAME[10], 1'b0);
    note($sformatf("BIST_STATUS 0x%04h, March C- operations: %0d on u_ovl_mem0, %0d on u_out_mem3", status, ops_first, ops_later));
    if (!status[0])
      fail($sformatf("BIST_STATUS.DONE never rises after the withdrawn abort (BIST_STATUS 0x%04h)", status));
    else if (status != 13'h0001 || ops_later != 0)
      fail($sformatf("BIST_STATUS reads 0x%04h after the withdrawn abort, so the test ran on the later SELECT and not on u_ovl_mem0 alone",
                     status));
    else
      pass("after the withdrawn abort the test ran on u_ovl_mem0 alone and passed");
    clear_fault();
    write_bist_ctrl(11'h000, 1'b0);
    wait_status(32'h1E, 32'h00, 100, "the datapath restarted after the test, without BIST result or weights");
  endtask

  task automatic test_abort_stall();
    configure_carrier();
    feed_mode = FEED_RANDOM;
    abort_case("BIST_CTRL write");
    abort_case("trst_n");
    abort_case("Test-Logic-Reset");
    abort_withdrawn_case();

    // The datapath runs again
    enable_stream();
    ready_mode = READY_ON;
    wait_packets(3, 6000, "stream after the last abort");
  endtask

  // ---------------------------------------------------------------------
  // Phase loop with pilot bin 0

  task automatic check_slope_set(int blocks_after, string when);
    logic [31:0] value;
    int blocks;
    int first_block;
    bit wrong;
    wrong = 1'b0;
    read_blocks(first_block);
    for (int k = 1; k <= blocks_after; k++) begin
      wait_blocks(first_block + k);
      apb_read(REG_SLOPE, value);
      read_blocks(blocks);
      note($sformatf("%s, block %0d: SLOPE 0x%08h", when, blocks, value));
      if (value != 32'(signed'(SLOPE_SETTING)) && !wrong) begin
        fail($sformatf("SLOPE reads 0x%08h at block %0d with PILOT.BIN = 0 and LOOP_EN = 1 (%s), expected SLOPE_SET 0x%08h",
                       value, blocks, when, 32'(signed'(SLOPE_SETTING))));
        wrong = 1'b1;
      end
    end
    if (!wrong)
      pass($sformatf("SLOPE holds SLOPE_SET 0x%08h over %0d blocks with PILOT.BIN = 0 (%s)",
                     32'(signed'(SLOPE_SETTING)), blocks_after, when));
  endtask

  // Ramp angle of a bin, in turns, as the rotator quantizes it
  function automatic real ramp_turns(longint slope, int bin);
    longint phase;
    phase = slope * longint'(bin < 128 ? bin : bin - 256);
    return real'((phase & 64'hFF_FFFF) >> 14) / 1024.0;
  endfunction

  // Model the slope step of loop block 1 or 2 after a restart from SLOPE_SET, with KP = KI = 0
  function automatic int model_step(int bin, int count);
    longint slope_set;
    longint slope;
    longint integrator;
    real lead;
    int error;
    slope_set = longint'(signed'(SLOPE_SETTING));
    slope = slope_set;
    integrator = slope_set * 256;
    lead = ramp_turns(slope_set, bin) + 0.25;
    for (int k = 0; k < count; k++) begin
      error = $rtoi($floor(16.0 * real'(WALK_AMPLITUDE) * $sin(TWO_PI * (lead - ramp_turns(slope, bin))) + 0.5));
      if (bin >= 128)
        error = -error;
      integrator += longint'(error);
      slope = (integrator >>> 8) + longint'(error);
    end
    return int'(slope - slope_set);
  endfunction

  // Write PILOT = 0 and expect SLOPE_SET two blocks after the transfer
  task automatic check_loop_off(string when);
    logic [31:0] value;
    int first_block;
    int blocks;
    apb_write(REG_PILOT, 32'h0);
    wait_bank_idle();
    read_blocks(first_block);
    wait_blocks(first_block + 2);
    apb_read(REG_SLOPE, value);
    read_blocks(blocks);
    note($sformatf("PILOT.BIN = 0 %s, block %0d: SLOPE 0x%08h", when, blocks, value));
    if (value != 32'(signed'(SLOPE_SETTING)))
      fail($sformatf("SLOPE reads 0x%08h at block %0d, two blocks after PILOT.BIN = 0 was transferred (%s), expected SLOPE_SET 0x%08h",
                     value, blocks, when, 32'(signed'(SLOPE_SETTING))));
    else
      pass($sformatf("SLOPE is back at SLOPE_SET within two blocks of PILOT.BIN = 0 (%s)", when));
  endtask

  // Write one pilot bin and expect the slope step of the first or second loop block
  // The first SLOPE read that differs from SLOPE_SET can fall in either block, because the bank
  // may be applied one block before BLOCKS is read.
  task automatic check_loop_acts(logic [7:0] bin);
    logic [31:0] value;
    int first_block;
    int blocks;
    int first_step;
    int second_step;
    int step;
    bit moved;
    first_step = model_step(int'(bin), 1);
    second_step = model_step(int'(bin), 2);
    apb_write(REG_PILOT, 32'(bin));
    wait_bank_idle();
    read_blocks(first_block);
    moved = 1'b0;
    step = 0;
    for (int k = 1; k <= 4 && !moved; k++) begin
      wait_blocks(first_block + k);
      apb_read(REG_SLOPE, value);
      read_blocks(blocks);
      step = int'(value) - int'(32'(signed'(SLOPE_SETTING)));
      note($sformatf("PILOT.BIN = 0x%02h, block %0d: SLOPE 0x%08h, %0d from SLOPE_SET", bin, blocks, value, step));
      if (value[31:24] != {8{value[23]}}) begin
        fail($sformatf("SLOPE reads 0x%08h at block %0d, not a sign-extended 24-bit value", value, blocks));
        return;
      end
      moved = step != 0;
    end

    // Check the direction and size of the first step
    if (!moved)
      fail($sformatf("SLOPE stays at SLOPE_SET for 4 blocks after PILOT.BIN = 0x%02h, the loop does not act", bin));
    else if ((step > 0) != (first_step > 0))
      fail($sformatf("SLOPE steps by %0d with PILOT.BIN = 0x%02h (signed %0d), expected %0d, so the error has the wrong sign",
                     step, bin, bin[7] ? int'(bin) - 256 : int'(bin), first_step));
    else if (step - first_step <= STEP_MARGIN && first_step - step <= STEP_MARGIN)
      pass($sformatf("with PILOT.BIN = 0x%02h the loop starts from SLOPE_SET and steps by %0d, first loop block %0d", bin, step, first_step));
    else if (step - second_step <= STEP_MARGIN && second_step - step <= STEP_MARGIN)
      pass($sformatf("with PILOT.BIN = 0x%02h the loop starts from SLOPE_SET and steps by %0d, second loop block %0d", bin, step, second_step));
    else
      fail($sformatf("SLOPE steps by %0d with PILOT.BIN = 0x%02h, expected %0d or %0d (first or second loop block) within %0d, so the loop did not restart from SLOPE_SET or the error is wrong",
                     step, bin, first_step, second_step, STEP_MARGIN));
  endtask

  task automatic test_pilot_zero();
    int blocks;
    real angle;

    // Complex tone in the pilot bin, and a DC offset on Q
    for (int n = 0; n < 256; n++) begin
      angle = 2.0 * 3.14159265358979 * real'(TONE_BIN * n) / 256.0;
      tone_i[n] = 12'($rtoi($floor(real'(TONE_AMPLITUDE) * $cos(angle) + 0.5)));
      tone_q[n] = 12'($rtoi($floor(real'(TONE_AMPLITUDE) * $sin(angle) + 0.5))) + DC_OFFSET_Q;
    end
    feed_index = 0;
    feed_mode = FEED_TONE;

    // Loop on, pilot bin 0, high gains
    apb_write(REG_SLOPE_SET, 32'(SLOPE_SETTING));
    apb_write(REG_GAIN, FAST_GAINS);
    apb_write(REG_PILOT, 32'h0);
    apb_write(REG_CTRL, 32'h1);
    wait_bank_idle();
    read_blocks(blocks);
    wait_blocks(blocks + 2);
    check_slope_set(12, "KP 12, KI 15");

    // Gains to 0 before the pilot bin is set
    apb_write(REG_GAIN, 32'h0);
    wait_bank_idle();
    read_blocks(blocks);
    wait_blocks(blocks + 2);
    check_slope_set(3, "KP 0, KI 0");

    // Replace the tone by one tone in every bit of PILOT.BIN, keeping the DC offset
    // Each tone leads the ramp of its bin at SLOPE_SET by 90 degrees, so the first loop block sees
    // r.im = 16 x WALK_AMPLITUDE. The phases hold because the feed began with sample 0 and feed_index runs on.
    for (int n = 0; n < 256; n++) begin
      real sum_i;
      real sum_q;
      sum_i = 0.0;
      sum_q = 0.0;
      for (int i = 0; i < 8; i++) begin
        angle = TWO_PI * (real'((1 << i) * n) / 256.0 + ramp_turns(longint'(signed'(SLOPE_SETTING)), 1 << i) + 0.25);
        sum_i += real'(WALK_AMPLITUDE) * $cos(angle);
        sum_q += real'(WALK_AMPLITUDE) * $sin(angle);
      end
      tone_i[n] = 12'($rtoi($floor(sum_i + 0.5)));
      tone_q[n] = 12'($rtoi($floor(sum_q + 0.5))) + DC_OFFSET_Q;
    end
    note($sformatf("tones of amplitude %0d in bins 1, 2, 4 ... 128 and the DC offset on Q", WALK_AMPLITUDE));

    // Let the blocks fill with the new tones
    read_blocks(blocks);
    wait_blocks(blocks + 3);

    // Walk one set bit through PILOT.BIN, each from a fresh SLOPE_SET
    check_loop_off("before the walk");
    for (int i = 0; i < 8; i++) begin
      check_loop_acts(8'(1 << i));
      check_loop_off($sformatf("after PILOT.BIN = 0x%02h", 1 << i));
    end
  endtask

  // ---------------------------------------------------------------------
  // BIST with an empty selection

  bit poll_on = 1'b0;
  bit poll_running = 1'b0;
  int poll_count = 0;

  // Watch STATUS.BIST_ACTIVE and BLOCKS over APB while the TAP runs
  task automatic poll_datapath();
    logic [31:0] value;
    int blocks;
    int last_blocks;
    bit active_seen;
    bit restart_seen;
    active_seen = 1'b0;
    restart_seen = 1'b0;
    poll_running = 1'b1;
    read_blocks(last_blocks);
    while (poll_on) begin
      apb_read(REG_STATUS, value);
      if (value[2] && !active_seen) begin
        fail($sformatf("STATUS.BIST_ACTIVE is 1 at %0t with SELECT = 0, the datapath is being stopped", $realtime));
        active_seen = 1'b1;
      end
      read_blocks(blocks);
      if (blocks < last_blocks && !restart_seen) begin
        fail($sformatf("BLOCKS went back from %0d to %0d at %0t, the datapath restarted", last_blocks, blocks, $realtime));
        restart_seen = 1'b1;
      end
      last_blocks = blocks;
      poll_count++;
    end
    poll_running = 1'b0;
  endtask

  task automatic test_bist_empty();
    logic [12:0] status;
    longint start_tck;
    longint done_tck;
    int packets_before;
    int blocks_before;
    int blocks_after;
    bit done_seen;

    // Stream running at full rate
    configure_carrier();
    feed_mode = FEED_RANDOM;
    enable_stream();
    ready_mode = READY_ON;
    wait_packets(3, 6000, "stream before BIST");
    read_blocks(blocks_before);
    packets_before = packets_done;
    packet_gap_max = 0;

    // Start with SELECT = 0 while STATUS and BLOCKS are polled
    poll_on = 1'b1;
    fork
      poll_datapath();
    join_none
    write_bist_ctrl(11'h000, 1'b1);
    start_tck = tap_update_tck;
    note("BIST_CTRL written with START = 1 and SELECT = 0");

    // DONE within 64 tck cycles of Update-DR
    done_seen = 1'b0;
    done_tck = 0;
    while (!done_seen && tck_count - start_tck <= 64) begin
      read_bist_status(status);
      done_tck = tap_update_tck - start_tck;
      done_seen = status[0];
    end
    if (!done_seen)
      fail($sformatf("BIST_STATUS.DONE still 0 %0d tck cycles after START = 1 with SELECT = 0 (BIST_STATUS 0x%04h)",
                     done_tck, status));
    else if (done_tck > 64)
      fail($sformatf("BIST_STATUS.DONE rose only %0d tck cycles after START = 1 with SELECT = 0, limit 64", done_tck));
    else if (status != 13'h0001)
      fail($sformatf("BIST_STATUS reads 0x%04h with SELECT = 0, expected DONE only (0x0001)", status));
    else
      pass($sformatf("BIST_STATUS reads 0x0001 (DONE, no FAIL, no fail bit) %0d tck cycles after START with SELECT = 0", done_tck));

    // Let the stream run on for four blocks
    clk_cycles(4 * 256);
    poll_on = 1'b0;
    wait (!poll_running);
    note($sformatf("STATUS and BLOCKS polled %0d times during the empty BIST", poll_count));
    read_blocks(blocks_after);
    if (packets_done - packets_before < blocks_after - blocks_before - 1)
      fail($sformatf("%0d packets during %0d blocks, the stream was interrupted", packets_done - packets_before,
                     blocks_after - blocks_before));
    else if (packet_gap_max > 384)
      fail($sformatf("the stream paused for %0d clk cycles between packets during the empty BIST", packet_gap_max));
    else
      pass($sformatf("stream kept running: %0d packets in %0d blocks, at most %0d clk cycles between packet ends",
                     packets_done - packets_before, blocks_after - blocks_before, packet_gap_max));

    // The same result over APB
    wait_status(32'h1F, 32'h0B, 20, "BIST_DONE without BIST_FAIL or BIST_ACTIVE, weights still valid");
    apb_expect(REG_BIST_RESULT, '0, "BIST_RESULT after the empty BIST");

    // DONE clears with START
    write_bist_ctrl(11'h000, 1'b0);
    read_bist_status(status);
    if (status != '0)
      fail($sformatf("BIST_STATUS reads 0x%04h after START returns to 0", status));
    else
      pass("BIST_STATUS clears when START returns to 0");
    wait_status(32'h1C, 32'h00, 20, "no BIST result after START returns to 0");
    wait_packets(2, 2000, "stream after the empty BIST");
  endtask

  // ---------------------------------------------------------------------
  // DROPn cleared by a write of 1

  localparam int          SECOND_CARRIER = 1;
  localparam logic [31:0] SECOND_SETTING = 32'h0030_0401;
  localparam int          MEETING_TRIALS = 40;

  function automatic logic [11:0] drop_address(int carrier);
    return REG_DROP0 + 12'(4 * carrier);
  endfunction

  // Poll DROPn until it differs from last, so that a drop has just been counted
  task automatic wait_drop(input int carrier, input logic [31:0] last, output logic [31:0] value, output realtime seen);
    for (int i = 0; i < 400; i++) begin
      apb_read(drop_address(carrier), value);
      seen = $realtime;
      if (value != last)
        return;
    end
    fail($sformatf("DROP%0d stays at %0d for 400 reads", carrier, last));
  endtask

  // Expect DROPn to step by one, one block after the last step
  task automatic expect_step(input int carrier, inout logic [31:0] value, inout realtime last_seen, input string what);
    logic [31:0] next;
    realtime seen;
    realtime block;
    block = 256.0 * clk_period;
    wait_drop(carrier, value, next, seen);
    if (next != value + 32'd1)
      fail($sformatf("DROP%0d goes from %0d to %0d %s, expected one step", carrier, value, next, what));
    else if (last_seen > 0.0 && (seen - last_seen < 0.5 * block || seen - last_seen > 1.5 * block))
      fail($sformatf("DROP%0d steps to %0d %0.1f ns after the last step %s, expected one block (%0.1f ns)",
                     carrier, next, seen - last_seen, what, block));
    else
      pass($sformatf("DROP%0d steps to %0d %s", carrier, next, what));
    value = next;
    last_seen = seen;
  endtask

  // Write DROPn just after a drop, expect it to read 0, and the other carrier's count to stay
  task automatic clear_after_drop(int carrier, int other, logic [31:0] data);
    logic [31:0] value;
    logic [31:0] other_before;
    logic [31:0] other_after;
    realtime seen;
    bit error;
    apb_read(drop_address(carrier), value);
    wait_drop(carrier, value, value, seen);
    apb_read(drop_address(other), other_before);
    apb_access(1'b1, drop_address(carrier), data, value, error);
    seen = apb_setup_time - seen;
    if (error || value != '0)
      fail($sformatf("write of 0x%08h to DROP%0d ends with PSLVERR %0d and PRDATA 0x%08h, expected 0 and 0", data, carrier, error, value));
    apb_read(drop_address(carrier), value);
    apb_read(drop_address(other), other_after);
    note($sformatf("DROP%0d written with 0x%08h from %0.1f ns after a drop was seen: reads 0x%08h, DROP%0d %0d then %0d",
                   carrier, data, seen, value, other, other_before, other_after));
    if (value != '0)
      fail($sformatf("DROP%0d reads 0x%08h after a write of 0x%08h, expected 0", carrier, value, data));
    else
      pass($sformatf("DROP%0d reads 0 after a write of 0x%08h", carrier, data));
    if (other_after < other_before)
      fail($sformatf("DROP%0d goes from %0d to %0d when DROP%0d is cleared", other, other_before, other_after, carrier));
    else
      pass($sformatf("DROP%0d keeps its count when DROP%0d is cleared", other, carrier));
  endtask

  task automatic wait_arrivals(int carrier, int count, string what);
    int target;
    target = wfcc_eco_probe::arrivals[carrier] + count;
    for (int i = 0; i < 400 * count && wfcc_eco_probe::arrivals[carrier] < target; i++)
      clk_cycles(8);
    if (wfcc_eco_probe::arrivals[carrier] < target)
      fail($sformatf("%s: only %0d of %0d blocks of carrier %0d arrived", what,
                     count - target + wfcc_eco_probe::arrivals[carrier], count, carrier));
  endtask

  // Aim the write so that its clear lands on the carrier's next first value, and judge what the clear met
  task automatic clear_trial(int carrier, input realtime latency, output realtime measured, output bit met, output bit seen);
    logic [31:0] value;
    realtime target;
    realtime setup;
    realtime start;
    int clears;
    int arrivals;
    int expected;

    // Let the count reach 2, so that any clear changes it
    wait_arrivals(carrier, 2, "before a timed clear");
    target = wfcc_eco_probe::arrival_time[carrier] + wfcc_eco_probe::arrival_period[carrier];
    while (target - latency - $realtime < 4.0 * pclk_period)
      target += wfcc_eco_probe::arrival_period[carrier];

    // Start so that the setup edge falls within half a pclk period of the aim
    start = target - latency - 0.5 * pclk_period;
    #(start - $realtime);
    clears = wfcc_eco_probe::clears[carrier];
    apb_write(drop_address(carrier), 32'h1);
    setup = apb_setup_time;
    seen = wfcc_eco_probe::clears[carrier] == clears + 1;
    met = 1'b0;
    measured = latency;
    if (!seen) begin
      fail($sformatf("a write of 1 to DROP%0d at %0t did not clear it (probe: %0d clears)", carrier, setup,
                     wfcc_eco_probe::clears[carrier] - clears));
      return;
    end
    measured = wfcc_eco_probe::clear_time[carrier] - setup;
    met = wfcc_eco_probe::clear_arrival[carrier];

    // Read back before the next block
    arrivals = wfcc_eco_probe::arrivals[carrier];
    apb_read(drop_address(carrier), value);
    if (wfcc_eco_probe::arrivals[carrier] != arrivals) begin
      note("a block arrived during the read back, so the trial is repeated");
      met = 1'b0;
      return;
    end
    expected = int'(wfcc_eco_probe::clear_after[carrier]) + arrivals - wfcc_eco_probe::clear_arrivals[carrier];
    if (met) begin
      note($sformatf("clear met a first value of carrier %0d at %0t: count %0d before, %0d after, DROP%0d reads %0d",
                     carrier, wfcc_eco_probe::clear_time[carrier], wfcc_eco_probe::clear_before[carrier],
                     wfcc_eco_probe::clear_after[carrier], carrier, value));
      if (wfcc_eco_probe::clear_after[carrier] != 16'd1 || value != 32'(expected))
        fail($sformatf("a clear of DROP%0d in the cycle of a drop leaves the count at %0d and DROP%0d reads %0d, expected 1 (the old count cleared and the new drop counted)",
                       carrier, wfcc_eco_probe::clear_after[carrier], carrier, value));
      else
        pass($sformatf("a clear of DROP%0d in the cycle of a drop clears the old count %0d and counts the new drop: DROP%0d reads 1",
                       carrier, wfcc_eco_probe::clear_before[carrier], carrier));
    end else begin
      note($sformatf("clear at %0t, %0.1f ns from the aim, met no first value: DROP%0d reads %0d",
                     wfcc_eco_probe::clear_time[carrier], wfcc_eco_probe::clear_time[carrier] - target, carrier, value));
      if (wfcc_eco_probe::clear_after[carrier] != '0 || value != 32'(expected))
        fail($sformatf("a clear of DROP%0d leaves the count at %0d and DROP%0d reads %0d, expected 0 and %0d",
                       carrier, wfcc_eco_probe::clear_after[carrier], carrier, value, expected));
    end
  endtask

  // Aim clears at drops until one lands in the cycle of a drop
  task automatic meet_drop(int carrier);
    realtime latency;
    realtime measured;
    bit met;
    bit seen;
    int trials;
    latency = 0.0;
    measured = 0.0;
    met = 1'b0;
    seen = 1'b1;
    trials = 0;
    note($sformatf("blocks of carrier %0d every %0.1f ns at the output buffer", carrier, wfcc_eco_probe::arrival_period[carrier]));
    while (!met && seen && trials < MEETING_TRIALS) begin
      clear_trial(carrier, latency, measured, met, seen);
      latency = measured;
      trials++;
    end
    if (seen && !met)
      fail($sformatf("no clear of DROP%0d met a drop in the same clk cycle in %0d trials", carrier, trials));
    else if (met)
      note($sformatf("a clear met a drop after %0d trials", trials));
  endtask

  task automatic test_drop_clear();
    logic [31:0] value;
    logic [31:0] kept;
    realtime last_seen;

    // Carriers 1 and 2 on with TREADY low, so that each fills its queue and then drops every block
    configure_carrier();
    apb_write(REG_CARRIER0 + 12'(4 * SECOND_CARRIER), SECOND_SETTING);
    for (int j = 0; j < 2 * packet_words; j++)
      apb_write(REG_WEIGHT0 + 12'(4 * (64 * SECOND_CARRIER + j)), UNIT_WEIGHT);
    ready_mode = READY_OFF;
    feed_mode = FEED_RANDOM;
    enable_stream();
    note($sformatf("carriers %0d and %0d on with TREADY low", SECOND_CARRIER, CARRIER));
    wait_drop(SECOND_CARRIER, '0, value, last_seen);
    apb_read(drop_address(CARRIER), value);
    while (value < 2)
      wait_drop(CARRIER, value, value, last_seen);

    // One count for each block
    last_seen = 0.0;
    for (int i = 0; i < 3; i++)
      expect_step(CARRIER, value, last_seen, "with TREADY low");
    apb_expect(drop_address(0), '0, "DROP0 of a carrier that is off");
    apb_expect(drop_address(3), '0, "DROP3 of a carrier that is off");

    // A write with bit 0 = 0 keeps the count
    wait_drop(CARRIER, value, kept, last_seen);
    apb_write(drop_address(CARRIER), 32'hFFFF_FFFE);
    apb_expect(drop_address(CARRIER), kept, $sformatf("DROP%0d after a write of 0xfffffffe", CARRIER));

    // A write of 1 clears its own carrier's count, and later drops count from zero
    clear_after_drop(CARRIER, SECOND_CARRIER, 32'h1);
    value = '0;
    last_seen = 0.0;
    for (int i = 0; i < 3; i++)
      expect_step(CARRIER, value, last_seen, "after the clear");

    // Writing all ones clears as well
    clear_after_drop(SECOND_CARRIER, CARRIER, 32'hFFFF_FFFF);
    value = '0;
    last_seen = 0.0;
    for (int i = 0; i < 2; i++)
      expect_step(SECOND_CARRIER, value, last_seen, "after the clear");

    // A clear in the cycle of a drop, seen by the probe
    if (wfcc_eco_probe::probes == 4)
      meet_drop(CARRIER);
    else
      note($sformatf("%0d drop counter probes in this design (flattened or a netlist), so the clear that meets a drop is left to the RTL run",
                     wfcc_eco_probe::probes));

    // Counting goes on
    apb_read(drop_address(CARRIER), value);
    last_seen = 0.0;
    for (int i = 0; i < 2; i++)
      expect_step(CARRIER, value, last_seen, "at the end");
  endtask

  // ---------------------------------------------------------------------
  // Time-out of a request that still waits for the previous acknowledge to fall

  // The previous acknowledge falls at the third clk edge after its request falls, in the pclk edge
  // that raises PREADY, so k = 0 to 2 leave the write's request unraised and k = 3 to 6 raised.
  localparam int  STOP_EDGES = 7;
  localparam int  DELAYS_PER_STOP = 4;
  localparam int  RESTART_DELAYS = 12;
  localparam real RESTART_DELAY_NS [RESTART_DELAYS] = '{0.0, 1.3, 4.1, 7.9, 10.0, 13.7, 18.5, 21.1, 26.3, 29.9, 34.6, 40.0};
  localparam int  FIRST_ENTRY = 32;
  localparam int  TIMEOUT_WAITS = 128;

  logic [15:0] weight_known [256];

  function automatic logic [11:0] weight_address(int entry);
    return REG_WEIGHT0 + 12'(4 * entry);
  endfunction

  // Bound from the restart to the end of a BANK_STATUS read that shows ACCESS_STUCK = 0
  // The old acknowledge falls by the third clk edge and is seen and the request raised in 3 pclk
  // edges; the write is acknowledged by the tenth clk edge and seen in 3 pclk edges; that acknowledge
  // falls by the third clk edge and ACCESS_STUCK clears in 3 pclk edges; a poll samples every 4 pclk
  // cycles and ends 1.5 cycles after its sample. With no carrier on, no scheduler read delays the write.
  function automatic real stuck_bound();
    return 15.0 * clk_period + 15.0 * pclk_period;
  endfunction

  // Hold clk after the given number of its rising edges that follow the rise of PREADY
  task automatic stop_after_ready(int edges);
    @(posedge pready);
    repeat (edges) @(posedge clk);
    clk_hold = 1'b1;
  endtask

  // Run one stop and restart, and clear clean if the handshake stays held
  task automatic unraised_trial(input int trial, input int edges, input real delay, inout real slowest, output bit clean);
    string       name;
    string       request;
    int          read_entry;
    int          write_entry;
    int          failures_before;
    int          polls;
    logic [11:0] further_address;
    logic [15:0] fresh;
    logic [31:0] rdata;
    logic [31:0] status;
    realtime     restart;
    real         cleared;
    bit          error;

    name = $sformatf("iteration %0d (k = %0d, d = %0.1f ns)", trial, edges, delay);
    failures_before = failures;
    read_entry = FIRST_ENTRY + trial - 1;
    write_entry = FIRST_ENTRY + trial;
    fresh = weight_known[write_entry] ^ (16'($urandom) | 16'h0001);
    clean = 1'b1;

    // Read a weight, and stop clk k edges after its PREADY
    fork
      stop_after_ready(edges);
      apb_access(1'b0, weight_address(read_entry), '0, rdata, error);
    join
    if (error || rdata != 32'(signed'(weight_known[read_entry])))
      fail($sformatf("%s: read of WEIGHT[%0d] ends with PSLVERR %0d and 0x%08h, expected 0x%08h without PSLVERR", name, read_entry,
                     error, rdata, 32'(signed'(weight_known[read_entry]))));

    // Write a fresh weight, which times out
    apb_access(1'b1, weight_address(write_entry), 32'(fresh), rdata, error);
    if (!error || apb_waits != TIMEOUT_WAITS)
      fail($sformatf("%s: write of 0x%04h to WEIGHT[%0d] with clk stopped ends after %0d wait states with PSLVERR %0d, expected PSLVERR after %0d",
                     name, fresh, write_entry, apb_waits, error, TIMEOUT_WAITS));
    request = "";
    if (wfcc_eco_probe::access_probes == 1)
      request = wfcc_eco_probe::last_timeout_raised ? "raised, " : "unraised, ";

    // The request is held while clk is stopped
    apb_read(REG_BANK_STATUS, status);
    if (!status[2])
      fail($sformatf("%s: BANK_STATUS reads 0x%08h after the write to WEIGHT[%0d] timed out with clk stopped, ACCESS_STUCK should be 1",
                     name, status, write_entry));

    // Another clk-domain access ends at once
    case (trial % 3)
      0:       further_address = REG_SLOPE;
      1:       further_address = weight_address(read_entry);
      default: further_address = REG_STATUS;
    endcase
    apb_access(1'b0, further_address, '0, rdata, error);
    if (!error || apb_waits != 1 || rdata != '0)
      fail($sformatf("%s: read of 0x%03h while the timed-out write holds the handshake ends after %0d wait states with PSLVERR %0d and 0x%08h, expected PSLVERR and 0 after 1",
                     name, further_address, apb_waits, error, rdata));

    // Restart clk and wait for the held request to finish
    #(delay);
    clk_hold = 1'b0;
    restart = $realtime;
    polls = 0;
    do begin
      apb_read(REG_BANK_STATUS, status);
      polls++;
    end while (status[2] && $realtime - restart < 2.0 * stuck_bound());
    cleared = $realtime - restart;
    if (status[2]) begin
      fail($sformatf("%s: ACCESS_STUCK still 1 after %0d reads of BANK_STATUS in %0.1f ns of clk, bound %0.1f ns",
                     name, polls, cleared, stuck_bound()));
      clean = 1'b0;
      return;
    end
    if (cleared > stuck_bound())
      fail($sformatf("%s: ACCESS_STUCK falls only %0.1f ns after clk restarted, bound %0.1f ns", name, cleared, stuck_bound()));
    if (cleared > slowest)
      slowest = cleared;

    // The timed-out write has taken effect
    apb_read(weight_address(write_entry), rdata);
    if (rdata != 32'(signed'(fresh)))
      fail($sformatf("%s: WEIGHT[%0d] reads 0x%08h after the timed-out write of 0x%04h and the restart, expected 0x%08h",
                     name, write_entry, rdata, fresh, 32'(signed'(fresh))));
    weight_known[write_entry] = rdata[15:0];
    if (failures == failures_before)
      pass($sformatf("%s: %swrite of 0x%04h to WEIGHT[%0d] timed out, ACCESS_STUCK 1, 0x%03h failed at once, ACCESS_STUCK 0 %0.1f ns after the restart, weight written",
                     name, request, fresh, write_entry, further_address, cleared));
  endtask

  task automatic test_timeout_unraised();
    logic [31:0] status;
    real slowest;
    bit  clean;
    int  trial;

    // Pulse rst_n with the clocks running
    // A simulation that starts in reset gives a flip-flop behind a closed clock gate no reset edge, so
    // a random start can leave the weight memory's BIST collar enabled. This pulse resets it as silicon
    // would, and the memory models' checks are off meanwhile because the collar drops BIST_EN at random.
    checks_armed = 1'b0;
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checks_armed = 1'b1;
    for (int i = 0; i < 50; i++) begin
      apb_read(REG_BANK_STATUS, status);
      if (!status[1])
        break;
    end
    if (status[1])
      fail("BANK_STATUS.CLK_RESET stays set after the rst_n pulse");
    wait_bank_idle();

    // Known values in every weight that the sweep reads or writes
    for (int entry = FIRST_ENTRY - 1; entry < FIRST_ENTRY + STOP_EDGES * DELAYS_PER_STOP; entry++) begin
      weight_known[entry] = 16'($urandom);
      apb_write(weight_address(entry), 32'(weight_known[entry]));
    end
    note($sformatf("WEIGHT[%0d] to WEIGHT[%0d] loaded, ACCESS_STUCK bound %0.1f ns after a restart", FIRST_ENTRY - 1,
                   FIRST_ENTRY + STOP_EDGES * DELAYS_PER_STOP - 1, stuck_bound()));

    // Sweep the stop over k and the restart over d
    slowest = 0.0;
    clean = 1'b1;
    trial = 0;
    for (int edges = 0; edges < STOP_EDGES && clean; edges++) begin
      for (int i = 0; i < DELAYS_PER_STOP && clean; i++) begin
        unraised_trial(trial, edges, RESTART_DELAY_NS[(DELAYS_PER_STOP * edges + i) % RESTART_DELAYS], slowest, clean);
        trial++;
      end
    end
    if (!clean)
      note($sformatf("sweep stopped after iteration %0d, which left the handshake held", trial - 1));
    note($sformatf("%0d iterations, ACCESS_STUCK cleared at most %0.1f ns after a restart", trial, slowest));

    // Both sides of the acknowledge's fall, as the probe saw them
    if (wfcc_eco_probe::access_probes != 1)
      note($sformatf("%0d access probes in this design (flattened or a netlist), so the request's state at the time-out is not seen",
                     wfcc_eco_probe::access_probes));
    else if (wfcc_eco_probe::timeouts_unraised == 0 || wfcc_eco_probe::timeouts_raised == 0)
      fail($sformatf("the sweep timed out %0d unraised and %0d raised requests, expected both", wfcc_eco_probe::timeouts_unraised,
                     wfcc_eco_probe::timeouts_raised));
    else
      pass($sformatf("the sweep timed out %0d unraised and %0d raised requests", wfcc_eco_probe::timeouts_unraised,
                     wfcc_eco_probe::timeouts_raised));
  endtask

  // ---------------------------------------------------------------------
  // Run control

  longint watchdog_ns = 400_000;
  string  test_name = "";
  bit     powered = 1'b0;

  task automatic finish_run();
    $display("%0d checks, %0d failures, %0d packets and %0d words taken", checks, failures, packets_done, words_taken);
    if (failures > 0)
      $display("BENCH FAIL %s", first_failure);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    if (test_name != "abort_stall" && test_name != "pilot_zero" && test_name != "bist_empty" && test_name != "drop_clear" &&
        test_name != "timeout_unraised") begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end
    finding = test_name;
    note($sformatf("test %s, clk period %0.3f ns", test_name, clk_period));
    power_on();
    powered = 1'b1;
  end

  initial begin wait (powered); if (test_name == "abort_stall") begin test_abort_stall(); finish_run(); end end
  initial begin wait (powered); if (test_name == "pilot_zero")  begin test_pilot_zero();  finish_run(); end end
  initial begin wait (powered); if (test_name == "bist_empty")  begin test_bist_empty();  finish_run(); end end
  initial begin wait (powered); if (test_name == "drop_clear")  begin test_drop_clear();  finish_run(); end end
  initial begin wait (powered); if (test_name == "timeout_unraised") begin test_timeout_unraised(); finish_run(); end end

  // Stop a run that hangs
  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    finding = "watchdog";
    fail($sformatf("test %s still running after %0d ns", test_name, watchdog_ns));
    finish_run();
  end

endmodule
