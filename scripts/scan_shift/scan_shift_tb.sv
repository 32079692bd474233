// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam time PERIOD = 40ns;
  localparam int EXTRA_CYCLES = 512;
  localparam int PROGRESS_CYCLES = 256;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = CHAIN_LATENCY[chain] > longest ? CHAIN_LATENCY[chain] : longest;
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + EXTRA_CYCLES;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bit stimulus [CHAINS][CYCLES];
  bit response [CHAINS][CYCLES];
  int failures = 0;

  // Hold the TAP in reset, because the tck flops are left out of scan
  whimbrel_fcc dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .adc_valid     (1'b0),
    .adc_i         (12'd0),
    .adc_q         (12'd0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .m_axis_tdest  (),
    .pclk          (pclk),
    .presetn       (1'b1),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'd0),
    .pwdata        (32'd0),
    .prdata        (),
    .pready        (),
    .pslverr       (),
    .tck           (1'b0),
    .trst_n        (1'b0),
    .tms           (1'b0),
    .tdi           (1'b0),
    .tdo           (),
    .tdo_en        (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run both chain clocks in phase at the shift rate
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  // Find the delay at which scan_out repeats scan_in, or -1
  function automatic int measured_delay(int chain);
    int mismatches;
    for (int delay = 0; delay <= CYCLES - EXTRA_CYCLES / 2; delay++) begin
      mismatches = 0;
      for (int cycle = delay; cycle < CYCLES; cycle++)
        mismatches += int'(response[chain][cycle] != stimulus[chain][cycle - delay]);
      if (mismatches == 0)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int delay;
    string measured;

    $timeformat(-9, 0, " ns", 0);
    $display("scan shift: %0d chains, %0d shift cycles", CHAINS, CYCLES);

    // Drive scan_in after each rising edge and sample scan_out before the next one
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stimulus[chain][cycle] = 1'($urandom);
        scan_in[chain] = stimulus[chain][cycle];
      end
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++)
        response[chain][cycle] = scan_out[chain];
      if ((cycle + 1) % PROGRESS_CYCLES == 0)
        $display("scan shift: %0d of %0d cycles at %0t", cycle + 1, CYCLES, $time);
    end

    // Compare every chain against its expected latency
    for (int chain = 0; chain < CHAINS; chain++) begin
      delay = measured_delay(chain);
      measured = delay < 0 ? "none" : $sformatf("%0d", delay);
      if (delay == CHAIN_LATENCY[chain]) begin
        $display("chain %0d on %s: %0d flops, expected %0d cycles, measured %s, PASS",
                 chain, CHAIN_CLOCK[chain], CHAIN_FLOPS[chain], CHAIN_LATENCY[chain], measured);
      end else begin
        failures++;
        $display("FAIL chain %0d on %s: %0d flops, expected %0d cycles, measured %s",
                 chain, CHAIN_CLOCK[chain], CHAIN_FLOPS[chain], CHAIN_LATENCY[chain], measured);
      end
    end

    $display("scan shift simulation %s: %0d of %0d chains failed", failures ? "FAIL" : "PASS", failures, CHAINS);
    $finish;
  end

endmodule
