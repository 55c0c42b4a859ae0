// Rate-buffer fullness model and quantization parameter of the next block.
module rate_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         frame_start,
  input  logic [9:0]   rc_target,
  input  logic [15:0]  rc_init,
  input  logic [239:0] rc_thresh,
  input  logic         block_done,
  input  logic [10:0]  block_bits,
  output logic [3:0]   qp
);

  logic         settings_clk;
  logic [9:0]   target;
  logic [239:0] thresholds;
  logic [15:0]  fullness;
  logic         apply;
  logic [11:0]  delta;            // bits - target, signed
  logic [17:0]  balance;
  logic [14:0]  above;
  logic [3:0]   above_count;

  // FRAME SETTINGS
  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    target <= rc_target;
    thresholds <= rc_thresh;
  end

  // FULLNESS
  // The block's bits and the target are combined a cycle before they reach the fullness, to keep one adder in its path.
  always_ff @(posedge clk) begin
    if (block_done) begin
      delta <= {1'b0, block_bits} - {2'b00, target};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else begin
      apply <= block_done;
    end
  end

  assign balance = {2'b00, fullness} + {{6{delta[11]}}, delta};

  always_ff @(posedge clk) begin
    if (frame_start) begin
      fullness <= rc_init;
    end else if (apply) begin
      if (balance[17]) begin
        fullness <= 16'd0;
      end else if (balance[16]) begin
        fullness <= 16'hFFFF;
      end else begin
        fullness <= balance[15:0];
      end
    end
  end

  // QUANTIZATION PARAMETER
  // The compares and the count take a cycle each. A block's QP is first used at its push, at least 16 cycles after the
  // fullness update of the block before it.
  for (genvar i = 0; i < 15; i++) begin : g_threshold
    always_ff @(posedge clk) begin
      above[i] <= fullness > thresholds[16 * i +: 16];
    end
  end

  always_comb begin
    above_count = 4'd0;
    for (int i = 0; i < 15; i++) begin
      above_count = above_count + 4'(above[i]);
    end
  end

  always_ff @(posedge clk) begin
    qp <= above_count;
  end

endmodule
