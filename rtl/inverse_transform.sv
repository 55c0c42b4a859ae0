// Inverse 2x8 Walsh-Hadamard transform of a block, one residual line of one component per cycle.
module inverse_transform (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        coefficient_valid,
  input  logic [3:0]  coefficient_step,
  input  logic [59:0] coefficient,                // lane m in bits 20m+19..20m
  input  logic [5:0]  tag_mode,
  input  logic [7:0]  tag_column,
  input  logic        tag_first_row,
  input  logic        tag_last_column,
  input  logic        tag_last_row,
  output logic        hold,

  output logic        block_available,
  input  logic        block_start,                // the six rows are read in the six cycles after this one
  output logic [5:0]  block_mode,
  output logic [7:0]  block_column,
  output logic        block_first_row,
  output logic        block_last_column,
  output logic        block_last_row,
  output logic [95:0] residual                    // pixel x of the row read two cycles earlier, bits 12x+11..12x
);

  // The butterflies follow the IQIT unit of "Compression and Encryption of Videos Using Field Programmable Gate Arrays (FPGA)
  // Technique", section 3-4-1, with a 2-point vertical and an 8-point horizontal stage. The vertical pair is formed as the
  // coefficients arrive and kept in the store. Each row then takes stage 1 in one cycle and stages 2 and 3 with the rounding
  // in the next, in carry-save form with one fast carry-propagate add.

  // CARRY-PROPAGATE ADD
  // Kogge-Stone prefix, because a ripple carry over 22 to 25 bits does not fit the cycle. The rounded sum takes 25 bits,
  // since y + 8 reaches 2^23 when every D value is at its maximum.
  function automatic logic [24:0] fast_add(input logic [24:0] x, input logic [24:0] y, input logic carry_in);
    logic [24:0] generate_bits;
    logic [24:0] propagate_bits;
    logic [24:0] next_generate;
    logic [24:0] next_propagate;
    generate_bits = x & y;
    propagate_bits = x ^ y;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 25; distance = 2 * distance) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int i = distance; i < 25; i++) begin
        next_generate[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        next_propagate[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    return x ^ y ^ {generate_bits[23:0], carry_in};
  endfunction

  // ARRIVAL
  // The dequantizer sends C[0][u] and C[1][u] of one entry on one lane in consecutive steps. Entry e is column e & 7 of
  // component e >> 3, and lane m takes entry 3k + m in steps 2k and 2k+1.

  logic accept;
  logic first_clk;

  assign accept = coefficient_valid && !hold;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (accept && !coefficient_step[0]),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  logic signed [19:0] first_line [3];

  always_ff @(posedge first_clk) begin
    for (int m = 0; m < 3; m++) begin
      first_line[m] <= coefficient[20 * m +: 20];
    end
  end

  // VERTICAL BUTTERFLY

  logic signed [20:0] lane_sum [3];
  logic signed [20:0] lane_difference [3];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      lane_sum[m] = 21'(fast_add(25'(first_line[m]), 25'($signed(coefficient[20 * m +: 20])), 1'b0));
      lane_difference[m] = 21'(fast_add(25'(first_line[m]), ~25'($signed(coefficient[20 * m +: 20])), 1'b1));
    end
  end

  // STORE
  // Row 0 holds S and row 1 holds D, entry e in place e. Each pair step writes its three entries through one clock gate.

  logic signed [20:0] store [2][24];

  for (genvar k = 0; k < 8; k++) begin : g_pair
    logic        pair_clk;
    logic signed [20:0] store_sum [3];
    logic signed [20:0] store_difference [3];

    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (accept && (coefficient_step == 4'(2 * k + 1))),
      .test_enable (test_enable),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      for (int m = 0; m < 3; m++) begin
        store_sum[m] <= lane_sum[m];
        store_difference[m] <= lane_difference[m];
      end
    end

    for (genvar m = 0; m < 3; m++) begin : g_lane
      assign store[0][3 * k + m] = store_sum[m];
      assign store[1][3 * k + m] = store_difference[m];
    end
  end

  // ROW SEQUENCE
  // Rows are read in the order D0, D1, D2, S0, S1, S2 (line 1 first, component index after the letter). A block may start
  // once step 11 is in, because steps 12 to 15 then follow without a gap and component 2 is complete before D2 is read.

  logic [5:0] row;                                        // one-hot, row k read when bit k is set

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
    end else begin
      row <= {row[4:0], block_start};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_available <= 1'b0;
    end else if (accept && (coefficient_step == 4'd11)) begin
      block_available <= 1'b1;
    end else if (block_start) begin
      block_available <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && (coefficient_step == 4'd11)) begin
      block_mode        <= tag_mode;
      block_column      <= tag_column;
      block_first_row   <= tag_first_row;
      block_last_column <= tag_last_column;
      block_last_row    <= tag_last_row;
    end
  end

  // STORE RELEASE
  // The first write of a component in the next block (pair steps 1, 5 and 11) waits until its S row has been read. In steady
  // state the S row is read in the same cycle, so the dequantizer is never held.

  logic [2:0] released;                                   // the component's rows of the stored block have been read
  logic [2:0] claim;

  assign claim[0] = coefficient_valid && (coefficient_step == 4'd1);
  assign claim[1] = coefficient_valid && (coefficient_step == 4'd5);
  assign claim[2] = coefficient_valid && (coefficient_step == 4'd11);
  assign hold = |(claim & ~released & ~row[5:3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '1;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (accept && claim[c]) begin
          released[c] <= 1'b0;
        end else if (row[3 + c]) begin
          released[c] <= 1'b1;
        end
      end
    end
  end

  // HORIZONTAL STAGE 1

  logic signed [20:0] x [8];
  logic signed [21:0] a [8];

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      x[u] = '0;
      for (int k = 0; k < 6; k++) begin
        if (row[k]) begin
          x[u] = x[u] | store[k < 3][8 * (k % 3) + u];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      a[j]     <= 22'(fast_add(25'(x[j]), 25'(x[j + 4]), 1'b0));
      a[j + 4] <= 22'(fast_add(25'(x[j]), ~25'(x[j + 4]), 1'b1));
    end
  end

  // HORIZONTAL STAGES 2 AND 3 WITH ROUNDING
  // Output 4g+i of a group is the sum of a[4g+j] with sign (-1)^popcount(i & j), plus 8 for the rounding. A negative term
  // enters inverted, and its +1 joins the constant.

  logic [24:0]        term [8][4];
  logic [24:0]        constant [8];
  logic [24:0]        partial_sum [8][3];
  logic [24:0]        partial_carry [8][3];
  logic signed [24:0] y [8];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int i = 0; i < 4; i++) begin
        constant[4 * g + i] = 25'd8;
        for (int j = 0; j < 4; j++) begin
          if ($countones(2'(i) & 2'(j)) == 1) begin
            term[4 * g + i][j] = ~25'(a[4 * g + j]);
            constant[4 * g + i] = constant[4 * g + i] + 25'd1;
          end else begin
            term[4 * g + i][j] = 25'(a[4 * g + j]);
          end
        end
      end
    end

    for (int n = 0; n < 8; n++) begin
      partial_sum[n][0] = term[n][0] ^ term[n][1] ^ term[n][2];
      partial_carry[n][0] = ((term[n][0] & term[n][1]) | (term[n][0] & term[n][2]) | (term[n][1] & term[n][2])) << 1;
      partial_sum[n][1] = partial_sum[n][0] ^ partial_carry[n][0] ^ term[n][3];
      partial_carry[n][1] = ((partial_sum[n][0] & partial_carry[n][0]) | (partial_sum[n][0] & term[n][3]) |
                             (partial_carry[n][0] & term[n][3])) << 1;
      partial_sum[n][2] = partial_sum[n][1] ^ partial_carry[n][1] ^ constant[n];
      partial_carry[n][2] = ((partial_sum[n][1] & partial_carry[n][1]) | (partial_sum[n][1] & constant[n]) |
                             (partial_carry[n][1] & constant[n])) << 1;
      y[n] = fast_add(partial_sum[n][2], partial_carry[n][2], 1'b0);
    end
  end

  // The result (y + 8) >>> 4 is clamped to 12 bits, which is in range when bits 24 to 15 agree.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if ((y[n][24:15] == 10'h000) || (y[n][24:15] == 10'h3FF)) begin
        residual[12 * n +: 12] <= y[n][15:4];
      end else if (y[n][24]) begin
        residual[12 * n +: 12] <= 12'h800;
      end else begin
        residual[12 * n +: 12] <= 12'h7FF;
      end
    end
  end

endmodule
