// Variable-size IFFT

module wfcc_ifft
  import wfcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 dp_rst_n,
  input  logic                 scan_en,
  input  logic                 ifft_valid,
  input  logic                 ifft_first,
  input  logic                 ifft_last,
  input  logic [1:0]           ifft_carrier,
  input  logic [2:0]           ifft_size,
  input  logic [31:0]          ifft_data,
  output logic                 out_valid,
  output logic [IFFT_LOG2-1:0] out_position,
  output logic                 out_last,
  output logic [1:0]           out_carrier,
  output logic [2:0]           out_size,
  output logic [31:0]          out_data,
  output logic                 busy
);

  localparam int STAGES = IFFT_LOG2;

  logic              input_valid;
  logic              input_first;
  logic              input_last;
  logic [1:0]        input_carrier;
  logic [2:0]        input_size;
  logic [31:0]       input_data;
  logic [STAGES-1:0] input_inject;
  logic [STAGES-1:0] stage_in_valid;
  logic [STAGES-1:0] stage_in_first;
  logic [31:0]       stage_in_data [STAGES];
  logic [STAGES-1:0] stage_out_valid;
  logic [STAGES-1:0] stage_out_first;
  logic [31:0]       stage_out_data [STAGES];
  logic [STAGES-1:0] stage_busy;

  logic                 final_valid;
  logic                 final_first;
  logic [IFFT_LOG2-1:0] final_count;
  logic [IFFT_LOG2-1:0] final_position;
  logic [2:0]           final_size;
  logic                 final_last;
  logic [1:0]           block_carrier;
  logic [2:0]           block_size;
  logic [4:0]           descriptor [2];
  logic                 descriptor_write;
  logic                 descriptor_read;
  logic [1:0]           descriptor_count;
  logic [4:0]           descriptor_head;
  logic                 push;
  logic                 pop;
  logic                 input_enable;
  logic                 input_clk;
  logic                 descriptor_enable;
  logic                 descriptor_clk;
  logic                 output_enable;
  logic                 output_clk;

  // Register the inputs
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ifft_valid;
    end
  end

  // Gate the input word while no value arrives
  // Open in reset too, so that a reset held from power-up clears the bank in simulation
  assign input_enable = ifft_valid | ~dp_rst_n;

  wfcc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      input_first <= 1'b0;
      input_last <= 1'b0;
      input_carrier <= '0;
      input_size <= '0;
    end else begin
      input_first <= ifft_first;
      input_last <= ifft_last;
      input_carrier <= ifft_carrier;
      input_size <= ifft_size;
    end
  end

  always_ff @(posedge input_clk) begin
    input_data <= ifft_data;
  end

  // Decode the entry stage ahead of the stage multiplexers
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_entry_decode
    always_ff @(posedge clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        input_inject[stage] <= 1'b0;
      end else begin
        input_inject[stage] <= ifft_valid && (ifft_size == 3'(STAGES - stage));
      end
    end
  end

  // Check sizes and contiguous blocks
  always_ff @(posedge clk) begin
    if (dp_rst_n) begin
      if (input_valid) begin
        assert ((input_size >= 3'd2) && (32'(input_size) <= STAGES));
      end
      if (input_valid && !input_last) begin
        assert (ifft_valid && !ifft_first);
      end else if (ifft_valid) begin
        assert (ifft_first);
      end
    end
  end

  // Enter each block at the stage whose delay is half its size
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage

    localparam int DELAY = IFFT_POINTS >> (stage + 1);

    if (stage == 0) begin : g_entry
      assign stage_in_valid[stage] = input_inject[stage];
      assign stage_in_first[stage] = input_first;
      assign stage_in_data[stage] = input_data;
    end else begin : g_chain
      assign stage_in_valid[stage] = input_inject[stage] | stage_out_valid[stage-1];
      assign stage_in_first[stage] = input_inject[stage] ? input_first : stage_out_first[stage-1];
      assign stage_in_data[stage] = input_inject[stage] ? input_data : stage_out_data[stage-1];

      // A block that skips stages must not meet the tail of the one before
      always_ff @(posedge clk) begin
        if (dp_rst_n) begin
          assert (!(input_inject[stage] && stage_out_valid[stage-1]));
        end
      end
    end

    wfcc_ifft_stage #(
      .DELAY (DELAY)
    ) u_stage (
      .clk       (clk),
      .dp_rst_n  (dp_rst_n),
      .scan_en   (scan_en),
      .in_valid  (stage_in_valid[stage]),
      .in_first  (stage_in_first[stage]),
      .in_data   (stage_in_data[stage]),
      .out_valid (stage_out_valid[stage]),
      .out_first (stage_out_first[stage]),
      .out_data  (stage_out_data[stage]),
      .busy      (stage_busy[stage])
    );

  end

  // Queue block descriptors from entry to exit
  assign final_valid = stage_out_valid[STAGES-1];
  assign final_first = stage_out_first[STAGES-1];
  assign push = input_valid & input_first;
  assign pop = final_valid & final_first;
  assign descriptor_head = descriptor[descriptor_read];

  // Gate the descriptors while no block enters
  assign descriptor_enable = push;

  wfcc_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_enable),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor[descriptor_write] <= {input_carrier, input_size};
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      descriptor_write <= 1'b0;
      descriptor_read <= 1'b0;
      descriptor_count <= '0;
    end else begin
      if (push) begin
        descriptor_write <= ~descriptor_write;
      end
      if (pop) begin
        descriptor_read <= ~descriptor_read;
      end
      descriptor_count <= descriptor_count + 2'(push) - 2'(pop);
    end
  end

  // At most two blocks overlap between entry and exit
  always_ff @(posedge clk) begin
    if (dp_rst_n) begin
      assert (!(pop && (descriptor_count == 2'd0)));
      assert (!(push && !pop && (descriptor_count == 2'd2)));
    end
  end

  // Gate the output registers while no value leaves the last stage
  // Open in reset too, so that a reset held from power-up clears the bank in simulation
  assign output_enable = final_valid | ~dp_rst_n;

  wfcc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Number the outputs within their block
  assign final_position = final_first ? '0 : final_count;

  always_ff @(posedge output_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      final_count <= '0;
      block_carrier <= '0;
      block_size <= '0;
    end else begin
      final_count <= final_position + 1'b1;
      if (final_first) begin
        block_carrier <= descriptor_head[4:3];
        block_size <= descriptor_head[2:0];
      end
    end
  end

  // Mark the last position of the block
  assign final_size = final_first ? descriptor_head[2:0] : block_size;
  assign final_last = final_position == IFFT_LOG2'((32'd1 << final_size) - 32'd1);

  // Register the outputs
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= final_valid;
    end
  end

  always_ff @(posedge output_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      out_position <= '0;
      out_last <= 1'b0;
      out_carrier <= '0;
      out_size <= '0;
    end else begin
      out_position <= final_position;
      out_last <= final_last;
      out_carrier <= final_first ? descriptor_head[4:3] : block_carrier;
      out_size <= final_size;
    end
  end

  always_ff @(posedge output_clk) begin
    out_data <= stage_out_data[STAGES-1];
  end

  assign busy = input_valid | (|stage_busy) | out_valid;

endmodule
