// Scales the 48 levels of a block by the quantizer step, three levels per cycle.
module dequantizer (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        block_valid,
  output logic                        block_ready,
  input  logic [719:0]                block_level,
  input  logic [5:0]                  block_mode,
  input  logic [3:0]                  block_qp,
  input  logic [7:0]                  block_column,
  input  logic [10:0]                 block_row,
  input  logic                        block_last_column,
  input  logic                        block_last_row,

  input  logic [127:0]                qscale,
  input  logic [31:0]                 qshift,

  input  logic                        hold,               // the transform store cannot take a coefficient
  output logic                        coefficient_valid,
  output logic [3:0]                  coefficient_step,
  output logic [59:0]                 coefficient,        // lane m in bits 20m+19..20m
  output logic [5:0]                  tag_mode,
  output logic [7:0]                  tag_column,
  output logic                        tag_first_row,
  output logic                        tag_last_column,
  output logic                        tag_last_row
);

  // STEP COUNTER

  logic [3:0] step;
  logic       advance;

  assign advance = block_valid && !hold;
  assign block_ready = advance && (step == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (advance) begin
      step <= step + 4'd1;
    end
  end

  // LANE ORDER
  // Lane m carries, in steps 2k and 2k+1, C[0][u] and C[1][u] of entry e = 3k + m, where entry e is column e & 7 of
  // component e >> 3. Component 0 therefore arrives first and component 2 last, which lets the transform read the rows of
  // one block while the next block arrives, without a second store.
  function automatic int lane_level_index(int lane, int s);
    int entry;
    entry = 3 * (s >> 1) + lane;
    return 15 * (16 * (entry >> 3) + 8 * (s & 1) + (entry & 7));
  endfunction

  function automatic int lane_position(int lane, int s);
    int entry;
    entry = 3 * (s >> 1) + lane;
    return 8 * (s & 1) + (entry & 7);
  endfunction

  // BLOCK TAGS
  // Tags are taken with the first step. The transform copies them before the next block's first step is selected.

  always_ff @(posedge clk) begin
    if (advance && (step == 4'd0)) begin
      tag_mode        <= block_mode;
      tag_column      <= block_column;
      tag_first_row   <= (block_row == 11'd0);
      tag_last_column <= block_last_column;
      tag_last_row    <= block_last_row;
    end
  end

  // LEVEL AND STEP SELECT

  logic               select_valid;
  logic [3:0]         select_step;
  logic signed [14:0] select_level [3];
  logic [7:0]         select_scale;
  logic [1:0]         select_shift [3];
  logic signed [14:0] lane_level [3];
  logic [1:0]         lane_shift [3];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      lane_level[m] = '0;
      lane_shift[m] = '0;
      for (int s = 0; s < 16; s++) begin
        if (step == 4'(s)) begin
          lane_level[m] = block_level[lane_level_index(m, s) +: 15];
          lane_shift[m] = qshift[2 * lane_position(m, s) +: 2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (!hold) begin
      select_valid <= block_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      select_step  <= step;
      select_scale <= qscale[8 * block_qp +: 8];
      for (int m = 0; m < 3; m++) begin
        select_level[m] <= lane_level[m];
        select_shift[m] <= lane_shift[m];
      end
    end
  end

  // MULTIPLY
  // The scale is taken a nibble at a time, so that each cycle holds one short adder tree.

  logic               partial_valid;
  logic [3:0]         partial_step;
  logic signed [19:0] partial_low [3];
  logic signed [19:0] partial_high [3];
  logic [1:0]         partial_shift [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else if (!hold) begin
      partial_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && select_valid) begin
      partial_step  <= select_step;
      for (int m = 0; m < 3; m++) begin
        partial_shift[m] <= select_shift[m];
        partial_low[m]  <= select_level[m] * $signed({1'b0, select_scale[3:0]});
        partial_high[m] <= select_level[m] * $signed({1'b0, select_scale[7:4]});
      end
    end
  end

  logic               product_valid;
  logic [3:0]         product_step;
  logic signed [23:0] product [3];
  logic [1:0]         product_shift [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (!hold) begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && partial_valid) begin
      product_step  <= partial_step;
      for (int m = 0; m < 3; m++) begin
        product_shift[m] <= partial_shift[m];
        product[m] <= 24'(partial_low[m]) + (24'(partial_high[m]) <<< 4);
      end
    end
  end

  // SHIFT AND SATURATE

  logic signed [26:0] shifted [3];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      shifted[m] = 27'(product[m]) <<< product_shift[m];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coefficient_valid <= 1'b0;
    end else if (!hold) begin
      coefficient_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && product_valid) begin
      coefficient_step <= product_step;
      for (int m = 0; m < 3; m++) begin
        if (shifted[m] > 27'sd524287) begin
          coefficient[20 * m +: 20] <= 20'sd524287;
        end else if (shifted[m] < -27'sd524288) begin
          coefficient[20 * m +: 20] <= -20'sd524288;
        end else begin
          coefficient[20 * m +: 20] <= shifted[m][19:0];
        end
      end
    end
  end

endmodule
