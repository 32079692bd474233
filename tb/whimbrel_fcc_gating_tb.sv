// Whimbrel-FCC clock gating testbench

`timescale 1ns/1ps

package wfcc_gating_pkg;

  // Clock domains
  localparam int DOMAIN_CLK = 0;
  localparam int DOMAIN_PCLK = 1;
  localparam int DOMAIN_TCK = 2;
  localparam int DOMAINS = 3;
  localparam string DOMAIN_NAME [DOMAINS] = '{"clk", "pclk", "tck"};
  localparam string RESET_NAME [DOMAINS] = '{"rst_n", "presetn", "trst_n"};

  // Periods of the bench's clocks, which tell the domains apart
  real period [DOMAINS] = '{7.272, 20.0, 40.0};

  // Measurement window of the activity check
  bit window = 1'b0;

  // A gate below another gate sees whole periods of its domain's clock
  function automatic int domain_of(real shortest);
    real ratio;
    for (int d = 0; d < DOMAINS; d++) begin
      ratio = shortest / period[d];
      if (ratio > 0.95 && ratio - $floor(ratio + 0.5) < 0.05 && ratio - $floor(ratio + 0.5) > -0.05)
        return d;
    end
    return -1;
  endfunction

  // Drop the escape of a flattened name
  // A kept gate in a flattened netlist is named \u_output.u_ifft.u_input_gate , and its key must equal the RTL path.
  function automatic string plain(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        result = {result, path.substr(i, i)};
    return result;
  endfunction

  // Name relative to the DUT, without the bound instance
  function automatic string relative(string raw, string leaf);
    string path;
    int start;
    int stop;
    path = plain(raw);
    start = 0;
    for (int i = 0; i + 4 <= path.len(); i++) begin
      if (path.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    end
    stop = path.len() - 1;
    if (path.len() > leaf.len() + 1 && path.substr(path.len() - leaf.len() - 1, path.len() - 1) == {".", leaf})
      stop = path.len() - leaf.len() - 2;
    return path.substr(start, stop);
  endfunction

  // Join names with a separator, without the padding of a conditional string
  function automatic string append(string list, string separator, string item);
    if (list.len() == 0)
      return item;
    return {list, separator, item};
  endfunction

  function automatic string or_none(string list);
    if (list.len() == 0)
      return "none";
    return list;
  endfunction

  // One clock gate, kept up to date by its monitor
  class gate_record;
    string   path;
    bit      collar;
    real     shortest = 0.0;
    realtime last_edge = 0.0;
    bit      pulsed = 1'b0;
    bit      enable = 1'b0;
    longint  pulses = 0;
    longint  window_pulses = 0;
    longint  mark = 0;
    bit [7:0] signature = '0;
    bit [7:0] reference = '0;
    bit      referenced = 1'b0;

    function int domain();
      return domain_of(shortest);
    endfunction
  endclass

  gate_record gates [$];

  // Reset-value probes: their checks and failures
  int    probe_checks [DOMAINS] = '{0, 0, 0};
  int    probe_failures [DOMAINS] = '{0, 0, 0};
  string probe_messages [$];
  string probe_names [$];

  function automatic int domain_index(string name);
    for (int d = 0; d < DOMAINS; d++)
      if (DOMAIN_NAME[d] == name)
        return d;
    return 0;
  endfunction

endpackage

// Monitor bound into every clock gate

module wfcc_gate_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  wfcc_gating_pkg::gate_record record = new;
  logic open;

  initial begin
    record.path = wfcc_gating_pkg::relative($sformatf("%m"), "gate_monitor");
    record.collar = record.path.len() > 22 && record.path.substr(record.path.len() - 21, record.path.len() - 1) == "u_collar.u_clock_gate";
    wfcc_gating_pkg::gates.push_back(record);
  end

  // Copy the gate's latch
  always_latch begin
    if (!clk)
      open = enable | test_enable;
  end

  // Measure the clock and note whether this edge passed the gate
  always @(posedge clk) begin
    if (record.last_edge > 0.0 && ($realtime - record.last_edge < record.shortest || record.shortest == 0.0))
      record.shortest = $realtime - record.last_edge;
    record.last_edge = $realtime;
    record.pulsed = open;
  end

  always @(enable or test_enable)
    record.enable = enable | test_enable;

  // Count the pulses of the gated clock
  always @(posedge gated_clk) begin
    record.pulses++;
    if (wfcc_gating_pkg::window)
      record.window_pulses++;
  end

endmodule

// Reset-value probe, checked in the first cycle after each reset

module wfcc_reset_probe #(
  parameter string DOMAIN = "clk",
  parameter string NAMES = "",
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input logic             clk,
  input logic             reset_n,
  input logic [WIDTH-1:0] value
);

  bit    in_reset = 1'b0;
  int    domain;
  int    left;
  string path;

  // Walk the fields of NAMES from the most significant end, naming those that differ from RESET.
  // The return of top gives the bits that NAMES leaves over, which must be none.
  function automatic string differing(logic [WIDTH-1:0] seen, output int top);
    string result;
    string name;
    int    width;
    int    start;
    int    position;
    logic [WIDTH-1:0] mask;
    result = "";
    top = WIDTH - 1;
    start = 0;
    position = 0;
    while (position <= NAMES.len()) begin
      if (position == NAMES.len() || NAMES[position] == ",") begin
        if ($sscanf(NAMES.substr(start, position - 1), "%s %d", name, width) == 2 && top - width + 1 >= 0) begin
          mask = '0;
          for (int i = top - width + 1; i <= top; i++)
            mask[i] = 1'b1;
          if ((seen & mask) != (RESET & mask))
            result = wfcc_gating_pkg::append(result, ", ", $sformatf("%s 0x%0h (reset 0x%0h)", name,
                                                                     (seen & mask) >> (top - width + 1),
                                                                     (RESET & mask) >> (top - width + 1)));
          top -= width;
        end
        start = position + 1;
        while (start < NAMES.len() && NAMES[start] == " ")
          start++;
      end
      position++;
    end
    return result;
  endfunction

  initial begin
    domain = wfcc_gating_pkg::domain_index(DOMAIN);
    path = wfcc_gating_pkg::relative($sformatf("%m"), "");
    wfcc_gating_pkg::probe_names.push_back($sformatf("%s (%s): %s", path, DOMAIN, NAMES));
    void'(differing(RESET, left));
    if (left != -1)
      wfcc_gating_pkg::probe_messages.push_back($sformatf("%s: the fields of NAMES do not add up to its %0d bits", path, WIDTH));
  end

  // Check at the first edge after the reset, before that edge's update
  always @(posedge clk) begin
    if (!reset_n) begin
      in_reset = 1'b1;
    end else if (in_reset) begin
      in_reset = 1'b0;
      wfcc_gating_pkg::probe_checks[domain]++;
      if (value !== RESET) begin
        wfcc_gating_pkg::probe_failures[domain]++;
        wfcc_gating_pkg::probe_messages.push_back($sformatf("%s holds %s in the first %s cycle after its reset", path,
                                                             differing(value, left), DOMAIN));
        $display("[%0t] probe %s", $realtime, wfcc_gating_pkg::probe_messages[$]);
      end
    end
  end

endmodule

module whimbrel_fcc_gating_tb;

  import wfcc_tb_pkg::*;
  import wfcc_tb_faults::*;
  import wfcc_gating_pkg::*;

  // Case file limits
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_WRITES = 1024;
  localparam int MAX_BLOCKS = 512;
  localparam int MAX_PACKET = 64;

  // Stream sink modes
  localparam int READY_OFF = 0;
  localparam int READY_RANDOM = 1;

  // Activity window, in blocks of 256 cycles from the first sample
  localparam int WINDOW_FROM = 8;
  localparam int WINDOW_BLOCKS = 32;

  // Margin added to a measured duty to give its ceiling
  localparam real DUTY_MARGIN = 0.03;

  // Cycles recorded after a reset for the enable signatures
  localparam int SIGNATURE_CYCLES = 8;

  // Memory tested while trst_n aborts a BIST run (u_out_mem0)
  localparam logic [10:0] BIST_MEMORY = 11'h080;

  // Clocks
  real  clk_period = 7.272;
  real  pclk_period = 20.0;
  real  tck_period = 40.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  // Ports, with the resets asserted by an edge so that they act before the first clock edge
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        trst_n = 1'b1;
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
  // Gate monitors and reset-value probes

  bind wfcc_clock_gate wfcc_gate_monitor gate_monitor (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Sample numbering, frames and the overlap buffer's ports
  bind wfcc_capture wfcc_reset_probe #(
    .DOMAIN ("clk"),
    .NAMES  ("adc_valid_q 1, accepted 1, sample_index 10, primed 1, hold_valid 1, write_even 1, write_odd 1, frame_position 8, block_pending 1, block_active 1, block_count 3, read_address 8, read_valid 2, read_first 2, smp_valid 1, smp_first 1"),
    .WIDTH  (43),
    .RESET  ('0)
  ) reset_probe (
    .clk     (clk),
    .reset_n (dp_rst_n),
    .value   ({adc_valid_q, accepted, sample_index, primed, hold_valid, write_even, write_odd, frame_position, block_pending,
               block_active, block_count, read_address, read_valid, read_first, smp_valid, smp_first})
  );

  // FFT input frame and each stage's frame
  bind wfcc_fft wfcc_reset_probe #(
    .DOMAIN ("clk"),
    .NAMES  ("position 8, valid 1"),
    .WIDTH  (9),
    .RESET  ('0)
  ) reset_probe (
    .clk     (clk),
    .reset_n (dp_rst_n),
    .value   ({position[0], valid[0]})
  );

  bind wfcc_fft_frame wfcc_reset_probe #(
    .DOMAIN ("clk"),
    .NAMES  ("out_position 8, out_valid 1"),
    .WIDTH  (9),
    .RESET  ('0)
  ) reset_probe (
    .clk     (clk),
    .reset_n (dp_rst_n),
    .value   ({out_position, out_valid})
  );

  // Bin buffer halves
  bind wfcc_bin_buffer wfcc_reset_probe #(
    .DOMAIN ("clk"),
    .NAMES  ("write_valid 1, write_last 1, write_half 1, read_half 1, full 2, read_select 2"),
    .WIDTH  (8),
    .RESET  ('0)
  ) reset_probe (
    .clk     (clk),
    .reset_n (dp_rst_n),
    .value   ({write_valid, write_last, write_half, read_half, full, read_select})
  );

  // Block counter (BLOCKS), carrier state and read tags
  bind wfcc_bin_scheduler wfcc_reset_probe #(
    .DOMAIN ("clk"),
    .NAMES  ("cfg_valid_q 1, weights_valid_q 1, stop_q 1, busy 1, holdoff 1, tail 1, done_pending 1, blk_done 1, slope_fresh 1, remaining 4, blocks 32, bin_rd_en 1, bin_rd_addr 8, tag_pilot 1, tag_bin 1, tag_first 1, tag_last 1, tag_cross 1, tag_negate 1, tag_carrier 2, tag_size 3, tag_index 4, final_index 4, current_start 8, last_size 3, gap_count 5, path_idle 1, block_cycle 8"),
    .WIDTH  (98),
    .RESET  ({81'd0, 3'd2, 5'h1F, 1'b0, 8'd0})
  ) reset_probe (
    .clk     (clk),
    .reset_n (dp_rst_n),
    .value   ({cfg_valid_q, weights_valid_q, stop_q, busy, holdoff, tail, done_pending, blk_done, slope_fresh, remaining, blocks,
               bin_rd_en, bin_rd_addr, tag_pilot, tag_bin, tag_first, tag_last, tag_cross, tag_negate, tag_carrier, tag_size,
               4'(tag_index), 4'(final_index), current_start, last_size, 5'(gap_count), path_idle, block_cycle})
  );

  // Phase loop: SLOPE and its integrator start from 0
  bind wfcc_phase_loop wfcc_reset_probe #(
    .DOMAIN ("clk"),
    .NAMES  ("error_valid 1, integrator_valid 1, slope_done 1, integrator 32, slope 24"),
    .WIDTH  (59),
    .RESET  ('0)
  ) reset_probe (
    .clk     (clk),
    .reset_n (dp_rst_n),
    .value   ({error_valid, integrator_valid, slope_done, integrator, slope})
  );

  // Rotator tag pipes
  bind wfcc_rotator wfcc_reset_probe #(
    .DOMAIN ("clk"),
    .NAMES  ("valid_pipe 11, first_pipe 11, last_pipe 11, carrier_pipe 22, size_pipe 33, pilot_pipe 8, cross_pipe 3"),
    .WIDTH  (99),
    .RESET  ('0)
  ) reset_probe (
    .clk     (clk),
    .reset_n (dp_rst_n),
    .value   ({valid_pipe, first_pipe, last_pipe, carrier_pipe, size_pipe, pilot_pipe, cross_pipe})
  );

  // IFFT input, descriptor queue and output registers
  bind wfcc_ifft wfcc_reset_probe #(
    .DOMAIN ("clk"),
    .NAMES  ("input_valid 1, input_first 1, input_last 1, input_carrier 2, input_size 3, |input_inject 1, descriptor_write 1, descriptor_read 1, descriptor_count 2, final_count 4, block_carrier 2, block_size 3, out_valid 1, out_position 4, out_last 1, out_carrier 2, out_size 3"),
    .WIDTH  (33),
    .RESET  ('0)
  ) reset_probe (
    .clk     (clk),
    .reset_n (dp_rst_n),
    .value   ({input_valid, input_first, input_last, input_carrier, input_size, |input_inject, descriptor_write, descriptor_read,
               descriptor_count, 4'(final_count), block_carrier, block_size, out_valid, 4'(out_position), out_last, out_carrier,
               out_size})
  );

  // IFFT stages, whose widths follow each stage's delay
  bind wfcc_ifft_stage wfcc_reset_probe #(
    .DOMAIN ("clk"),
    .NAMES  ("|count 1, |valid_line 1, |first_line 1"),
    .WIDTH  (3),
    .RESET  ('0)
  ) reset_probe (
    .clk     (clk),
    .reset_n (dp_rst_n),
    .value   ({|count, |valid_line, |first_line})
  );

  // Output buffers, their queues and DROPn
  bind wfcc_out_buffer wfcc_reset_probe #(
    .DOMAIN ("clk"),
    .NAMES  ("accept 1, drop_count 16, mem_wr_en 1, write_base 8, read_pointer 8, used 9, queued 5, queue_write 4, queue_read 4"),
    .WIDTH  (56),
    .RESET  ('0)
  ) reset_probe (
    .clk     (clk),
    .reset_n (dp_rst_n),
    .value   ({accept, drop_count, mem_wr_en, write_base, read_pointer, used, queued, queue_write, queue_read})
  );

  // Stream arbiter and the output slice (TVALID, TLAST, TDEST)
  bind wfcc_stream_arbiter wfcc_reset_probe #(
    .DOMAIN ("clk"),
    .NAMES  ("active 1, current 2, last_sent 2, remaining 4, read_request 4, read_last 1, fetch_valid 1, fetch_last 1, fetch_carrier 2, return_valid 1, return_last 1, return_carrier 2, hold_count 2, hold_write 1, hold_read 1, main_valid 1, skid_valid 1, main_tag 3"),
    .WIDTH  (31),
    .RESET  ({3'd0, 2'd3, 26'd0})
  ) reset_probe (
    .clk     (clk),
    .reset_n (dp_rst_n),
    .value   ({active, current, last_sent, 4'(remaining), read_request, read_last, fetch_valid, fetch_last, fetch_carrier,
               return_valid, return_last, return_carrier, hold_count, hold_write, hold_read, main_valid, skid_valid, main_tag})
  );

  // BIST collars, behind the collar gates
  bind wfcc_bist_collar wfcc_reset_probe #(
    .DOMAIN ("clk"),
    .NAMES  ("bist_q 16, read_d1 1, read_d2 1, expect_d1 1, expect_d2 1, fail 1"),
    .WIDTH  (21),
    .RESET  ('0)
  ) reset_probe (
    .clk     (clk),
    .reset_n (rst_n),
    .value   ({bist_q, read_d1, read_d2, expect_d1, expect_d2, fail})
  );

  // clk copy of the configuration bank and the weights-valid flag
  bind wfcc_clk_ctrl wfcc_reset_probe #(
    .DOMAIN ("clk"),
    .NAMES  ("pclk_down 1, bank_taken 1, cfg_copy 89, weights_valid_copy 1, cfg 89, weights_valid 1, access_state 3, access_weight 1, withdrawn 1, wt_req 1, wt_write 1, wt_addr 8, wt_wdata 16, restart_delay 1"),
    .WIDTH  (214),
    .RESET  ({2'd0, 77'd0, {4{3'd2}}, 1'b0, 77'd0, {4{3'd2}}, 1'b0, 32'd0})
  ) reset_probe (
    .clk     (clk),
    .reset_n (clk_rst_n),
    .value   ({pclk_down, bank_taken, cfg_copy, weights_valid_copy, cfg, weights_valid, 3'(access_state), access_weight,
               withdrawn, wt_req, wt_write, wt_addr, wt_wdata, restart_delay})
  );

  bind wfcc_clk_ctrl wfcc_reset_probe #(
    .DOMAIN ("clk"),
    .NAMES  ("bank_ack 1, cfg_valid_copy 1, cfg_valid 1, acc_ack 1"),
    .WIDTH  (4),
    .RESET  ('0)
  ) handshake_probe (
    .clk     (clk),
    .reset_n (handshake_rst_n),
    .value   ({bank_ack, cfg_valid_copy, cfg_valid, acc_ack})
  );

  // BIST sequencer
  bind wfcc_bist_seq wfcc_reset_probe #(
    .DOMAIN ("clk"),
    .NAMES  ("settle 2, armed 1, idle_seen 3, all_idle 1, fail_seen 11, state 4, selected 11, complete 1, port_b 1, count 3, idle_run 3, element 3, address 8, second 1, stop_req 1, bist_restart 1, bist_done 1, bist_result 11, bus_hold 1, bus_en 1, bus_clear 1, bus_port_b 1, bus_men 11, bus_wen 1, bus_ren 1, bus_addr 8, bus_data 1, bist_bus 176"),
    .WIDTH  (269),
    .RESET  ('0)
  ) reset_probe (
    .clk     (clk),
    .reset_n (clk_rst_n),
    .value   ({settle, armed, idle_seen, all_idle, fail_seen, 4'(state), selected, complete, port_b, count, idle_run, element,
               address, second, stop_req, bist_restart, bist_done,
               bist_result, bus_hold, bus_en, bus_clear, bus_port_b, bus_men, bus_wen, bus_ren, bus_addr, bus_data, bist_bus})
  );

  // APB register bank and the APB side of the handshakes
  bind wfcc_apb_regs wfcc_reset_probe #(
    .DOMAIN ("pclk"),
    .NAMES  ("clk_down 1, bank 89, bank_state 2, dirty 1, token_pending 1, pready 1, pslverr 1, prdata 32, waiting 1, raised 1, stuck 1, timer 7"),
    .WIDTH  (138),
    .RESET  ({78'd0, {4{3'd2}}, 48'd0})
  ) reset_probe (
    .clk     (pclk),
    .reset_n (p_rst_n),
    .value   ({clk_down, bank, 2'(bank_state), dirty, token_pending, pready, pslverr, prdata, waiting, raised, stuck, timer})
  );

  bind wfcc_apb_regs wfcc_reset_probe #(
    .DOMAIN ("pclk"),
    .NAMES  ("bank_req 1, acc_req 1"),
    .WIDTH  (2),
    .RESET  ('0)
  ) handshake_probe (
    .clk     (pclk),
    .reset_n (handshake_rst_n),
    .value   ({bank_req, acc_req})
  );

  // A clk reset ends a held access and a pending command on the APB side
  bind wfcc_apb_regs wfcc_reset_probe #(
    .DOMAIN ("pclk"),
    .NAMES  ("token_pending 1, waiting 1, raised 1, stuck 1"),
    .WIDTH  (4),
    .RESET  ('0)
  ) clk_reset_probe (
    .clk     (pclk),
    .reset_n (p_rst_n & ~clk_down),
    .value   ({token_pending, waiting, raised, stuck})
  );

  // TAP: Test-Logic-Reset, IDCODE, BIST start cleared, TDO_EN low
  bind wfcc_tap wfcc_reset_probe #(
    .DOMAIN ("tck"),
    .NAMES  ("state 4, ir 4, bist_start 1, bist_select 11, tdo 1, tdo_en 1"),
    .WIDTH  (22),
    .RESET  ({4'd0, 4'h1, 14'd0})
  ) reset_probe (
    .clk     (tck),
    .reset_n (t_rst_n),
    .value   ({4'(state), ir, bist_start, bist_select, tdo, tdo_en})
  );

  // ---------------------------------------------------------------------
  // Clock generators

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    period[DOMAIN_CLK] = clk_period;
    #1.37;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.71;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  initial begin
    #11.13;
    forever #(tck_period / 2.0) tck = ~tck;
  end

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

  // Report the probes' findings as failures of the bench
  function automatic void collect_probes();
    while (probe_messages.size() > 0)
      fail(probe_messages.pop_front());
  endfunction

  // ---------------------------------------------------------------------
  // Reset state as each domain sees it

  int clk_edges_out = 0;
  int pclk_edges_out = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clk_edges_out <= 0;
    else if (clk_edges_out < 2)
      clk_edges_out <= clk_edges_out + 1;
  end

  always @(posedge pclk or negedge presetn) begin
    if (!presetn)
      pclk_edges_out <= 0;
    else if (pclk_edges_out < 2)
      pclk_edges_out <= pclk_edges_out + 1;
  end

  wire clk_live = rst_n && clk_edges_out == 2;
  wire pclk_live = presetn && pclk_edges_out == 2;

  // ---------------------------------------------------------------------
  // Case data

  string case_dir = "tests/cases";

  logic [31:0] info [32];
  logic [31:0] adc_mem [MAX_SAMPLES];
  logic [43:0] cfg_a [MAX_WRITES];
  logic [31:0] word_buf [MAX_WORDS];
  logic [31:0] out_a [4][MAX_WORDS];
  logic [31:0] slope_mem [MAX_BLOCKS];

  int n_samples;
  int n_blocks;
  int n_cfg_a;
  int words_a [4];
  int len_a [4];
  logic [31:0] final_slope;
  int ifft_log2;

  logic [31:0] regs_a [16];

  localparam logic [31:0] MISSING_WORD = 32'hDEAD_BEEF;

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Read one hex file of 32-bit words into word_buf
  task automatic read_words(string name, int count);
    if (!file_exists(name)) begin
      fail($sformatf("case file %s is missing", name));
      return;
    end
    if (count > MAX_WORDS) begin
      fail($sformatf("case file %s holds %0d words, more than the bench's %0d", name, count, MAX_WORDS));
      return;
    end
    for (int i = 0; i < MAX_WORDS; i++)
      word_buf[i] = MISSING_WORD;
    $readmemh(name, word_buf);
    if (count > 0 && word_buf[count-1] === MISSING_WORD)
      fail($sformatf("case file %s has fewer than %0d words", name, count));
  endtask

  function automatic int carrier_len(logic [31:0] value);
    if (!value[0])
      return 0;
    return (1 << int'(value[10:8])) / 2;
  endfunction

  // CARRIERn as it reads back, with SIZE limited to 2 ... log2 IFFT_POINTS
  function automatic logic [31:0] limit_carrier(logic [31:0] value);
    int size;
    size = int'(value[10:8]);
    if (size < 2)
      size = 2;
    if (size > ifft_log2)
      size = ifft_log2;
    return {8'h00, value[23:16], 5'h00, 3'(size), 7'h00, value[0]};
  endfunction

  // Bank register as it reads back
  function automatic logic [31:0] register_view(logic [11:0] addr, logic [31:0] value);
    case (addr)
      REG_CTRL:      return value & 32'h0000_0001;
      REG_PILOT:     return value & 32'h0000_00FF;
      REG_GAIN:      return value & 32'h0000_0F0F;
      REG_SLOPE_SET: return value & 32'h00FF_FFFF;
      default:       return limit_carrier(value);
    endcase
  endfunction

  // Load cases in one process, because Verilator repeats a task's code at every call
  bit    load_go = 1'b0;
  bit    load_done = 1'b0;
  string load_name;

  initial begin
    forever begin
      wait (load_go);
      read_case(load_name);
      load_done = 1'b1;
      wait (!load_go);
      load_done = 1'b0;
    end
  end

  task automatic load_case(string name);
    load_name = name;
    load_go = 1'b1;
    wait (load_done);
    load_go = 1'b0;
    wait (!load_done);
  endtask

  task automatic read_case(string name);
    string base;
    logic [11:0] addr;
    base = {case_dir, "/", name};
    note($sformatf("loading case %s", base));

    for (int i = 0; i < 32; i++)
      info[i] = '0;
    if (!file_exists({base, ".info.hex"})) begin
      fail($sformatf("case file %s.info.hex is missing", base));
      return;
    end
    $readmemh({base, ".info.hex"}, info);
    n_samples = int'(info[0]);
    n_cfg_a = int'(info[9]);
    n_blocks = int'(info[11]);
    final_slope = info[12];
    for (int c = 0; c < 4; c++)
      words_a[c] = int'(info[1 + c]);
    if (n_samples < 256 || n_samples > MAX_SAMPLES || n_blocks != (n_samples - 256) / 128 + 1 || n_blocks > MAX_BLOCKS) begin
      fail($sformatf("case %s: %0d samples and %0d blocks do not fit", name, n_samples, n_blocks));
      return;
    end
    if (n_cfg_a < 1 || n_cfg_a > MAX_WRITES) begin
      fail($sformatf("case %s: %0d register writes", name, n_cfg_a));
      return;
    end

    // Stimulus
    for (int i = 0; i < MAX_SAMPLES; i++)
      adc_mem[i] = MISSING_WORD;
    if (!file_exists({base, ".adc.hex"}))
      fail($sformatf("case file %s.adc.hex is missing", base));
    $readmemh({base, ".adc.hex"}, adc_mem);
    if (adc_mem[n_samples-1] === MISSING_WORD || adc_mem[n_samples-1][31:24] != 8'h00)
      fail($sformatf("case file %s.adc.hex does not hold %0d samples of 24 bits", base, n_samples));

    // Configuration writes, ending with the WEIGHTS_VALID command
    for (int i = 0; i < MAX_WRITES; i++)
      cfg_a[i] = '1;
    if (!file_exists({base, ".cfg.hex"}))
      fail($sformatf("case file %s.cfg.hex is missing", base));
    $readmemh({base, ".cfg.hex"}, cfg_a);
    if (cfg_a[n_cfg_a-1] === '1 || cfg_a[n_cfg_a-1][43:32] != REG_COMMAND || !cfg_a[n_cfg_a-1][0])
      fail($sformatf("case file %s.cfg.hex does not end its %0d writes with the WEIGHTS_VALID command", base, n_cfg_a));

    // Register image of configuration A
    for (int i = 0; i < 16; i++)
      regs_a[i] = '0;
    for (int c = 0; c < 4; c++)
      regs_a[(REG_CARRIER0 >> 2) + c] = 32'h0000_0200;
    for (int i = 0; i < n_cfg_a; i++) begin
      addr = cfg_a[i][43:32];
      if (addr < 12'h040)
        regs_a[addr >> 2] = cfg_a[i][31:0];
    end

    // The widest carrier in the expected words gives log2 IFFT_POINTS
    ifft_log2 = 2;
    for (int c = 0; c < 4; c++)
      for (int m = 2; m <= 7; m++)
        if (words_a[c] == n_blocks << (m - 1) && m > ifft_log2)
          ifft_log2 = m;
    for (int c = 0; c < 4; c++)
      regs_a[(REG_CARRIER0 >> 2) + c] = limit_carrier(regs_a[(REG_CARRIER0 >> 2) + c]);

    // Expected words and slopes
    for (int c = 0; c < 4; c++) begin
      len_a[c] = carrier_len(regs_a[(REG_CARRIER0 >> 2) + c]);
      if (words_a[c] != len_a[c] * n_blocks)
        fail($sformatf("case %s: carrier %0d has %0d words, its setting gives %0d blocks of %0d", name, c, words_a[c], n_blocks, len_a[c]));
      if (words_a[c] > 0) begin
        read_words($sformatf("%s.out%0d.hex", base, c), words_a[c]);
        for (int i = 0; i < words_a[c]; i++)
          out_a[c][i] = word_buf[i];
      end
    end
    read_words({base, ".slope.hex"}, n_blocks);
    for (int i = 0; i < n_blocks; i++)
      slope_mem[i] = word_buf[i];
    if (slope_mem[n_blocks-1] != final_slope)
      fail($sformatf("case %s: info[12] 0x%08h differs from the last slope 0x%08h", name, final_slope, slope_mem[n_blocks-1]));
    note($sformatf("case %s: %0d samples, %0d blocks, %0d writes, block lengths %0d %0d %0d %0d",
                   name, n_samples, n_blocks, n_cfg_a, len_a[0], len_a[1], len_a[2], len_a[3]));
  endtask

  // ---------------------------------------------------------------------
  // Stream checker

  logic [31:0] packet_words [MAX_PACKET];
  int          packet_len = 0;
  int          packet_dest = 0;
  logic [31:0] block_words [MAX_PACKET];
  int          block_len = 0;

  int  next_block [4];
  int  got_blocks [4];
  bit  framing_only = 1'b0;
  bit  expect_silence = 1'b0;
  int  blocks_seen = 0;
  int  blocks_checked = 0;
  int  words_taken = 0;
  int  packets_cut = 0;
  longint cycle = 0;

  function automatic void checker_restart();
    for (int c = 0; c < 4; c++) begin
      next_block[c] = 0;
      got_blocks[c] = 0;
    end
    packet_len = 0;
  endfunction

  initial checker_restart();

  function automatic bit block_matches(int c, int index);
    if (len_a[c] == 0 || block_len != len_a[c] || index < 0 || index >= n_blocks)
      return 1'b0;
    for (int i = 0; i < block_len; i++)
      if (block_words[i] != out_a[c][index * block_len + i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Judge one complete packet of carrier c against the model
  function automatic void check_block(int c);
    int index;
    index = next_block[c];

    if (framing_only) begin
      if (block_len != len_a[c])
        fail($sformatf("carrier %0d sent a block of %0d words, its setting gives %0d", c, block_len, len_a[c]));
      got_blocks[c]++;
      return;
    end

    if (!block_matches(c, index)) begin
      if (len_a[c] == 0)
        fail($sformatf("carrier %0d sent a block of %0d words, it must send nothing", c, block_len));
      else if (block_len != len_a[c])
        fail($sformatf("carrier %0d block %0d has %0d words, expected %0d", c, index, block_len, len_a[c]));
      else if (index >= n_blocks)
        fail($sformatf("carrier %0d block %0d is beyond the %0d blocks of the case", c, index, n_blocks));
      else
        for (int i = 0; i < block_len; i++)
          if (block_words[i] != out_a[c][index * block_len + i]) begin
            fail($sformatf("carrier %0d block %0d word %0d is 0x%08h, the model gives 0x%08h", c, index, i, block_words[i],
                           out_a[c][index * block_len + i]));
            break;
          end
      next_block[c] = index + 1;
      return;
    end

    next_block[c] = index + 1;
    got_blocks[c]++;
    blocks_checked++;
    pass($sformatf("carrier %0d block %0d (%0d words)", c, index, block_len));
  endfunction

  function automatic void take_word(logic [31:0] data, logic last, logic [1:0] dest);
    words_taken++;
    if (expect_silence)
      fail($sformatf("word 0x%08h of carrier %0d sent while the stream must be empty", data, dest));
    if (packet_len == 0)
      packet_dest = int'(dest);
    else if (int'(dest) != packet_dest)
      fail($sformatf("TDEST changed from %0d to %0d inside a packet", packet_dest, dest));
    if (packet_len >= MAX_PACKET) begin
      fail($sformatf("packet of carrier %0d is longer than %0d words", packet_dest, MAX_PACKET));
      packet_len = 0;
    end
    packet_words[packet_len++] = data;
    if (last) begin
      block_words = packet_words;
      block_len = packet_len;
      blocks_seen++;
      packet_len = 0;
      check_block(packet_dest);
    end
  endfunction

  // A clk reset cuts the packet and restarts the datapath
  always @(negedge rst_n) begin
    if (packet_len > 0)
      packets_cut++;
    checker_restart();
  end

  // ---------------------------------------------------------------------
  // Stream sink, stability check and ADC feeder, all on the falling edge

  int ready_mode = READY_OFF;
  int ready_percent = 100;
  bit ready_hold = 1'b0;
  bit stalled = 1'b0;
  bit beat_since_reset = 1'b0;
  logic [34:0] stalled_beat = '0;

  bit feed_on = 1'b0;
  bit feed_start_req = 1'b0;
  bit feed_stop_req = 1'b0;
  int feed_index = 0;
  bit feed_sent = 1'b0;

  always @(negedge clk) begin
    cycle++;

    // TLAST and TDEST rest at 0 from the clk reset until the first beat
    if (!rst_n)
      beat_since_reset = 1'b0;
    else if (clk_live && !beat_since_reset && !m_axis_tvalid && {m_axis_tlast, m_axis_tdest} != 3'b000)
      fail($sformatf("TLAST %b and TDEST %0d before the first beat after reset", m_axis_tlast, m_axis_tdest));

    // Outputs hold while a beat waits for TREADY
    if (clk_live && stalled) begin
      if (!m_axis_tvalid)
        fail("TVALID fell without a handshake");
      else if ({m_axis_tlast, m_axis_tdest, m_axis_tdata} != stalled_beat)
        fail($sformatf("stream outputs changed without a handshake: 0x%09h to 0x%09h",
                       stalled_beat, {m_axis_tlast, m_axis_tdest, m_axis_tdata}));
    end

    // TREADY is held low while the enables after a reset are recorded
    if (ready_hold)
      m_axis_tready = 1'b0;
    else if (ready_mode == READY_RANDOM)
      m_axis_tready = $urandom_range(99) < ready_percent;
    else
      m_axis_tready = 1'b0;

    // Beat taken by the next rising edge
    if (clk_live && m_axis_tvalid && m_axis_tready) begin
      take_word(m_axis_tdata, m_axis_tlast, m_axis_tdest);
      beat_since_reset = 1'b1;
    end
    stalled = clk_live && m_axis_tvalid && !m_axis_tready;
    stalled_beat = {m_axis_tlast, m_axis_tdest, m_axis_tdata};

    // ADC samples, one every other cycle
    if (feed_sent)
      feed_index++;
    if (feed_stop_req) begin
      feed_stop_req = 1'b0;
      feed_on = 1'b0;
      feed_sent = 1'b0;
      adc_valid = 1'b0;
    end else if (feed_start_req) begin
      feed_start_req = 1'b0;
      feed_on = 1'b1;
      feed_index = 0;
      feed_sent = 1'b1;
      adc_valid = 1'b1;
      {adc_i, adc_q} = adc_mem[0][23:0];
    end else if (feed_sent) begin
      feed_sent = 1'b0;
      adc_valid = 1'b0;
      {adc_i, adc_q} = 24'($urandom);
    end else if (feed_on && feed_index < n_samples) begin
      feed_sent = 1'b1;
      adc_valid = 1'b1;
      {adc_i, adc_q} = adc_mem[feed_index][23:0];
    end else begin
      adc_valid = 1'b0;
      {adc_i, adc_q} = 24'($urandom);
    end
  end

  // ---------------------------------------------------------------------
  // Clock helpers

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic domain_edge(int domain);
    case (domain)
      DOMAIN_CLK:  @(posedge clk);
      DOMAIN_PCLK: @(posedge pclk);
      default:     @(posedge tck);
    endcase
  endtask

  // Start the stimulus from sample 0 in the next cycle
  task automatic feed_start();
    @(posedge clk);
    feed_start_req = 1'b1;
    @(posedge clk);
  endtask

  task automatic feed_stop();
    @(posedge clk);
    feed_stop_req = 1'b1;
    @(posedge clk);
  endtask

  // Wait until every carrier has passed block count - 1, failing when blocks stop coming
  task automatic wait_stream(int count);
    bit waiting;
    int idle;
    int progress;
    idle = 0;
    progress = blocks_seen;
    forever begin
      waiting = 1'b0;
      for (int c = 0; c < 4; c++)
        if (len_a[c] > 0 && next_block[c] < count)
          waiting = 1'b1;
      if (!waiting)
        break;
      if (blocks_seen != progress) begin
        progress = blocks_seen;
        idle = 0;
      end
      if (idle >= 12 * 256) begin
        fail($sformatf("stream stalled waiting for block %0d: next blocks %0d %0d %0d %0d, none for %0d cycles",
                       count - 1, next_block[0], next_block[1], next_block[2], next_block[3], idle));
        return;
      end
      clk_cycles(16);
      idle += 16;
    end
  endtask

  // Every carrier has sent every block of the case, each equal to the model
  task automatic expect_all_blocks(string name);
    bit complete;
    complete = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (len_a[c] > 0 && (next_block[c] != n_blocks || got_blocks[c] != n_blocks)) begin
        fail($sformatf("%s: carrier %0d sent %0d of %0d blocks", name, c, got_blocks[c], n_blocks));
        complete = 1'b0;
      end
    end
    if (complete)
      pass($sformatf("%s: every carrier sent all %0d blocks, each equal to the model", name, n_blocks));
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

  initial begin
    int waits;
    forever begin
      wait (apb_go);
      waits = 0;

      // Setup phase
      @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = apb_request_write;
      paddr = apb_request_addr;
      pwdata = apb_request_write ? apb_request_data : $urandom;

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
      if (waits < 1)
        fail($sformatf("APB access to 0x%03h has no wait state", apb_request_addr));
      if ((apb_request_write || apb_response_error) && apb_response_data != '0)
        fail($sformatf("PRDATA is 0x%08h on a %s to 0x%03h", apb_response_data,
                       apb_response_error ? "failed access" : "write", apb_request_addr));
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

  // ---------------------------------------------------------------------
  // Configuration

  localparam int PART_REGISTERS = 1;
  localparam int PART_WEIGHTS = 2;
  localparam int PART_COMMAND = 4;
  localparam int PART_ALL = 7;

  localparam logic [11:0] BANK_ADDR [8] = '{12'h004, 12'h008, 12'h00C, 12'h010, 12'h020, 12'h024, 12'h028, 12'h02C};
  localparam string       BANK_NAME [8] = '{"CTRL", "PILOT", "GAIN", "SLOPE_SET", "CARRIER0", "CARRIER1", "CARRIER2", "CARRIER3"};

  // Write the selected parts of configuration A in file order, from one process
  bit config_go = 1'b0;
  bit config_done = 1'b0;
  int config_parts;

  initial begin
    logic [11:0] addr;
    int kind;
    forever begin
      wait (config_go);
      for (int i = 0; i < n_cfg_a; i++) begin
        addr = cfg_a[i][43:32];
        kind = addr >= REG_WEIGHT0 ? PART_WEIGHTS : addr == REG_COMMAND ? PART_COMMAND : PART_REGISTERS;
        if ((config_parts & kind) != 0)
          apb_write(addr, cfg_a[i][31:0]);
      end
      config_done = 1'b1;
      wait (!config_go);
      config_done = 1'b0;
    end
  end

  task automatic write_config(int parts);
    config_parts = parts;
    config_go = 1'b1;
    wait (config_done);
    config_go = 1'b0;
    wait (!config_done);
  endtask

  // Write every bank register with its reset value
  task automatic write_defaults();
    for (int i = 0; i < 8; i++)
      apb_write(BANK_ADDR[i], i >= 4 ? 32'h0000_0200 : 32'h0);
  endtask

  task automatic wait_ready();
    wait_status(32'h3, 32'h3, 400, "BANK_VALID and WEIGHTS_VALID");
  endtask

  task automatic expect_bank(string when);
    for (int i = 0; i < 8; i++)
      apb_expect(BANK_ADDR[i], register_view(BANK_ADDR[i], regs_a[BANK_ADDR[i] >> 2]), {BANK_NAME[i], " ", when});
  endtask

  task automatic expect_reset_registers(string when);
    apb_expect(REG_ID, ID_VALUE, {"ID ", when});
    for (int i = 0; i < 8; i++)
      apb_expect(BANK_ADDR[i], i >= 4 ? 32'h0000_0200 : 32'h0, {BANK_NAME[i], " ", when});
    apb_expect(REG_COMMAND, '0, {"COMMAND ", when});
  endtask

  // Restart the stimulus from sample 0 once the weights are valid again
  task automatic replay();
    feed_stop();
    write_config(PART_COMMAND);
    wait_ready();
    checker_restart();
    feed_start();
  endtask

  // ---------------------------------------------------------------------
  // TAP driver

  task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value, output bit enable_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    enable_value = tdo_en;
  endtask

  // Shift from Run-Test/Idle through Shift-xR and back, in one process
  bit          tap_go = 1'b0;
  bit          tap_done = 1'b0;
  bit          tap_request_instruction;
  int          tap_request_length;
  logic [63:0] tap_request_data;
  logic [63:0] tap_response_data;

  initial begin
    bit out_bit;
    bit enable;
    forever begin
      wait (tap_go);
      tap_response_data = '0;
      tap_clock(1'b1, 1'b0, out_bit, enable);
      if (enable)
        fail("TDO_EN is 1 outside a shift state");
      if (tap_request_instruction)
        tap_clock(1'b1, 1'b0, out_bit, enable);
      tap_clock(1'b0, 1'b0, out_bit, enable);
      tap_clock(1'b0, 1'b0, out_bit, enable);
      for (int i = 0; i < tap_request_length; i++) begin
        tap_clock(i == tap_request_length - 1, tap_request_data[i], out_bit, enable);
        tap_response_data[i] = out_bit;
        if (!enable)
          fail($sformatf("TDO_EN is 0 in Shift-%s", tap_request_instruction ? "IR" : "DR"));
      end
      tap_clock(1'b1, 1'b0, out_bit, enable);
      tap_clock(1'b0, 1'b0, out_bit, enable);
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

  // The bypass register delays TDI by one bit, where IDCODE would return its own value
  task automatic expect_bypass(string when);
    logic [63:0] data;
    logic [15:0] pattern;
    pattern = 16'hB5C3;
    tap_shift(1'b0, 16, 64'(pattern), data);
    if (data[15:0] != {pattern[14:0], 1'b0})
      fail($sformatf("data register %s returns 0x%04h for 0x%04h, BYPASS returns 0x%04h", when, data[15:0], pattern,
                     {pattern[14:0], 1'b0}));
    else
      pass($sformatf("BYPASS still selected %s", when));
  endtask

  // ---------------------------------------------------------------------
  // Resets at the specification's minimum lengths

  task automatic pulse_rst_n_now();
    rst_n = 1'b0;
    feed_stop_req = 1'b1;
    @(negedge clk);
    if (m_axis_tvalid)
      fail("TVALID is 1 during rst_n");
    repeat (2) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn_now();
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #(pclk_period * 0.3);
    presetn = 1'b1;
  endtask

  task automatic pulse_trst_now();
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #(tck_period * 0.3);
    trst_n = 1'b1;
  endtask

  task automatic pulse_reset(int domain);
    case (domain)
      DOMAIN_CLK:  pulse_rst_n_now();
      DOMAIN_PCLK: pulse_presetn_now();
      default:     pulse_trst_now();
    endcase
  endtask

  // Wait until the clk domain is out of reset and the APB side has seen it
  task automatic wait_clk_live();
    logic [31:0] data;
    while (!clk_live)
      @(posedge clk);
    for (int i = 0; i < 50; i++) begin
      apb_read(REG_BANK_STATUS, data);
      if (!data[1])
        return;
    end
    fail("BANK_STATUS.CLK_RESET stays set after rst_n");
  endtask

  task automatic power_on();
    #0.1;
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
    wait_clk_live();
    checks_armed = 1'b1;
    foreach (gates[i])
      gates[i].pulses = 0;
    note($sformatf("resets released, %0d clock gates and %0d reset-value probes found", gates.size(), probe_names.size()));
    foreach (probe_names[i])
      note({"probe ", probe_names[i]});
  endtask

  // ---------------------------------------------------------------------
  // Gate state

  function automatic int gate_count(int domain);
    int count;
    count = 0;
    foreach (gates[i])
      if (!gates[i].collar && gates[i].domain() == domain)
        count++;
    return count;
  endfunction

  // Gates that pass this edge or the next
  function automatic int gates_on(int domain);
    int count;
    count = 0;
    foreach (gates[i])
      if (!gates[i].collar && gates[i].domain() == domain && (gates[i].pulsed || gates[i].enable))
        count++;
    return count;
  endfunction

  function automatic string gates_on_list();
    string list;
    list = "";
    foreach (gates[i])
      if (!gates[i].collar && (gates[i].pulsed || gates[i].enable))
        list = append(list, " ", gates[i].path);
    return or_none(list);
  endfunction

  function automatic longint collar_pulses();
    longint total;
    total = 0;
    foreach (gates[i])
      if (gates[i].collar)
        total += gates[i].pulses;
    return total;
  endfunction

  function automatic void mark_gates();
    foreach (gates[i])
      gates[i].mark = gates[i].pulses;
  endfunction

  // Pick the moment with the fewest gates on: learn the lowest count over two blocks, then wait for it
  task automatic wait_quiet_moment(int domain);
    int lowest;
    int count;
    real offset;
    offset = period[domain] * 0.3;
    lowest = 1 << 30;
    for (int i = 0; i < 512; i++) begin
      domain_edge(domain);
      #(offset);
      count = gates_on(domain);
      if (count < lowest)
        lowest = count;
      if (lowest == 0)
        break;
    end
    for (int i = 0; i < 8192; i++) begin
      if (i > 0 || lowest > 0) begin
        domain_edge(domain);
        #(offset);
      end
      if (gates_on(domain) <= lowest)
        break;
    end
    note($sformatf("%s applied with %0d of %0d %s gates on; gates on: %s", RESET_NAME[domain], gates_on(domain),
                   gate_count(domain), DOMAIN_NAME[domain], gates_on_list()));
  endtask

  // Record which gates pass each edge after a reset ends
  task automatic record_signatures(int domain, bit reference);
    real offset;
    offset = period[domain] * 0.25;
    foreach (gates[i])
      if (gates[i].domain() == domain)
        gates[i].signature = '0;
    for (int k = 0; k < SIGNATURE_CYCLES; k++) begin
      domain_edge(domain);
      #(offset);
      foreach (gates[i])
        if (gates[i].domain() == domain)
          gates[i].signature = {gates[i].signature[6:0], gates[i].pulsed};
    end
    if (reference) begin
      foreach (gates[i]) begin
        if (gates[i].domain() == domain) begin
          gates[i].reference = gates[i].signature;
          gates[i].referenced = 1'b1;
        end
      end
    end
  endtask

  // The enables after a reset in traffic must equal those after a reset at rest
  function automatic void compare_signatures(int domain);
    int compared;
    compared = 0;
    foreach (gates[i]) begin
      if (gates[i].domain() != domain)
        continue;
      if (!gates[i].referenced) begin
        fail($sformatf("gate %s has no enable record from the reset at rest", gates[i].path));
        continue;
      end
      compared++;
      if (gates[i].signature != gates[i].reference)
        fail($sformatf("gate %s passes the edges %08b after %s in traffic and %08b after %s at rest, so its enable depends on state that the reset leaves",
                       gates[i].path, gates[i].signature, RESET_NAME[domain], gates[i].reference, RESET_NAME[domain]));
    end
    if (compared == 0)
      note($sformatf("no %s gate to compare", DOMAIN_NAME[domain]));
    else
      pass($sformatf("%0d %s gates: the enables in the %0d cycles after %s in traffic equal those after %s at rest",
                   compared, DOMAIN_NAME[domain], SIGNATURE_CYCLES, RESET_NAME[domain], RESET_NAME[domain]));
  endfunction

  // Report the probes of a domain since the last mark, and the gates that stayed closed
  int probe_mark [DOMAINS] = '{0, 0, 0};
  int failure_mark [DOMAINS] = '{0, 0, 0};

  function automatic void mark_probes();
    for (int d = 0; d < DOMAINS; d++) begin
      probe_mark[d] = probe_checks[d];
      failure_mark[d] = probe_failures[d];
    end
  endfunction

  function automatic void judge_probes(int domain, string when);
    string opened;
    int    closed;
    int    total;
    opened = "";
    closed = 0;
    total = 0;
    foreach (gates[i]) begin
      if (gates[i].domain() != domain)
        continue;
      total++;
      if (gates[i].pulses == gates[i].mark)
        closed++;
      else
        opened = append(opened, " ", gates[i].path);
    end
    note($sformatf("%0d of %0d %s gates stayed closed from the assertion until %0d cycles after %s; gates that opened: %s",
                   closed, total, DOMAIN_NAME[domain], SIGNATURE_CYCLES, when, or_none(opened)));
    collect_probes();
    if (probe_names.size() == 0)
      return;
    if (probe_checks[domain] == probe_mark[domain])
      fail($sformatf("no %s reset-value probe ran after %s", DOMAIN_NAME[domain], when));
    else if (probe_failures[domain] == failure_mark[domain])
      pass($sformatf("%0d %s reset-value probes: every probed register holds its reset value in the first cycle after %s",
                     probe_checks[domain] - probe_mark[domain], DOMAIN_NAME[domain], when));
  endfunction

  // ---------------------------------------------------------------------
  // Duty ceilings at the typical load, generated by scripts/gating_table.sh from a
  // gating_track run: the measured duty plus 0.03, rounded up to 0.01. A gate marked
  // opens must pulse in the window, one marked idle need not, and a collar gate (bist)
  // must stay closed outside memory BIST.

  string duty_table [$] = '{
    "u_apb.u_access_gate 0.08 opens",
    "u_apb.u_config_gate 0.03 idle",
    "u_apb.u_response_gate 0.37 opens",
    "u_apb.u_transfer_gate 0.03 idle",
    "u_bin_buffer.u_bin_mem0.u_collar.u_clock_gate 0.00 bist",
    "u_bin_buffer.u_bin_mem0.u_read_gate 0.12 opens",
    "u_bin_buffer.u_bin_mem1.u_collar.u_clock_gate 0.00 bist",
    "u_bin_buffer.u_bin_mem1.u_read_gate 0.12 opens",
    "u_bin_path.u_phase_loop.u_loop_gate 0.05 opens",
    "u_bin_path.u_rotator.u_operand_gate 0.05 opens",
    "u_bin_path.u_rotator.u_rotate_gate 0.27 opens",
    "u_bin_path.u_rotator.u_sincos_gate 0.23 opens",
    "u_bin_path.u_rotator.u_tag_gate 0.36 opens",
    "u_bin_path.u_scheduler.u_config_gate 0.73 opens",
    "u_bin_path.u_scheduler.u_count_gate 0.04 opens",
    "u_bin_path.u_scheduler.u_next_gate 0.05 opens",
    "u_bin_path.u_scheduler.u_read_gate 0.34 opens",
    "u_bin_path.u_scheduler.u_shadow_gate 0.04 opens",
    "u_bin_path.u_weighting.u_capture_gate 0.23 opens",
    "u_bin_path.u_weighting.u_multiply_gate 0.23 opens",
    "u_bin_path.u_weighting.u_table_gate 0.03 idle",
    "u_bin_path.u_weighting.u_wgt_mem.u_collar.u_clock_gate 0.00 bist",
    "u_bin_path.u_weighting.u_wgt_mem.u_read_gate 0.21 opens",
    "u_bist.u_run_gate 0.03 idle",
    "u_capture.u_input_gate 0.53 opens",
    "u_capture.u_ovl_mem0.u_collar.u_clock_gate 0.00 bist",
    "u_capture.u_ovl_mem0.u_read_gate 0.53 opens",
    "u_capture.u_ovl_mem1.u_collar.u_clock_gate 0.00 bist",
    "u_capture.u_ovl_mem1.u_read_gate 0.53 opens",
    "u_capture.u_read_gate 0.53 opens",
    "u_capture.u_sample_gate 0.53 opens",
    "u_capture.u_write_gate 0.53 opens",
    "u_clk_ctrl.u_config_gate 0.03 idle",
    "u_clk_ctrl.u_copy_gate 0.03 idle",
    "u_clk_ctrl.u_reply_gate 0.05 opens",
    "u_clk_ctrl.u_request_gate 0.05 opens",
    "u_fft.u_fdl_mem0.u_collar.u_clock_gate 0.00 bist",
    "u_fft.u_fdl_mem1.u_collar.u_clock_gate 0.00 bist",
    "u_output.u_arbiter.u_drain_gate 0.21 opens",
    "u_output.u_ifft.g_stage[0].u_stage.u_stage_gate 0.20 opens",
    "u_output.u_ifft.g_stage[1].u_stage.u_stage_gate 0.22 opens",
    "u_output.u_ifft.g_stage[2].u_stage.u_stage_gate 0.24 opens",
    "u_output.u_ifft.g_stage[3].u_stage.u_stage_gate 0.23 opens",
    "u_output.u_ifft.u_descriptor_gate 0.05 opens",
    "u_output.u_ifft.u_input_gate 0.21 opens",
    "u_output.u_ifft.u_output_gate 0.21 opens",
    "u_output.u_out_buffer0.u_count_gate 0.07 opens",
    "u_output.u_out_buffer0.u_drop_gate 0.04 opens",
    "u_output.u_out_buffer0.u_queue_gate 0.04 opens",
    "u_output.u_out_buffer0.u_write_gate 0.07 opens",
    "u_output.u_out_buffer1.u_count_gate 0.07 opens",
    "u_output.u_out_buffer1.u_drop_gate 0.04 opens",
    "u_output.u_out_buffer1.u_queue_gate 0.04 opens",
    "u_output.u_out_buffer1.u_write_gate 0.07 opens",
    "u_output.u_out_buffer2.u_count_gate 0.05 opens",
    "u_output.u_out_buffer2.u_drop_gate 0.04 opens",
    "u_output.u_out_buffer2.u_queue_gate 0.04 opens",
    "u_output.u_out_buffer2.u_write_gate 0.05 opens",
    "u_output.u_out_buffer3.u_count_gate 0.05 opens",
    "u_output.u_out_buffer3.u_drop_gate 0.04 opens",
    "u_output.u_out_buffer3.u_queue_gate 0.04 opens",
    "u_output.u_out_buffer3.u_write_gate 0.04 opens",
    "u_output.u_out_mem0.u_collar.u_clock_gate 0.00 bist",
    "u_output.u_out_mem0.u_read_gate 0.07 opens",
    "u_output.u_out_mem1.u_collar.u_clock_gate 0.00 bist",
    "u_output.u_out_mem1.u_read_gate 0.07 opens",
    "u_output.u_out_mem2.u_collar.u_clock_gate 0.00 bist",
    "u_output.u_out_mem2.u_read_gate 0.05 opens",
    "u_output.u_out_mem3.u_collar.u_clock_gate 0.00 bist",
    "u_output.u_out_mem3.u_read_gate 0.04 opens"
  };

  bit  report_mode = 1'b0;
  real ceiling_scale = 1.0;
  longint window_cycles [DOMAINS] = '{0, 0, 0};

  always @(posedge clk)
    if (window)
      window_cycles[DOMAIN_CLK]++;

  always @(posedge pclk)
    if (window)
      window_cycles[DOMAIN_PCLK]++;

  always @(posedge tck)
    if (window)
      window_cycles[DOMAIN_TCK]++;

  // Open the window a fixed number of blocks after the first sample, in one process
  bit measure_go = 1'b0;
  bit measure_done = 1'b0;

  initial begin
    wait (measure_go);
    wait (feed_on);
    clk_cycles(WINDOW_FROM * 256);
    #(clk_period * 0.3);
    foreach (gates[i])
      gates[i].window_pulses = 0;
    window = 1'b1;
    note($sformatf("activity window opens at block %0d for %0d blocks", WINDOW_FROM, WINDOW_BLOCKS));
    clk_cycles(WINDOW_BLOCKS * 256);
    #(clk_period * 0.3);
    window = 1'b0;
    note("activity window closes");
    measure_done = 1'b1;
  end

  function automatic string kind_of(longint pulses);
    if (pulses > 0)
      return "opens";
    return "idle";
  endfunction

  function automatic real ceiling_of(real duty);
    return $ceil((duty + DUTY_MARGIN) * 100.0 - 1.0e-6) / 100.0;
  endfunction

  // Compare every gate's duty with its table entry
  function automatic void judge_activity();
    string path;
    string kind;
    real   ceiling;
    real   duty;
    int    domain;
    int    found;
    bit    used [$];
    string table_path [$];
    real   table_ceiling [$];
    string table_kind [$];

    // Read the table
    foreach (duty_table[i]) begin
      if ($sscanf(duty_table[i], "%s %f %s", path, ceiling, kind) != 3 || (kind != "opens" && kind != "idle" && kind != "bist")) begin
        fail($sformatf("duty table line \"%s\" is not <path> <ceiling> opens|idle|bist", duty_table[i]));
        continue;
      end
      table_path.push_back(path);
      table_ceiling.push_back(ceiling * ceiling_scale);
      table_kind.push_back(kind);
      used.push_back(1'b0);
    end
    if (gates.size() == 0) begin
      fail("no wfcc_clock_gate instance found in the DUT");
      return;
    end
    if (window_cycles[DOMAIN_CLK] != WINDOW_BLOCKS * 256)
      fail($sformatf("activity window holds %0d clk cycles, expected %0d", window_cycles[DOMAIN_CLK], WINDOW_BLOCKS * 256));

    // Judge each gate
    foreach (gates[i]) begin
      domain = gates[i].domain();
      if (domain < 0) begin
        fail($sformatf("gate %s: its clock has period %0.3f ns, no clock of the bench", gates[i].path, gates[i].shortest));
        continue;
      end
      duty = window_cycles[domain] > 0 ? real'(gates[i].window_pulses) / real'(window_cycles[domain]) : 1.0;
      found = -1;
      foreach (table_path[t])
        if (table_path[t] == gates[i].path)
          found = t;
      if (found >= 0)
        used[found] = 1'b1;

      if (report_mode) begin
        if (gates[i].collar)
          $display("table    \"%s 0.00 bist\",", gates[i].path);
        else
          $display("table    \"%s %0.2f %s\",", gates[i].path, ceiling_of(duty), kind_of(gates[i].window_pulses));
      end

      if (gates[i].collar) begin
        if (gates[i].pulses != 0)
          fail($sformatf("collar gate %s pulsed %0d times outside memory BIST", gates[i].path, gates[i].pulses));
        else
          pass($sformatf("collar gate %s stayed closed", gates[i].path));
        if (!report_mode && (found < 0 || table_kind[found] != "bist"))
          fail($sformatf("collar gate %s is not listed in the table as bist", gates[i].path));
        continue;
      end

      if (report_mode) begin
        note($sformatf("gate %s (%s): duty %0.4f, %0d pulses in %0d cycles", gates[i].path, DOMAIN_NAME[domain], duty,
                       gates[i].window_pulses, window_cycles[domain]));
        continue;
      end
      if (found < 0) begin
        fail($sformatf("gate %s (%s, duty %0.4f) is not in the table", gates[i].path, DOMAIN_NAME[domain], duty));
        continue;
      end
      note($sformatf("gate %s (%s): duty %0.4f, ceiling %0.2f, %0d pulses in %0d cycles", gates[i].path, DOMAIN_NAME[domain],
                     duty, table_ceiling[found], gates[i].window_pulses, window_cycles[domain]));
      if (duty > table_ceiling[found])
        fail($sformatf("gate %s has duty %0.4f, above its ceiling %0.2f", gates[i].path, duty, table_ceiling[found]));
      else if (table_kind[found] == "opens" && gates[i].window_pulses == 0)
        fail($sformatf("gate %s never opened in the window", gates[i].path));
      else if (table_kind[found] == "bist")
        fail($sformatf("gate %s is listed as a collar gate", gates[i].path));
      else
        pass($sformatf("gate %s duty %0.4f within %0.2f", gates[i].path, duty, table_ceiling[found]));
    end

    if (!report_mode)
      foreach (table_path[t])
        if (!used[t])
          fail($sformatf("table entry %s matches no clock gate", table_path[t]));
    note($sformatf("%0d clock gates, %0d of them in BIST collars, %0d table entries", gates.size(),
                   gates.size() - gate_count(DOMAIN_CLK) - gate_count(DOMAIN_PCLK) - gate_count(DOMAIN_TCK), table_path.size()));
  endfunction

  // ---------------------------------------------------------------------
  // Typical load with the activity check

  function automatic int find_slope(logic [31:0] value, int blocks);
    int best;
    best = -1;
    for (int k = blocks - 2; k <= blocks + 1; k++) begin
      if (k >= 0 && k < n_blocks && slope_mem[k] == value && (best < 0 || (k - blocks) ** 2 < (best - blocks) ** 2))
        best = k;
    end
    return best;
  endfunction

  task automatic test_gating_track();
    logic [31:0] blocks_before;
    logic [31:0] blocks_after;
    logic [31:0] value;
    int  read_block [MAX_BLOCKS];
    int  read_value [MAX_BLOCKS];
    int  reads;
    int  index;
    int  spent;
    real target;
    real deviation;
    real worst;
    real sum_k;
    real sum_s;
    real sum_kk;
    real sum_ks;
    real count;
    real rate;
    real drift_rate;

    load_case("track");
    if (!regs_a[REG_PILOT >> 2][0])
      fail($sformatf("case track: pilot bin %0d is even", regs_a[REG_PILOT >> 2][7:0]));
    else
      pass($sformatf("track: pilot on odd bin %0d", regs_a[REG_PILOT >> 2][7:0]));

    // Configuration, then the stimulus with the window running beside it
    write_defaults();
    write_config(PART_ALL);
    wait_ready();
    checker_restart();
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    measure_go = 1'b1;
    feed_start();

    // Read SLOPE between two equal reads of BLOCKS
    reads = 0;
    spent = 0;
    while (next_block[0] < n_blocks && spent < (n_blocks + 12) * 256) begin
      apb_read(REG_BLOCKS, blocks_before);
      apb_read(REG_SLOPE, value);
      apb_read(REG_BLOCKS, blocks_after);
      if (blocks_before == blocks_after) begin
        index = find_slope(value, int'(blocks_before));
        if (index >= 0 && reads < MAX_BLOCKS) begin
          read_block[reads] = index;
          read_value[reads] = int'($signed(value));
          reads++;
        end else if (!(value == 0 && blocks_before <= 1)) begin
          fail($sformatf("SLOPE reads %0d at BLOCKS %0d, not the model's slope of blocks %0d to %0d",
                         $signed(value), blocks_before, int'(blocks_before) - 2, int'(blocks_before) + 1));
        end
      end
      clk_cycles(100);
      spent += 180;
    end
    pass($sformatf("%0d SLOPE reads during traffic each equal the model's slope of their block", reads));
    wait_stream(n_blocks);
    expect_all_blocks("track");
    apb_expect(REG_SLOPE, final_slope, "SLOPE after the last block");
    apb_expect(REG_BLOCKS, n_blocks, "BLOCKS after the stimulus");

    // The case's settling rule: from block 16 on within 0.02 sample of the drift, rate within 5%
    worst = 0.0;
    sum_k = 0.0;
    sum_s = 0.0;
    sum_kk = 0.0;
    sum_ks = 0.0;
    count = 0.0;
    for (int i = 0; i < reads; i++) begin
      if (read_block[i] >= 16) begin
        target = -65536.0 * (0.25 + 1.0e-4 * (128.0 * read_block[i] + 127.5));
        deviation = real'(read_value[i]) - target;
        deviation = deviation < 0.0 ? -deviation : deviation;
        worst = deviation > worst ? deviation : worst;
        sum_k += read_block[i];
        sum_s += read_value[i];
        sum_kk += real'(read_block[i]) * read_block[i];
        sum_ks += real'(read_block[i]) * read_value[i];
        count += 1.0;
      end
    end
    drift_rate = -65536.0 * 1.0e-4 * 128.0;
    if (count < 8.0) begin
      fail($sformatf("only %0.0f SLOPE reads after block 16", count));
    end else begin
      rate = (count * sum_ks - sum_k * sum_s) / (count * sum_kk - sum_k * sum_k);
      if (worst > 0.02 * 65536.0)
        fail($sformatf("SLOPE strays %0.0f units (%0.4f sample) from the drift after block 16", worst, worst / 65536.0));
      else if (rate / drift_rate > 1.05 || rate / drift_rate < 0.95)
        fail($sformatf("SLOPE changes by %0.1f per block, the drift by %0.1f", rate, drift_rate));
      else
        pass($sformatf("SLOPE settles: within %0.4f sample of the drift after block 16, %0.1f per block against %0.1f",
                       worst / 65536.0, rate, drift_rate));
    end

    // Activity of every gate in the window
    if (!measure_done)
      fail("the activity window did not close before the stream ended");
    finding = "gating_track activity";
    judge_activity();
  endtask

  // ---------------------------------------------------------------------
  // Each reset alone in traffic, with the gates it finds closed

  // Reset a domain at rest, to record the enables that the reset alone gives
  task automatic reset_at_rest(int domain);
    mark_gates();
    mark_probes();
    ready_hold = 1'b1;
    @(posedge clk);
    #(clk_period * 0.3);
    domain_edge(domain);
    #(period[domain] * 0.3);
    pulse_reset(domain);
    record_signatures(domain, 1'b1);
    ready_hold = 1'b0;
    judge_probes(domain, $sformatf("%s at rest", RESET_NAME[domain]));
  endtask

  // Reset a domain in traffic at the moment with the fewest of its gates on
  task automatic reset_in_traffic(int domain);
    wait_quiet_moment(domain);
    mark_gates();
    mark_probes();
    if (domain == DOMAIN_CLK)
      ready_hold = 1'b1;
    pulse_reset(domain);
    record_signatures(domain, 1'b0);
    ready_hold = 1'b0;
    judge_probes(domain, $sformatf("%s in traffic", RESET_NAME[domain]));
    compare_signatures(domain);
  endtask

  task automatic test_gating_resets();
    logic [31:0] data;
    logic [31:0] blocks_before;
    logic [12:0] status;
    logic [63:0] shifted;
    longint      collars;
    longint      memory_pulses;
    int          memory_gate;
    int          resume [4];

    // Probes are bound into the unit modules, which a flattened netlist does not have
    if (probe_names.size() == 0 && gates.size() == 0)
      fail("no reset-value probe and no clock gate monitor in this design, so the state after each reset is seen at the ports alone");
    else if (probe_names.size() == 0)
      note($sformatf("register probes absent in this netlist, which has no unit modules: each reset is checked at the ports and through the %0d gate monitors, and the probes run in the coverage runs on the RTL",
                     gates.size()));

    load_case("track");
    write_defaults();
    write_config(PART_ALL);
    wait_ready();

    // Reference resets with the datapath at rest
    finding = "gating_resets at rest";
    reset_at_rest(DOMAIN_CLK);
    wait_clk_live();
    write_config(PART_COMMAND);
    wait_ready();
    reset_at_rest(DOMAIN_PCLK);
    while (!pclk_live)
      @(posedge pclk);
    write_config(PART_REGISTERS);
    wait_bank_idle();
    reset_at_rest(DOMAIN_TCK);
    tms = 1'b0;
    for (int d = 0; d < DOMAINS; d++)
      note($sformatf("%0d %s gates besides the collars", gate_count(d), DOMAIN_NAME[d]));
    collars = collar_pulses();

    // Typical traffic
    finding = "gating_resets traffic";
    tap_instruction(IR_BYPASS);
    checker_restart();
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    feed_start();
    wait_stream(4);

    // rst_n alone
    finding = "gating_resets rst_n";
    reset_in_traffic(DOMAIN_CLK);
    if (m_axis_tvalid)
      fail("TVALID is 1 right after rst_n");
    wait_clk_live();
    wait_bank_idle();
    wait_status(32'h1F, 32'h01, 100, "BANK_VALID alone: rst_n cleared the weights-valid flag");
    apb_expect(REG_BLOCKS, '0, "BLOCKS after rst_n");
    apb_expect(REG_SLOPE, '0, "SLOPE after rst_n");
    apb_expect(REG_BIST_RESULT, '0, "BIST_RESULT after rst_n");
    for (int c = 0; c < 4; c++)
      apb_expect(REG_DROP0 + 12'(4 * c), '0, $sformatf("DROP%0d after rst_n", c));
    apb_expect(REG_BANK_STATUS, '0, "BANK_STATUS after rst_n");
    expect_bank("after rst_n, as the pclk domain kept it");
    expect_bypass("after rst_n");

    // The stream stays empty without the command, then replays from sample 0
    expect_silence = 1'b1;
    clk_cycles(4 * 256);
    expect_silence = 1'b0;
    pass("stream stays empty after rst_n until the weights are valid again");
    replay();
    wait_stream(4);
    pass("stream after rst_n and the command equals the model from block 0");

    // A command still waiting on the APB side when rst_n comes is discarded
    apb_write(REG_CTRL, regs_a[REG_CTRL >> 2]);
    apb_write(REG_COMMAND, 32'h1);
    @(posedge clk);
    #(clk_period * 0.3);
    pulse_rst_n_now();
    wait_clk_live();
    wait_bank_idle();
    wait_status(32'h1F, 32'h01, 100, "BANK_VALID alone: the command that waited during rst_n was discarded");
    apb_read(REG_STATUS, data);
    if (data[1])
      fail("WEIGHTS_VALID rose after the bank transfer that followed rst_n");
    replay();
    wait_stream(4);
    pass("stream after the second rst_n and the command equals the model from block 0");

    // presetn alone
    finding = "gating_resets presetn";
    apb_read(REG_BLOCKS, blocks_before);
    reset_in_traffic(DOMAIN_PCLK);
    while (!pclk_live)
      @(posedge pclk);
    expect_reset_registers("after presetn");
    wait_bank_idle();
    apb_expect(REG_BANK_STATUS, '0, "BANK_STATUS after presetn");
    wait_status(32'h1F, 32'h03, 100, "BANK_VALID and the kept WEIGHTS_VALID after presetn");
    apb_read(REG_BLOCKS, data);
    if (data <= blocks_before)
      fail($sformatf("BLOCKS reads %0d after presetn, %0d before: the clk domain stopped", data, blocks_before));
    else
      pass($sformatf("BLOCKS goes on from %0d to %0d across presetn", blocks_before, data));
    expect_bypass("after presetn");

    // Blocks begun before presetn still match the model, then the default bank stops every carrier
    clk_cycles(2 * 256);
    expect_silence = 1'b1;
    clk_cycles(2 * 256);
    apb_expect(REG_SLOPE, '0, "SLOPE under the default configuration");
    expect_silence = 1'b0;
    pass("stream stops after presetn, as the default configuration asks");

    // A's registers again: every carrier resumes with its own block length
    framing_only = 1'b1;
    for (int c = 0; c < 4; c++)
      resume[c] = got_blocks[c];
    write_config(PART_REGISTERS);
    clk_cycles(5 * 256);
    for (int c = 0; c < 4; c++)
      if (len_a[c] > 0 && got_blocks[c] == resume[c])
        fail($sformatf("carrier %0d sends nothing after its register is written again", c));
    pass("after presetn, writing A's registers again resumes every carrier with its own block length");
    feed_stop();
    @(posedge clk);
    #(clk_period * 0.3);
    pulse_rst_n_now();
    framing_only = 1'b0;
    wait_clk_live();
    replay();
    wait_stream(4);
    pass("replay after presetn equals the model");

    // trst_n alone
    finding = "gating_resets trst_n";
    tap_instruction(IR_BYPASS);
    for (int c = 0; c < 4; c++)
      resume[c] = next_block[c];
    reset_in_traffic(DOMAIN_TCK);
    tms = 1'b0;
    if (tdo_en)
      fail("TDO_EN is 1 after trst_n");
    shifted = '0;
    tap_shift(1'b0, 32, '0, shifted);
    if (shifted[31:0] != IDCODE_VALUE)
      fail($sformatf("data register after trst_n reads 0x%08h, IDCODE is 0x%08h", shifted[31:0], IDCODE_VALUE));
    else
      pass("IDCODE selected after trst_n");
    read_bist_status(status);
    if (status != '0)
      fail($sformatf("BIST_STATUS reads 0x%04h after trst_n", status));
    expect_bank("after trst_n");
    wait_stream(resume[0] + 4);
    pass("stream goes on across trst_n, every block equal to the model");

    // trst_n aborts a running memory BIST
    if (collar_pulses() != collars)
      fail($sformatf("collar gates pulsed %0d times outside memory BIST", collar_pulses() - collars));
    else
      pass("collar gates stayed closed through the three resets");
    memory_gate = -1;
    foreach (gates[i])
      if (gates[i].path == "u_output.u_out_mem0.u_collar.u_clock_gate")
        memory_gate = i;
    if (memory_gate < 0) begin
      fail("no collar gate u_output.u_out_mem0.u_collar.u_clock_gate");
    end else begin
      memory_pulses = gates[memory_gate].pulses;
      write_bist_ctrl(BIST_MEMORY, 1'b1);
      for (int i = 0; i < 4000 && gates[memory_gate].pulses < memory_pulses + 1000; i++)
        @(posedge clk);
      if (gates[memory_gate].pulses < memory_pulses + 1000)
        fail("memory BIST of u_out_mem0 does not run");
      note($sformatf("BIST of u_out_mem0 running, its collar gate has pulsed %0d times", gates[memory_gate].pulses - memory_pulses));

      // Stop the samples first, so that the restart takes sample 0 from the replay
      feed_stop();
      reset_in_traffic(DOMAIN_TCK);
      tms = 1'b0;
      wait_status(32'h1F, 32'h01, 400, "BANK_VALID alone: the aborted BIST cleared WEIGHTS_VALID and restarted the datapath");
      judge_probes(DOMAIN_CLK, "trst_n, which aborted the BIST and restarted the datapath");
      memory_pulses = gates[memory_gate].pulses;
      read_bist_status(status);
      if (status != '0)
        fail($sformatf("BIST_STATUS reads 0x%04h after trst_n aborted the test", status));
      else
        pass("BIST_STATUS reads 0 after trst_n aborted the test");
      apb_expect(REG_BLOCKS, '0, "BLOCKS after the aborted BIST");
      clk_cycles(512);
      if (gates[memory_gate].pulses != memory_pulses)
        fail("the u_out_mem0 collar gate goes on pulsing after the aborted BIST");
      else
        pass("the u_out_mem0 collar gate closes after the aborted BIST");
      collect_probes();
      replay();
      wait_stream(4);
      pass("replay after the aborted BIST equals the model");
    end
    collect_probes();
  endtask

  // ---------------------------------------------------------------------
  // Run control

  longint watchdog_ns = 2_000_000;
  string  test_name = "";
  bit     powered = 1'b0;

  task automatic finish_run();
    collect_probes();
    $display("%0d checks, %0d failures, %0d blocks compared, %0d words taken, %0d packets cut by rst_n",
             checks, failures, blocks_checked, words_taken, packets_cut);
    if (failures > 0)
      $display("BENCH FAIL %s", first_failure);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    if (test_name != "gating_track" && test_name != "gating_resets") begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("cases=%s", case_dir));
    report_mode = $test$plusargs("gating_report");
    void'($value$plusargs("gating_ceiling_scale=%f", ceiling_scale));
    finding = test_name;
    note($sformatf("test %s, clk period %0.3f ns, ceilings scaled by %0.2f", test_name, clk_period, ceiling_scale));
    if (report_mode)
      note("report mode: duties are printed as table lines and not judged");
    power_on();
    collect_probes();
    powered = 1'b1;
  end

  initial begin wait (powered); if (test_name == "gating_track")  begin test_gating_track();  finish_run(); end end
  initial begin wait (powered); if (test_name == "gating_resets") begin test_gating_resets(); finish_run(); end end

  // Stop a run that hangs
  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    finding = "watchdog";
    fail($sformatf("test %s still running after %0d ns", test_name, watchdog_ns));
    finish_run();
  end

endmodule
