// Pixel lane output register with a skid entry, so that the panel's ready acts in the cycle it is sampled.
module output_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [29:0] in_data,
  input  logic [11:0] in_line,
  input  logic        in_frame_end,

  output logic [29:0] pix_data,
  output logic [11:0] pix_line,
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic        frame_done
);

  // SKID ENTRY
  // The upstream sees only the registered state of the skid entry, so pix_ready reaches no further than this module.

  logic        skid_valid;
  logic [29:0] skid_data;
  logic [11:0] skid_line;
  logic        skid_frame_end;
  logic        take_in;
  logic        load;

  assign in_ready = !skid_valid;
  assign take_in = in_valid && !skid_valid;
  assign load = pix_ready || !pix_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (load) begin
      skid_valid <= 1'b0;
    end else if (take_in) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_in) begin
      skid_data      <= in_data;
      skid_line      <= in_line;
      skid_frame_end <= in_frame_end;
    end
  end

  // OUTPUT REGISTER

  logic out_frame_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else if (load) begin
      pix_valid <= skid_valid || take_in;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pix_data      <= skid_valid ? skid_data : in_data;
      pix_line      <= skid_valid ? skid_line : in_line;
      out_frame_end <= skid_valid ? skid_frame_end : in_frame_end;
    end
  end

  // FRAME END
  // The pulse is registered, one cycle after the panel takes the last pixel, to keep pix_ready off the frame counter.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= pix_valid && pix_ready && out_frame_end;
    end
  end

endmodule
