// Four-state netlist bench

`timescale 1ns/10ps

module four_state_tb;

  localparam real CLK_PERIOD = 7.272;
  localparam real PCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;

  // Clock phases and the reset assertion are chosen so that no reset edge
  // meets an edge of its own clock.
  localparam real PCLK_PHASE = 1.7;
  localparam real TCK_PHASE = 3.1;
  localparam real RESET_START = 52.5;

  localparam int RUN_CYCLES = 2000;
  localparam int SETTLE_EDGES = 4;
  localparam int APB_WAIT_LIMIT = 300;
  localparam real TIME_LIMIT = 40000.0;

  localparam logic [31:0] ID_VALUE = 32'h5746_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1574_6001;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        trst_n = 1'b1;

  logic        adc_valid = 1'b0;
  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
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

  // Clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    #(TCK_PHASE);
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // Check state
  localparam int OUTPUTS = 8;

  bit   clk_checking = 1'b0;
  bit   pclk_checking = 1'b0;
  bit   tck_checking = 1'b0;
  bit   memory_checking = 1'b0;
  int   unknown_samples [OUTPUTS];
  int   samples = 0;
  int   memory_failures = 0;
  int   other_failures = 0;

  function automatic string output_name(input int index);
    case (index)
      0: return "m_axis_tvalid";
      1: return "m_axis_tlast";
      2: return "m_axis_tdest";
      3: return "pready";
      4: return "pslverr";
      5: return "prdata";
      6: return "tdo_en";
      default: return "tdo";
    endcase
  endfunction

  function automatic string bits(input logic [31:0] value, input int width);
    string text;
    text = "";
    for (int i = width - 1; i >= 0; i--)
      text = {text, value[i] === 1'bx ? "x" : value[i] === 1'bz ? "z" : value[i] ? "1" : "0"};
    return text;
  endfunction

  // Count an unknown output and print the first few
  task automatic sample(input int index, input logic [31:0] value, input int width);
    samples++;
    if (^value === 1'bx) begin
      if (unknown_samples[index] < 3)
        $display("FAIL %s is unknown (%0d'b%s) at %0.3f ns", output_name(index), width, bits(value, width), $realtime);
      unknown_samples[index]++;
    end
  endtask

  // Called by the SRAM models
  task automatic memory_unknown(input string path, input logic [3:0] controls);
    if (memory_failures < 5)
      $display("FAIL %s has an unknown control (bist_en, men, wen, ren = %s) at %0.3f ns", path, bits(controls, 4), $realtime);
    memory_failures++;
  endtask

  // Sample on both edges of each output's own clock
  always @(clk) begin
    if (clk_checking) begin
      sample(0, m_axis_tvalid, 1);
      sample(1, m_axis_tlast, 1);
      sample(2, m_axis_tdest, 2);
    end
  end

  always @(pclk) begin
    if (pclk_checking) begin
      sample(3, pready, 1);
      sample(4, pslverr, 1);
    end
  end

  // tdo only matters while its enable is not 0
  always @(tck) begin
    if (tck_checking) begin
      sample(6, tdo_en, 1);
      if (tdo_en !== 1'b0)
        sample(7, tdo, 1);
    end
  end

  // Drive ADC samples every other cycle
  logic [23:0] noise = 24'h5A_C3E1;

  always @(negedge clk) begin
    adc_valid <= ~adc_valid;
    if (!adc_valid) begin
      noise <= {noise[22:0], noise[23] ^ noise[22] ^ noise[21] ^ noise[16]};
      adc_i <= noise[11:0];
      adc_q <= noise[23:12];
    end
  end

  // APB read, checked in its access phase
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waits;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = address;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < APB_WAIT_LIMIT);
    data = prdata;
    error = pslverr;
    if (pready !== 1'b1) begin
      $display("FAIL APB read of 0x%03h got no pready in %0d pclk cycles", address, APB_WAIT_LIMIT);
      other_failures++;
    end else begin
      sample(3, pready, 1);
      sample(4, pslverr, 1);
      sample(5, prdata, 32);
      $display("APB read 0x%03h = 0x%08h, pslverr %b, %0d wait cycles, at %0.3f ns", address, data, error, waits, $realtime);
    end
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Move the TAP one state, sampling tdo at the rising edge
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_read_idcode(output logic [31:0] value);
    logic out;
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, out);
      value[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // Reset, traffic and summary
  logic [31:0] read_data;
  logic        read_error;
  logic [31:0] idcode;
  int          failures;

  initial begin
    $display("Four-state run: clk %0.3f ns, pclk %0.1f ns, tck %0.1f ns, %0d clk cycles", CLK_PERIOD, PCLK_PERIOD, TCK_PERIOD, RUN_CYCLES);

    // Let the unknown state run before the resets
    #(RESET_START);
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    $display("Resets asserted at %0.3f ns", $realtime);

    // Hold each reset for its minimum low time, then release
    fork
      begin
        #(2 * CLK_PERIOD);
        rst_n = 1'b1;
        $display("rst_n released at %0.3f ns", $realtime);
        repeat (SETTLE_EDGES) @(posedge clk);
        clk_checking = 1'b1;
        memory_checking = 1'b1;
        $display("clk domain checks start at %0.3f ns", $realtime);
      end
      begin
        #(2 * PCLK_PERIOD);
        presetn = 1'b1;
        $display("presetn released at %0.3f ns", $realtime);
        repeat (SETTLE_EDGES) @(posedge pclk);
        pclk_checking = 1'b1;
        $display("pclk domain checks start at %0.3f ns", $realtime);
      end
      begin
        #(2 * TCK_PERIOD);
        trst_n = 1'b1;
        $display("trst_n released at %0.3f ns", $realtime);
        repeat (SETTLE_EDGES) @(posedge tck);
        tck_checking = 1'b1;
        $display("tck domain checks start at %0.3f ns", $realtime);
      end
    join

    // Run the clk domain beside APB reads and a TAP IDCODE read
    fork
      begin
        for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
          @(posedge clk);
          if (cycle % 100 == 0)
            $display("clk cycle %0d, %0d samples checked", cycle, samples);
        end
      end
      begin
        apb_read(12'h000, read_data, read_error);
        if (read_data !== ID_VALUE || read_error !== 1'b0) begin
          $display("FAIL ID reads 0x%08h with pslverr %b, expected 0x%08h", read_data, read_error, ID_VALUE);
          other_failures++;
        end
        apb_read(12'h034, read_data, read_error);
        apb_read(12'h040, read_data, read_error);
        repeat (40) @(posedge pclk);
        apb_read(12'h034, read_data, read_error);
        apb_read(12'h040, read_data, read_error);
        apb_read(12'h020, read_data, read_error);
        apb_read(12'h000, read_data, read_error);
      end
      begin
        tap_read_idcode(idcode);
        $display("TAP IDCODE = 0x%08h at %0.3f ns", idcode, $realtime);
        if (idcode !== IDCODE_VALUE) begin
          $display("FAIL TAP IDCODE reads 0x%08h, expected 0x%08h", idcode, IDCODE_VALUE);
          other_failures++;
        end
      end
    join

    // Read the clk-domain status after the first blocks
    apb_read(12'h04C, read_data, read_error);
    apb_read(12'h040, read_data, read_error);
    apb_read(12'h048, read_data, read_error);
    apb_read(12'h050, read_data, read_error);

    // scan_out carries the chain ends, which are data flip-flops in functional use
    $display("scan_out = %b at the end, not checked", scan_out);

    // Sum up
    failures = memory_failures + other_failures;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%-14s %0d unknown samples", output_name(i), unknown_samples[i]);
      failures += unknown_samples[i];
    end
    $display("%0d samples checked, %0d memory control faults, %0d other faults", samples, memory_failures, other_failures);
    if (failures == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    $display("FAIL simulation time limit of %0.0f ns reached", TIME_LIMIT);
    $display("RESULT FAIL");
    $finish;
  end

endmodule
