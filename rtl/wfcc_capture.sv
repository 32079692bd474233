// ADC capture and overlap buffer

module wfcc_capture (
  input  logic                          clk,
  input  logic                          dp_rst_n,
  input  logic                          scan_mode,
  input  logic                          scan_en,
  input  logic                          adc_valid,
  input  logic [11:0]                   adc_i,
  input  logic [11:0]                   adc_q,
  input  logic                          stop_req,
  output logic                          capture_idle,
  output logic                          smp_valid,
  output logic                          smp_first,
  output logic [31:0]                   smp_data,
  input  wfcc_pkg::bist_bus_t [1:0]     bist_bus_ovl,
  output logic [1:0]                    bist_fail_ovl
);

  logic        adc_valid_q;
  logic [11:0] adc_i_q;
  logic [11:0] adc_q_q;
  logic        accept;
  logic        accepted;
  logic [9:0]  sample_index;
  logic        primed;
  logic        complete;

  logic        hold_valid;
  logic [9:0]  hold_index;
  logic [11:0] hold_i;
  logic [11:0] hold_q;
  logic        issue;

  logic        write_even;
  logic        write_odd;
  logic [9:0]  write_index;
  logic [31:0] write_data;

  logic [7:0]  frame_position;
  logic        frame_end;
  logic        block_pending;
  logic        block_start;
  logic        block_active;
  logic [2:0]  block_count;
  logic [7:0]  read_address;
  logic        read_even;
  logic        read_odd;
  logic [9:0]  overwrite_offset;

  logic [1:0]  read_valid;
  logic [1:0]  read_first;
  logic [1:0]  read_from_odd;
  logic [31:0] mem_rd_data [2];

  logic        input_enable;
  logic        input_clk;
  logic        sample_enable;
  logic        sample_clk;
  logic        write_enable;
  logic        write_clk;
  logic        read_enable;
  logic        read_clk;

  // Register the ADC port
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      adc_valid_q <= 1'b0;
    end else begin
      adc_valid_q <= adc_valid;
    end
  end

  // Gate the port register while no sample is offered. The enable comes
  // straight from the port, whose input budget leaves most of the cycle
  // before the gate's early clock edge.
  assign input_enable = adc_valid;

  wfcc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    adc_i_q <= adc_i;
    adc_q_q <= adc_q;
  end

  // Discard a sample right after an accepted one
  assign accept = adc_valid_q & ~accepted;

  // A block is complete when its last sample is accepted. The holding
  // register writes that sample within two cycles, long before frame cycle
  // 255 reads it.
  assign complete = accept & primed & (sample_index[6:0] == 7'h7f);

  // Mark the cycle after an accepted sample
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
  end

  // Gate the sample count and holding register between accepted samples.
  // The gate is also open in reset, because a simulation that starts in
  // reset has no reset edge and resets these flip-flops only at a clock edge.
  assign sample_enable = accept | ~dp_rst_n;

  wfcc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_enable),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  // Number the accepted samples
  always_ff @(posedge sample_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sample_index <= '0;
      primed <= 1'b0;
    end else begin
      sample_index <= sample_index + 10'd1;
      if (sample_index[7]) begin
        primed <= 1'b1;
      end
    end
  end

  // Memory m (sample parity) is read in frame cycles of parity m and written
  // in the others. Issue the held sample when the next cycle is free for it,
  // which is this cycle or the next, so the register is empty again before
  // the next sample is accepted two cycles later.
  assign issue = hold_valid & (hold_index[0] == frame_position[0]);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= accept | (hold_valid & ~issue);
    end
  end

  always_ff @(posedge sample_clk) begin
    hold_index <= sample_index;
    hold_i <= adc_i_q;
    hold_q <= adc_q_q;
  end

  // Register the write port
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_even <= 1'b0;
      write_odd <= 1'b0;
    end else begin
      write_even <= issue & ~hold_index[0];
      write_odd <= issue & hold_index[0];
    end
  end

  // Gate the write address and data until the held sample issues
  assign write_enable = issue;

  wfcc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index <= hold_index;
    write_data <= {hold_i, 4'd0, hold_q, 4'd0};
  end

  // Start the pending block at a frame boundary unless stopped
  assign frame_end = (frame_position == 8'd255);
  assign block_start = frame_end & (block_pending | complete) & ~stop_req;

  // Count frames and blocks from reset
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      frame_position <= '0;
      block_pending <= 1'b0;
      block_active <= 1'b0;
      block_count <= '0;
    end else begin
      frame_position <= frame_position + 8'd1;
      block_pending <= (block_pending | complete) & ~block_start;
      if (frame_end) begin
        block_active <= block_start;
      end
      if (block_start) begin
        block_count <= block_count + 3'd1;
      end
    end
  end

  // Gate the read address in even frame cycles. A block starts in frame
  // cycle 255, which is odd, so the gate passes that load too.
  assign read_enable = frame_position[0] | ~dp_rst_n;

  wfcc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Read samples 128 b to 128 b + 255 in order
  always_ff @(posedge read_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      read_address <= '0;
    end else if (block_start) begin
      read_address <= {block_count[1:0], 6'd0};
    end else begin
      read_address <= read_address + 8'd1;
    end
  end

  assign read_even = block_active & ~frame_position[0];
  assign read_odd = block_active & frame_position[0];

  // Check the hazards of the shared ports
  always_ff @(posedge clk) begin
    if (dp_rst_n) begin
      assert (!(accept && hold_valid && !issue));
      assert (!(write_even && read_even));
      assert (!(write_odd && read_odd));
    end
  end

  // A second complete block while one waits would be overwritten before it is
  // read. Only a stop can cause that, and a stop always ends in a datapath
  // reset.
  always_ff @(posedge clk) begin
    if (dp_rst_n) begin
      assert (!(complete && block_pending && !stop_req));
    end
  end

  // The write of sample n replaces sample n - 512. Find that sample's place in
  // the block being read and check that the read has passed it.
  assign overwrite_offset = write_index - 10'd512 - {block_count - 3'd1, 7'd0};

  always_ff @(posedge clk) begin
    if (dp_rst_n && block_active && (write_even || write_odd)) begin
      assert ((overwrite_offset[9:8] != 2'b00) || (overwrite_offset[7:0] < frame_position));
    end
  end

  // Follow each read to its data
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      read_valid <= '0;
      read_first <= '0;
      read_from_odd <= '0;
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
    end else begin
      read_valid <= {read_valid[0], block_active};
      read_first <= {read_first[0], block_active & (frame_position == 8'd0)};
      read_from_odd <= {read_from_odd[0], frame_position[0]};
      smp_valid <= read_valid[1];
      smp_first <= read_first[1];
    end
  end

  always_ff @(posedge clk) begin
    smp_data <= read_from_odd[1] ? mem_rd_data[1] : mem_rd_data[0];
  end

  assign capture_idle = ~block_active & ~(|read_valid) & ~smp_valid;

  wfcc_sram_1p #(
    .WIDTH (32)
  ) u_ovl_mem0 (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .wr_en     (write_even),
    .wr_addr   (write_index[8:1]),
    .wr_data   (write_data),
    .rd_en     (read_even),
    .rd_addr   (read_address),
    .rd_data   (mem_rd_data[0]),
    .bist_in   (bist_bus_ovl[0]),
    .bist_fail (bist_fail_ovl[0])
  );

  wfcc_sram_1p #(
    .WIDTH (32)
  ) u_ovl_mem1 (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .wr_en     (write_odd),
    .wr_addr   (write_index[8:1]),
    .wr_data   (write_data),
    .rd_en     (read_odd),
    .rd_addr   (read_address),
    .rd_data   (mem_rd_data[1]),
    .bist_in   (bist_bus_ovl[1]),
    .bist_fail (bist_fail_ovl[1])
  );

endmodule
