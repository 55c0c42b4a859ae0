// Two fm_clk register stages that carry the panel table bus from the west edge to the east edge.
module table_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic         out_valid
);

  logic [255:0] stage1_data;                // west column
  logic         stage1_valid;
  logic [255:0] stage2_data;                // east column
  logic         stage2_valid;

  // DATA STAGES
  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    stage2_data <= stage1_data;
  end

  // VALID STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  assign out_data  = stage2_data;
  assign out_valid = stage2_valid;

endmodule
